# Layout settings of the six-level derivative, read after flow/config.mk
#
# The derivative is revision B0's function with FLOP_LEVELS 6 at 850 MHz:
# heap levels 0 to 5 in flip-flops and level 6 in two 32x46 macros, 17
# macros in all, in an outline of 1.6:1 at 70% starting utilization, where
# the block's own rule is 54%. It keeps the block's constraints, grid,
# layers, keep-out and pin edges, and A0's pin order along each edge.

export RESULTS_DIR = build/f6
export SYNTH_NETLIST_FILES = build/f6/synth/$(DESIGN_NAME).v
export SDC_FILE = constraints/dba_sched.sdc

# Outline: sized by the floorplan from the scan netlist's cells and the
# macros at 70%, height over width 0.625
export CORE_UTILIZATION = 70
export CORE_ASPECT_RATIO = 0.625
# Placed utilization that the floorplan check allows: taps, spares, the
# clock tree and repair come on top of the starting 70%
export PLACE_UTIL_MAX = 80

# Pins on A0's edges and in A0's order along each edge, spread over this
# floorplan's stretch of each edge
export PIN_ORDER = flow/dba_sched_pins.tcl
# The west pins also take the pocket's stretch of the edge
export PIN_WEST_POCKET = 1
# Least centre-to-centre spacing of neighbouring pins, two tracks as in A0
export PIN_MIN_PITCH = 0.096

# South macro row, west to east (| for a channel), as in the compact
# derivative. Heap level 8 and the two level-7 macros stand in one column,
# the level-7 pair on top of level 8.
export MACRO_SOUTH_ROW = state0:MY | state1:R0 state2:MY | state3:R0 level9:MY | map0:R0 | level8+stack:R0 | map1:R0
# The north row starts 23.76 um east of the west edge, which opens a pocket
# beside the report pins for the intake logic. At 19.44 um the mouth of the
# channel between configuration banks 0 and 1 was the tightest area of the
# global routes (96%, run 021); at 23.76 um it lies over state bank 2.
export MACRO_NORTH_OFFSET = 24
# The level-6 pair against the north edge between the burst table and the
# keep-out, this many um west of the keep-out; the north pins lie between
# the burst table and the pair
export MACRO_LEVEL6_GAP = 2.16

# Least count of spare flip-flops on each of clk and pclk. A byte-wide
# register field on the APB side, or a small state change on the core side,
# needs up to 8.
export SPARE_FLOPS_PER_CLOCK = 8

# Scan chains ordered again after the clock tree, by clock leaf and arrival
export SCAN_REORDER = clock
# Width of an arrival bin, in ps at the slow corner
export SCAN_ARRIVAL_BIN = 4

# Macro M8 straps cover the stacks' M8 pads at the macro edges, which the
# narrow channels bring within the spacing rule of the straps' ends
export PDN_MACRO_STRAP_PADS = cover
# M8 straps extended over the via pads that pdngen draws past their ends
export PDN_M8_STRAP_ENDS = extend

# Hold repair without HB1: with it, 229 of the 1,165 hold cells stood in
# series behind another (run 021); the larger delay cells took the count to 977
export HOLD_DELAY_CELLS = */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L
