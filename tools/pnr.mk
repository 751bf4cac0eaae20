# Layout recipes

include flow/config.mk

# A variant of the layout, such as a speed grade, overrides settings in a
# file of its own, read after the block's
FLOW_VARIANT ?=
VARIANT_CONFIG = $(if $(FLOW_VARIANT),flow/config_$(FLOW_VARIANT).mk)
ifneq ($(FLOW_VARIANT),)
include $(VARIANT_CONFIG)
endif

# Place and route run in laypnr, pictures and checks in openroad, which
# reads the DEF of each stage, and the GDS is streamed with KLayout
PNR ?= laypnr
OPENROAD ?= openroad
STAGE_DB = $(RESULTS_DIR)/$(1)/$(DESIGN_NAME).odb

# Scripts of each stage, so that a change reruns its own stage and those after it
STAGE_COMMON = flow/setup.tcl flow/config.mk $(VARIANT_CONFIG)
FLOORPLAN_SCRIPTS = $(STAGE_COMMON) flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl \
  $(IO_CONSTRAINTS) $(PIN_ORDER)
PLACE_SCRIPTS = $(STAGE_COMMON) flow/place.tcl flow/scan.tcl flow/spares.tcl flow/scan_stitch.tcl flow/place_reports.tcl
CTS_SCRIPTS = $(STAGE_COMMON) flow/cts.tcl flow/scan.tcl flow/scan_reorder.tcl flow/timing_reports.tcl
ROUTE_SCRIPTS = $(STAGE_COMMON) flow/route.tcl flow/timing_reports.tcl

# Run one stage in laypnr and keep its log beside its results
define run_stage
	mkdir -p $(RESULTS_DIR)/$(1)
	$(PNR) -exit flow/$(1).tcl > $(RESULTS_DIR)/$(1)/$(1).log 2>&1 \
	  || { tail -n 40 $(RESULTS_DIR)/$(1)/$(1).log; exit 1; }
	tail -n 1 $(RESULTS_DIR)/$(1)/runtime.txt
endef

.PHONY: floorplan place cts route a0-eco a0-eco-gds eco eco-gds c0-eco c0-eco-gds views layout-image doc-image grid-image check-floorplan check-floorplan-bad \
  clock-report clock-report-bad check-slvt check-slvt-bad check-keepout check-keepout-bad gds place-gds

floorplan: $(call STAGE_DB,floorplan)
place: $(call STAGE_DB,place)
cts: $(call STAGE_DB,cts)
route: $(call STAGE_DB,route)

$(call STAGE_DB,floorplan): $(SYNTH_NETLIST_FILES) $(SDC_FILE) $(FLOORPLAN_SCRIPTS)
	$(call run_stage,floorplan)

$(call STAGE_DB,place): $(call STAGE_DB,floorplan) $(PLACE_SCRIPTS)
	$(call run_stage,place)

$(call STAGE_DB,cts): $(call STAGE_DB,place) $(CTS_SCRIPTS)
	$(call run_stage,cts)

$(call STAGE_DB,route): $(call STAGE_DB,cts) $(ROUTE_SCRIPTS)
	$(call run_stage,route)

# A0's mend in metal on the routed database, in a folder of its own
A0_ECO_STAGE := eco_a0
a0-eco: $(call STAGE_DB,$(A0_ECO_STAGE))
a0-eco-gds: $(RESULTS_DIR)/$(A0_ECO_STAGE)/$(DESIGN_NAME).gds
$(call STAGE_DB,$(A0_ECO_STAGE)): $(call STAGE_DB,route) $(STAGE_COMMON) flow/eco.tcl flow/eco_spares.tcl flow/timing_reports.tcl \
  eco/a0/eco.tcl eco/a0/spares.txt
	mkdir -p $(RESULTS_DIR)/$(A0_ECO_STAGE)
	ECO_STAGE=$(A0_ECO_STAGE) ECO_INPUT_STAGE=route ECO_TCL=eco/a0/eco.tcl ECO_SPARES=eco/a0/spares.txt \
	  $(PNR) -exit flow/eco.tcl > $(RESULTS_DIR)/$(A0_ECO_STAGE)/eco.log 2>&1 \
	  || { tail -n 40 $(RESULTS_DIR)/$(A0_ECO_STAGE)/eco.log; exit 1; }
	tail -n 1 $(RESULTS_DIR)/$(A0_ECO_STAGE)/runtime.txt

# Revision B0's metal change on the mended A0 database
export ECO_TCL ?= eco/b0/eco.tcl
export ECO_SPARES ?= eco/b0/spares.txt
eco: $(call STAGE_DB,eco)
$(call STAGE_DB,eco): $(call STAGE_DB,$(A0_ECO_STAGE)) $(STAGE_COMMON) flow/eco.tcl flow/eco_spares.tcl flow/timing_reports.tcl $(ECO_TCL) $(ECO_SPARES)
	mkdir -p $(RESULTS_DIR)/eco
	ECO_INPUT_STAGE=$(A0_ECO_STAGE) $(PNR) -exit flow/eco.tcl > $(RESULTS_DIR)/eco/eco.log 2>&1 \
	  || { tail -n 40 $(RESULTS_DIR)/eco/eco.log; exit 1; }
	tail -n 1 $(RESULTS_DIR)/eco/runtime.txt

# Revision C0's metal change on B0's routed database, in a folder of its own
C0_ECO_STAGE := eco_c0
c0-eco: $(call STAGE_DB,$(C0_ECO_STAGE))
c0-eco-gds: $(RESULTS_DIR)/$(C0_ECO_STAGE)/$(DESIGN_NAME).gds
$(call STAGE_DB,$(C0_ECO_STAGE)): $(call STAGE_DB,eco) $(STAGE_COMMON) flow/eco.tcl flow/eco_spares.tcl flow/timing_reports.tcl \
  eco/c0/eco.tcl eco/c0/spares.txt
	mkdir -p $(RESULTS_DIR)/$(C0_ECO_STAGE)
	ECO_STAGE=$(C0_ECO_STAGE) ECO_INPUT_STAGE=eco ECO_TCL=eco/c0/eco.tcl ECO_SPARES=eco/c0/spares.txt \
	  $(PNR) -exit flow/eco.tcl > $(RESULTS_DIR)/$(C0_ECO_STAGE)/eco.log 2>&1 \
	  || { tail -n 40 $(RESULTS_DIR)/$(C0_ECO_STAGE)/eco.log; exit 1; }
	tail -n 1 $(RESULTS_DIR)/$(C0_ECO_STAGE)/runtime.txt

# Hold repair by ECO on the routed database, for a level whose settings
# give HOLD_ECO_MARGIN (ps) and HOLD_ECO_CORNERS, the corners to repair at;
# then the stage's timing reports at every corner in a session of their own
HOLD_ECO_STAGE := eco_hold
HOLD_ECO_ROUNDS ?= 3
.PHONY: hold-eco hold-eco-gds
hold-eco: $(call STAGE_DB,$(HOLD_ECO_STAGE))
hold-eco-gds: $(RESULTS_DIR)/$(HOLD_ECO_STAGE)/$(DESIGN_NAME).gds
$(call STAGE_DB,$(HOLD_ECO_STAGE)): $(call STAGE_DB,route) $(STAGE_COMMON) flow/hold_eco.tcl flow/stage_reports.tcl \
  flow/timing_reports.tcl tools/hold_repair.tcl
	test -n "$(HOLD_ECO_MARGIN)" -a -n "$(HOLD_ECO_CORNERS)" \
	  || { echo "hold-eco: this level's settings give no HOLD_ECO_MARGIN or HOLD_ECO_CORNERS"; exit 1; }
	mkdir -p $(RESULTS_DIR)/$(HOLD_ECO_STAGE)
	CORNERS="$(HOLD_ECO_CORNERS)" HOLD_ECO_MARGIN=$(HOLD_ECO_MARGIN) HOLD_ECO_ROUNDS=$(HOLD_ECO_ROUNDS) \
	  HOLD_REPAIR_TCL=tools/hold_repair.tcl $(PNR) -exit flow/hold_eco.tcl \
	  > $(RESULTS_DIR)/$(HOLD_ECO_STAGE)/$(HOLD_ECO_STAGE).log 2>&1 \
	  || { tail -n 40 $(RESULTS_DIR)/$(HOLD_ECO_STAGE)/$(HOLD_ECO_STAGE).log; exit 1; }
	REPORT_STAGE=$(HOLD_ECO_STAGE) $(PNR) -exit flow/stage_reports.tcl > $(RESULTS_DIR)/$(HOLD_ECO_STAGE)/reports.log 2>&1 \
	  || { tail -n 40 $(RESULTS_DIR)/$(HOLD_ECO_STAGE)/reports.log; exit 1; }
	tail -n 1 $(RESULTS_DIR)/$(HOLD_ECO_STAGE)/runtime.txt

# Each stage writes its DEF with its database
$(RESULTS_DIR)/%/$(DESIGN_NAME).def: $(RESULTS_DIR)/%/$(DESIGN_NAME).odb ;

# Picture of the placed layout
LAYOUT_IMAGE_DEF ?= $(RESULTS_DIR)/place/$(DESIGN_NAME).def
layout-image: $(LAYOUT_IMAGE_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_IMAGE_DEF) \
	  LAYOUT_IMAGE=$(basename $(LAYOUT_IMAGE_DEF)).png \
	  $(OPENROAD) -exit -no_init flow/image.tcl > $(basename $(LAYOUT_IMAGE_DEF))_image.log 2>&1 \
	  || { tail -n 20 $(basename $(LAYOUT_IMAGE_DEF))_image.log; exit 1; }

# Small picture of the routed layout for the README
DOC_IMAGE ?= doc/layout.png
DOC_STAGE ?= route
doc-image: $(RESULTS_DIR)/$(DOC_STAGE)/$(DESIGN_NAME).def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$(DOC_IMAGE) LAYOUT_RESOLUTION=0.35 \
	  $(OPENROAD) -exit -no_init flow/image.tcl > $(RESULTS_DIR)/$(DOC_STAGE)/doc_image.log 2>&1 \
	  || { tail -n 20 $(RESULTS_DIR)/$(DOC_STAGE)/doc_image.log; exit 1; }

# Congestion map of the global routes on the clock tree stage
CONGESTION_IMAGE ?= $(RESULTS_DIR)/congestion/$(DESIGN_NAME)_congestion.png
.PHONY: congestion-map
congestion-map: $(call STAGE_DB,cts) flow/guides.tcl scripts/congestion_map.py
	mkdir -p $(RESULTS_DIR)/congestion
	$(PNR) -exit flow/guides.tcl > $(RESULTS_DIR)/congestion/guides.log 2>&1 \
	  || { tail -n 20 $(RESULTS_DIR)/congestion/guides.log; exit 1; }
	grep -A 12 "Final congestion report" $(RESULTS_DIR)/congestion/guides.log
	grep "Tightest area" $(RESULTS_DIR)/congestion/guides.log
	python3 scripts/congestion_map.py $(RESULTS_DIR)/congestion/guides.txt $(RESULTS_DIR)/cts/$(DESIGN_NAME).def \
	  $(CONGESTION_IMAGE) --adjustment $(ROUTING_LAYER_ADJUSTMENT)

# Picture of the supply grid, M8 and M9 with their vias
grid-image: $(RESULTS_DIR)/floorplan/$(DESIGN_NAME).def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_GRID=1 \
	  LAYOUT_IMAGE=$(RESULTS_DIR)/floorplan/$(DESIGN_NAME)_grid.png \
	  $(OPENROAD) -exit -no_init flow/image.tcl > $(RESULTS_DIR)/floorplan/$(DESIGN_NAME)_grid.log 2>&1 \
	  || { tail -n 20 $(RESULTS_DIR)/floorplan/$(DESIGN_NAME)_grid.log; exit 1; }

# Floorplan rules on the placed DEF
CHECK_DEF ?= $(RESULTS_DIR)/place/$(DESIGN_NAME).def
check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# The check must fail on a macro in R180 and a cell in the keep-out
check-floorplan-bad:
	mkdir -p $(RESULTS_DIR)/check
	if CHECK_DEF=tests/cases/floorplan_bad.def $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	    > $(RESULTS_DIR)/check/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	grep "^FAIL" $(RESULTS_DIR)/check/floorplan_bad.log
	grep -q "^FAIL orientation" $(RESULTS_DIR)/check/floorplan_bad.log \
	  && grep -q "^FAIL keep-out" $(RESULTS_DIR)/check/floorplan_bad.log \
	  || { echo "check_floorplan missed the R180 macro or the cell in the keep-out"; exit 1; }
	echo "check_floorplan failed on tests/cases/floorplan_bad.def as expected"

# Clock tree report of a stage at one corner; the routed stage gives its parasitics
CLOCK_STAGE ?= cts
CLOCK_CORNER ?= slow
clock-report: $(RESULTS_DIR)/$(CLOCK_STAGE)/$(DESIGN_NAME).def
	mkdir -p $(RESULTS_DIR)/check
	CLOCK_DEF=$< CLOCK_CORNER=$(CLOCK_CORNER) CLOCK_SDC=$(SDC_FILE) \
	  CLOCK_SPEF=$(wildcard $(RESULTS_DIR)/$(CLOCK_STAGE)/$(DESIGN_NAME).spef) \
	  $(OPENROAD) -exit -no_init scripts/clock_report.tcl > $(RESULTS_DIR)/check/clock_$(CLOCK_STAGE)_$(CLOCK_CORNER).log 2>&1; \
	  status=$$?; sed -n '/^Clock report/,$$p' $(RESULTS_DIR)/check/clock_$(CLOCK_STAGE)_$(CLOCK_CORNER).log; exit $$status

# The report must fail on a register behind four extra buffers and on a
# macro clocked with the registers
clock-report-bad:
	mkdir -p $(RESULTS_DIR)/check
	if CLOCK_DEF=tests/cases/clock_bad.def CLOCK_CORNER=slow CLOCK_SDC=tests/cases/clock_bad.sdc CLOCK_SPEF= \
	    $(OPENROAD) -exit -no_init scripts/clock_report.tcl > $(RESULTS_DIR)/check/clock_bad.log 2>&1; then \
	  echo "clock_report passed a bad clock tree"; exit 1; \
	fi
	grep "^FAIL" $(RESULTS_DIR)/check/clock_bad.log
	grep -q "^FAIL skew clk" $(RESULTS_DIR)/check/clock_bad.log \
	  && grep -q "^FAIL macro advance" $(RESULTS_DIR)/check/clock_bad.log \
	  || { echo "clock_report missed the skew or the macro advance"; exit 1; }
	echo "clock_report failed on tests/cases/clock_bad.def as expected"

# SLVT share of the standard cells
SLVT_DEF ?= $(RESULTS_DIR)/route/$(DESIGN_NAME).def
check-slvt: $(SLVT_DEF)
	python3 scripts/slvt_share.py $(SLVT_DEF) --limit $(SLVT_LIMIT_PCT)

# The count must fail on a DEF with half its cells in SLVT
check-slvt-bad:
	if python3 scripts/slvt_share.py tests/cases/slvt_heavy.def --limit $(SLVT_LIMIT_PCT); then \
	  echo "slvt_share passed tests/cases/slvt_heavy.def"; exit 1; \
	fi
	echo "slvt_share failed on tests/cases/slvt_heavy.def as expected"

# Keep-out of the routed layout
KEEPOUT_DEF ?= $(RESULTS_DIR)/route/$(DESIGN_NAME).def
check-keepout: $(KEEPOUT_DEF)
	CHECK_DEF=$(KEEPOUT_DEF) $(OPENROAD) -exit -no_init scripts/check_keepout.tcl

# The check must fail on an M3 wire that runs into the keep-out
check-keepout-bad:
	mkdir -p $(RESULTS_DIR)/check
	if CHECK_DEF=tests/cases/keepout_bad.def $(OPENROAD) -exit -no_init scripts/check_keepout.tcl \
	    > $(RESULTS_DIR)/check/keepout_bad.log 2>&1; then \
	  echo "check_keepout passed a wire in the keep-out"; exit 1; \
	fi
	grep -q "^FAIL keep-out: .*stray on M3" $(RESULTS_DIR)/check/keepout_bad.log \
	  || { tail -n 5 $(RESULTS_DIR)/check/keepout_bad.log; echo "check_keepout missed the wire"; exit 1; }
	grep "^FAIL" $(RESULTS_DIR)/check/keepout_bad.log
	echo "check_keepout failed on tests/cases/keepout_bad.def as expected"

# Keep-out of the abstract in the views: nothing on M5 or below may reach
# into it, and M1 to M5 stay obstructed over the rest of the block. The
# keep-out is read from the DEF of the stage that the views come from.
LEF_KEEPOUT_TOP = M5
LEF_CHECK = python3 scripts/check_lef_keepout.py --tech-lef $(TECH_LEF) --keepout-size $(KEEPOUT_SIZE) \
  --top-layer $(LEF_KEEPOUT_TOP)
CHECK_LEF ?= $(VIEWS_DIR)/$(DESIGN_NAME).lef
CHECK_LEF_DEF ?= $(RESULTS_DIR)/$(VIEW_STAGE)/$(DESIGN_NAME).def
.PHONY: check-lef check-lef-bad
check-lef:
	$(LEF_CHECK) $(CHECK_LEF) $(CHECK_LEF_DEF)

# The check must fail on five inputs: an abstract of the same database with
# every occupied layer obstructed over the whole die, a pin in the keep-out,
# a DEF without the keep-out, a LEF cut short and a missing LEF
LEF_BAD_DIR = $(CHECKS_DIR)/lef
LEF_BAD_DB = $(call STAGE_DB,$(VIEW_STAGE))
define lef_check_fails
	if $(LEF_CHECK) $(2) > $(LEF_BAD_DIR)/$(1).log 2>&1; then \
	  cat $(LEF_BAD_DIR)/$(1).log; echo "check-lef-bad: $(1) passed"; exit 1; fi
	grep "^FAIL" $(LEF_BAD_DIR)/$(1).log
	grep -q "^FAIL lef-keepout: $(3)" $(LEF_BAD_DIR)/$(1).log \
	  || { echo "check-lef-bad: $(1) failed, but not on '$(3)'"; exit 1; }
endef
check-lef-bad:
	mkdir -p $(LEF_BAD_DIR)
	test -f $(LEF_BAD_DB) || { echo "check-lef-bad: $(LEF_BAD_DB) not found; build it first"; exit 1; }
	printf '%s\n' "read_db $(LEF_BAD_DB)" "write_abstract_lef -bloat_occupied_layers $(LEF_BAD_DIR)/whole.lef" \
	  > $(LEF_BAD_DIR)/whole.tcl
	$(PNR) -exit $(LEF_BAD_DIR)/whole.tcl > $(LEF_BAD_DIR)/whole_write.log 2>&1 \
	  || { tail -n 20 $(LEF_BAD_DIR)/whole_write.log; exit 1; }
	$(call lef_check_fails,whole,$(LEF_BAD_DIR)/whole.lef $(CHECK_LEF_DEF),obstruction on M3 covers)
	$(call lef_check_fails,pin,tests/cases/lef_keepout_pin.lef tests/cases/lef_keepout.def,pin map_ready on M4 covers)
	$(call lef_check_fails,no_keepout,tests/cases/lef_keepout_pin.lef tests/cases/keepout_bad.def,.* has no placement blockage at the keep-out)
	head -n 20 tests/cases/lef_keepout_pin.lef > $(LEF_BAD_DIR)/cut.lef
	$(call lef_check_fails,cut,$(LEF_BAD_DIR)/cut.lef tests/cases/lef_keepout.def,.* ends early)
	rm -f $(LEF_BAD_DIR)/missing.lef
	$(call lef_check_fails,missing,$(LEF_BAD_DIR)/missing.lef tests/cases/lef_keepout.def,.*No such file)
	echo "check_lef_keepout failed on the whole-die abstract and on every case as expected"

# GDS of the routed layout, streamed with the platform's layer map; the
# macros have no layout in the platform and stay empty
GDS_FILE = $(RESULTS_DIR)/route/$(DESIGN_NAME).gds
GDS_CELLS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(GDS_FILE)
eco-gds: $(RESULTS_DIR)/eco/$(DESIGN_NAME).gds
# The placed stage's GDS, for a check of the supply grid where no route is run
place-gds: $(RESULTS_DIR)/place/$(DESIGN_NAME).gds
$(RESULTS_DIR)/place/$(DESIGN_NAME).gds \
  $(RESULTS_DIR)/route/$(DESIGN_NAME).gds $(RESULTS_DIR)/$(A0_ECO_STAGE)/$(DESIGN_NAME).gds $(RESULTS_DIR)/eco/$(DESIGN_NAME).gds \
  $(RESULTS_DIR)/$(C0_ECO_STAGE)/$(DESIGN_NAME).gds $(RESULTS_DIR)/$(HOLD_ECO_STAGE)/$(DESIGN_NAME).gds: \
  $(RESULTS_DIR)/%/$(DESIGN_NAME).gds: \
  $(RESULTS_DIR)/%/$(DESIGN_NAME).def scripts/def2gds.py
	$(PYTHON_EXE) scripts/def2gds.py $< $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --cell-gds $(GDS_CELLS) --black-box fakeram \
	  > $(RESULTS_DIR)/$*/gds.log 2>&1 || { tail -n 20 $(RESULTS_DIR)/$*/gds.log; exit 1; }
	tail -n 1 $(RESULTS_DIR)/$*/gds.log

# Hand-off views: abstract, netlist, parasitics and GDS of the routed block,
# and for the functional and the scan shift mode an SDC with its port budgets
# resolved and a timing model for each corner, written in a session of its
# own. The shift views carry _shift in their names. VIEW_STAGE = eco gives
# the views of the metal change.
export VIEW_STAGE ?= route
VIEWS_DIR = $(RESULTS_DIR)/$(if $(filter route,$(VIEW_STAGE)),views,views_$(VIEW_STAGE))
VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .sdc .v .spef .gds $(foreach c,$(CORNERS),_$(c).lib) \
  _shift.sdc $(foreach c,$(CORNERS),_shift_$(c).lib))
views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(call STAGE_DB,$(VIEW_STAGE)) flow/views.tcl $(SDC_FILE)
	mkdir -p $(VIEWS_DIR)
	VIEW_MODE=func VIEW_CORNER= $(PNR) -exit flow/views.tcl > $(VIEWS_DIR)/views.log 2>&1 \
	  || { tail -n 40 $(VIEWS_DIR)/views.log; exit 1; }
	grep "^views:" $(VIEWS_DIR)/views.log

$(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.sdc .v .spef): $(VIEWS_DIR)/$(DESIGN_NAME).lef ;

$(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc: $(call STAGE_DB,$(VIEW_STAGE)) flow/views.tcl $(SDC_FILE)
	mkdir -p $(VIEWS_DIR)
	VIEW_MODE=shift VIEW_CORNER= $(PNR) -exit flow/views.tcl > $(VIEWS_DIR)/views_shift.log 2>&1 \
	  || { tail -n 40 $(VIEWS_DIR)/views_shift.log; exit 1; }
	grep "^views:" $(VIEWS_DIR)/views_shift.log

# The timing models leave out the SDC's driving cell, which the chip's own
# drivers replace. The stem is the corner, or shift_ and the corner.
view_model_mode = $(if $(filter shift_%,$*),shift,func)
view_model_corner = $(patsubst shift_%,%,$*)
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(call STAGE_DB,$(VIEW_STAGE)) flow/views.tcl $(SDC_FILE)
	mkdir -p $(VIEWS_DIR)
	grep -q "^set_driving_cell" $(SDC_FILE) || { echo "views: no set_driving_cell in $(SDC_FILE)"; exit 1; }
	grep -v "^set_driving_cell" $(SDC_FILE) > $(VIEWS_DIR)/model_$*.sdc
	VIEW_MODE=$(view_model_mode) VIEW_CORNER=$(view_model_corner) CORNERS=$(view_model_corner) \
	  SDC_FILE=$(VIEWS_DIR)/model_$*.sdc $(PNR) -exit flow/views.tcl \
	  > $(VIEWS_DIR)/views_$*.log 2>&1 || { tail -n 40 $(VIEWS_DIR)/views_$*.log; exit 1; }
	grep "^views:" $(VIEWS_DIR)/views_$*.log

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(RESULTS_DIR)/$(VIEW_STAGE)/$(DESIGN_NAME).gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Slack through the pins of a metal change, on its stage's database
ECO_PATH_STAGE ?= eco_c0
ECO_PATH_PINS ?= _26623_/A
.PHONY: eco-paths
eco-paths: $(call STAGE_DB,$(ECO_PATH_STAGE))
	ECO_STAGE=$(ECO_PATH_STAGE) ECO_PATH_PINS="$(ECO_PATH_PINS)" $(PNR) -exit flow/eco_paths.tcl \
	  > $(RESULTS_DIR)/$(ECO_PATH_STAGE)/eco_paths.log 2>&1 || { tail -n 20 $(RESULTS_DIR)/$(ECO_PATH_STAGE)/eco_paths.log; exit 1; }
	cat $(RESULTS_DIR)/$(ECO_PATH_STAGE)/eco_paths.rpt
