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
