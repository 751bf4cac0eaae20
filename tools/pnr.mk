# Layout recipes

include flow/config.mk

# Place and route run in laypnr, pictures and checks in openroad, which
# reads the DEF of each stage
PNR ?= laypnr
OPENROAD ?= openroad
FLOW_SCRIPTS = $(wildcard flow/*.tcl) flow/config.mk
STAGE_DB = $(RESULTS_DIR)/$(1)/$(DESIGN_NAME).odb

# Run one stage in laypnr and keep its log beside its results
define run_stage
	mkdir -p $(RESULTS_DIR)/$(1)
	$(PNR) -exit flow/$(1).tcl > $(RESULTS_DIR)/$(1)/$(1).log 2>&1 \
	  || { tail -n 40 $(RESULTS_DIR)/$(1)/$(1).log; exit 1; }
	tail -n 1 $(RESULTS_DIR)/$(1)/runtime.txt
endef

.PHONY: floorplan place cts route eco layout-image check-floorplan check-floorplan-bad

floorplan: $(call STAGE_DB,floorplan)
place: $(call STAGE_DB,place)
cts: $(call STAGE_DB,cts)
route: $(call STAGE_DB,route)

$(call STAGE_DB,floorplan): $(SYNTH_NETLIST_FILES) $(SDC_FILE) $(FLOW_SCRIPTS)
	$(call run_stage,floorplan)

$(call STAGE_DB,place): $(call STAGE_DB,floorplan) $(FLOW_SCRIPTS)
	$(call run_stage,place)

$(call STAGE_DB,cts): $(call STAGE_DB,place) $(FLOW_SCRIPTS)
	$(call run_stage,cts)

$(call STAGE_DB,route): $(call STAGE_DB,cts) $(FLOW_SCRIPTS)
	$(call run_stage,route)

eco: $(call STAGE_DB,route)
	$(call run_stage,eco)

# Each stage writes its DEF with its database
$(RESULTS_DIR)/%/$(DESIGN_NAME).def: $(RESULTS_DIR)/%/$(DESIGN_NAME).odb ;

# Picture of the placed layout
LAYOUT_IMAGE_DEF ?= $(RESULTS_DIR)/place/$(DESIGN_NAME).def
layout-image: $(LAYOUT_IMAGE_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_IMAGE_DEF) \
	  LAYOUT_IMAGE=$(basename $(LAYOUT_IMAGE_DEF)).png \
	  $(OPENROAD) -exit -no_init flow/image.tcl > $(basename $(LAYOUT_IMAGE_DEF))_image.log 2>&1 \
	  || { tail -n 20 $(basename $(LAYOUT_IMAGE_DEF))_image.log; exit 1; }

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
