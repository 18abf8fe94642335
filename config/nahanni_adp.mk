# The block at 20 taps per reader, 43 SRAMs
DESIGN_FILE := design.json
BUILD       := build

# Outline fixed at RTL freeze (62% starting utilization, 1.6:1)
DIE_SIZE    := 240.84 151.74
WEST_SHARE  := 0.245
WEST_COLUMN := stack

# Name of every hand-off view
HANDOFF_NAME := nahanni_adp
