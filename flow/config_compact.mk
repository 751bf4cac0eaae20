# Layout settings of the compact derivative, read after flow/config.mk
#
# The derivative is revision B0's function at 850 MHz in a smaller outline:
# 1.6:1 at 70% starting utilization, where the block's own rule is 54%. It
# keeps the block's constraints, grid, layers, keep-out and pin edges, and
# A0's pin order along each edge.

export RESULTS_DIR = build/compact
export SYNTH_NETLIST_FILES = build/compact/synth/$(DESIGN_NAME).v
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
# Least centre-to-centre spacing of neighbouring pins, two tracks as in A0
export PIN_MIN_PITCH = 0.096

# South macro row, west to east (| for a channel). Heap level 8 and the two
# level-7 macros stand in one column, the level-7 pair on top of level 8.
export MACRO_SOUTH_ROW = state0:MY | state1:R0 state2:MY | state3:R0 level9:MY | map0:R0 | level8+stack:R0 | map1:R0

# Least count of spare flip-flops on each of clk and pclk. A byte-wide
# register field on the APB side, or a small state change on the core side,
# needs up to 8.
export SPARE_FLOPS_PER_CLOCK = 8

# Scan chains ordered again after the clock tree, by clock leaf and arrival
export SCAN_REORDER = clock
# Width of an arrival bin, in ps at the slow corner
export SCAN_ARRIVAL_BIN = 4

# Macro M8 straps cover the stacks' M8 pads at the macro edges, which the
# narrower channels bring within the spacing rule of the straps' ends
export PDN_MACRO_STRAP_PADS = cover

# Hold repair by ECO on the routed stage (flow/hold_eco.tcl) at SS alone,
# to A0's hold slack at SS (+22.7 ps), which the routed stage missed on one
# path, scan_in[1] into the first flip-flop of chain 1 (+18.2 ps at
# sign-off, +20.8 ps in the flow). With 2.6 ps for that gap and 0.7 ps in
# hand the repair aims at 26 ps. FF meets both of its aims already (+7.4 ps
# against 6 ps and A0's +5.6 ps), and added delay only raises it.
export HOLD_ECO_MARGIN = 26
export HOLD_ECO_CORNERS = slow
