# The derivative at 16 taps per reader, 35 SRAMs
DESIGN_FILE := design_t16.json
BUILD       := build/t16

# Outline fixed at the derivative's freeze from its first synthesis
# (10,474 um2 of cells with scan flops and 8,390 um2 of macros at 62%, 1.6:1)
DIE_SIZE    := 222.804 140.40
WEST_SHARE  := 0.35
WEST_COLUMN := side

# The layout gate's own open items carry the configuration's name
PENDING_PREFIX := nahanni_adp_t16-

# Name of every hand-off view, so that both configurations can sit in one
# library; the RTL's top and the layout keep nahanni_adp
HANDOFF_NAME := nahanni_adp_t16

# The derivative's own drop-in pin list, from its first hand-off views
HANDOFF_PIN_LIST := tests/cases/nahanni_adp_t16_pins.txt
LAYOUT_PICTURE   := runs/layout_t16.png
