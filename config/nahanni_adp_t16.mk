# The derivative at 16 taps per reader, 35 SRAMs
DESIGN_FILE := design_t16.json
BUILD       := build/t16

# Outline measured from the netlist until the derivative's freeze
DIE_SIZE    :=
WEST_SHARE  := 0.35
WEST_COLUMN := side
