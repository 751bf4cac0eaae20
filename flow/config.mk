# Layout settings of dba_sched

export DESIGN_NAME = dba_sched
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Inputs
export SYNTH_NETLIST_FILES ?= build/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v
export SDC_FILE ?= constraints/$(DESIGN_NAME).sdc
export RESULTS_DIR ?= build/$(DESIGN_NAME)

# Libraries of the corners: slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V,
# 0 C) for timing and repair, typical (TT, 0.7 V, 25 C) for the clock slew.
# The macros have a single view, which serves every corner.
MACROS = fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeram7_256x32 fakeram_32x46
VT_TAGS = L SL R
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
corner_libs = $(foreach vt,$(VT_TAGS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call corner_libs,SS)
export FAST_LIB_FILES = $(call corner_libs,FF)
export TYPICAL_LIB_FILES = $(call corner_libs,TT)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# RVT is read only for the port drivers that the constraints name
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_*

# Largest share of SLVT among the standard cells, in percent
export SLVT_LIMIT_PCT = 32

# Wires and threads
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export NUM_CORES = 4

# Floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 2.16
export PLACE_SITE = asap7sc7p5t
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export KEEPOUT_SIZE = 20
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE = 25
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PINS_WEST = rpt_* frame_sync clk rst_n
export PINS_EAST = map_*
export PINS_NORTH = apb_* pclk presetn
export PINS_SOUTH = scan_* test_mode

# Power grid
# Straps stay under 0.5 um wide, which keeps their spacing at 0.12 um. The
# M9 pitch is that of each net. M8 straps lie over the rails (0.27 um apart)
# and over the macros' supply stripes (0.384 um apart).
export PDN_TCL = flow/pdn.tcl
export PDN_STRAP_WIDTH = 0.48
export PDN_M9_PITCH = 1.2
export PDN_M8_WIDTH = 0.144
export PDN_MACRO_M8_WIDTH = 0.264
export PDN_MACRO_STACK_COLUMNS = 2

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export SUPPLY_LAYERS = M8 M9

# Scan
export SCAN_CHAINS = 8
export SCAN_PCLK_CHAINS = 7
export SCAN_EXCLUDE = u_rst_core u_rst_apb
export SCAN_EXCLUDE_LEAF = meta

# Spare cells
export SPARE_CELL_COUNT = 1100
export SPARE_PITCH = 21
export SPARE_REACH = 15
export SPARE_MIX = NAND2x1 NOR2x1 AOI21x1 AOI22x1 OAI21x1 OAI22x1 MAJx2 XOR2x1 XNOR2x1 INVx1 BUFx2 SDFHx1
export SPARE_MIX_EXTRA = INVx2 NAND2x1 NOR2x1 SDFHx1
export SPARE_VT = L

# Placement
export PLACE_DENSITY = 0.60
export PLACE_UTIL_MAX = 70

# Clock tree
export CTS_BUF_CELL = BUFx12_ASAP7_75t_L
export CTS_SKEW_LIMIT = 30
# Planned advance of the macros' clock on the mean register arrival at the
# slow corner, in ps, and how far a macro may stray from it
export CTS_MACRO_ADVANCE = 60
export CTS_MACRO_TOLERANCE = 20
# Hold slack, in ps, that repair aims for after the tree and on the global
# routes, on top of the SDC's 8 ps hold uncertainty. At 0 the fast corner
# ended at +1.0 ps (run 004). 6 ps is a margin chosen for integration, not
# a measured loss (run 005: +5.8 ps at FF for 2,326 more hold cells, 4,305
# in all, most on the scan shift paths).
# Hold repair alone may use the delay cells.
export HOLD_SLACK_MARGIN = 6
export HOLD_DELAY_CELLS = */HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L

# Routing and changes
export ROUTING_LAYER_ADJUSTMENT = 0.25
export DETAILED_ROUTE_THREADS = 8
# Slack, in ps, below which the stage stops ahead of the detailed route
export ROUTE_SETUP_SLACK_MIN = -24
export ROUTE_HOLD_SLACK_MIN = -5
export FILL_CELLS = $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
