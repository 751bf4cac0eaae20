# Layout settings of the 1.0 GHz grade, read after flow/config.mk
#
# The grade is revision B0's function laid out afresh at a 1,000 ps core
# clock, in the 850 MHz block's outline and with its pins.

export RESULTS_DIR = build/g1000
export SYNTH_NETLIST_FILES = build/g1000/synth/$(DESIGN_NAME).v
export SDC_FILE = constraints/dba_sched_g1000.sdc

# Outline of the 850 MHz block: die 200.502 x 127.44 um, core 2.16 um in
export DIE_AREA = 0 0 200.502 127.44
export CORE_AREA = 2.16 2.16 198.342 125.28

# Pins where the 850 MHz block has them, from its floorplan (make pin-list)
export IO_CONSTRAINTS = flow/dba_sched_pins.tcl

# South macro row, west to east (| for a channel). Heap level 8 and the two
# level-7 macros stand in one column, the level-7 pair on top of level 8 at
# mid-height between the bump rows, centred under the bump column at
# x = 150 um, where both nets' bumps lie 20 to 25 um away along the M9
# straps. On the south edge the pair drew its far net's current 45 um
# along the same eleven straps and dropped 3.1% on VSS at 1.0 GHz (runs 013
# and 014); here it drops 1.9%.
export MACRO_SOUTH_ROW = state0:MY | state1:R0 state2:MY | state3:R0 level9:MY | map0:R0 | level8+stack:R0 | | map1:R0

# M8 straps extended over the via pads that pdngen draws past their ends,
# where an M9 strap straddles the end (x = 71.936 um, west of state bank
# 3's halo, and x = 159.702 um, east of the heap's level-8 column), and
# macro M8 straps that cover the stacks' M8 pads at the macro edges (at the
# west edge of heap level 8, whose stacks stand 0.2 um inside it). Without
# them the pads leave 32 and 7 nm steps at the strap ends and 8 nm gaps to
# the macro straps, against the kit's 40 nm feature length and spacing.
export PDN_M8_STRAP_ENDS = extend
export PDN_MACRO_STRAP_PADS = cover

# Least count of spare flip-flops on each of clk and pclk. A byte-wide
# register field on the APB side, or a small state change on the core side,
# needs up to 8.
export SPARE_FLOPS_PER_CLOCK = 8

# Hold repair by ECO on the routed stage (flow/hold_eco.tcl) at both
# corners, to the plan's 6 ps beyond the 8 ps uncertainty at FF. The flow
# read the routed stage's port paths into u_regs up to 2.1 ps above
# sign-off's FF reading (apb_pwdata[7]: +6.2 against +4.1 ps), and its
# register paths within 0.4 ps, so the repair aims at 9 ps, 0.9 ps in hand.
export HOLD_ECO_MARGIN = 9
export HOLD_ECO_CORNERS = slow fast
