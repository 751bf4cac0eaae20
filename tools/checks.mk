# Scan shift, four-state reset and spare map checks

# Runs standalone (make -f tools/checks.mk TARGET) or included by the Makefile
ifeq ($(filter flow/config.mk,$(MAKEFILE_LIST)),)
include flow/config.mk
endif

CHECKS_DIR := build/checks
CHECK_SEED ?= 1
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
OWN_MODELS := $(sort $(wildcard models/*.sv))
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
POPPY_RUN = poppy sim --timescale 1ns/1ps -nospecify --seed $(CHECK_SEED) --threads 4 --build-threads 4 \
  --cache $(CHECKS_DIR)/cache

.PHONY: checks checks-bad cell-models scan-shift scan-shift-bad xcheck xcheck-bad spare-map spare-map-bad

checks: scan-shift xcheck spare-map

checks-bad: scan-shift-bad xcheck-bad spare-map-bad

# Fail unless a built input is there. The checks never start the flow.
define need_file
if [ ! -f "$(1)" ]; then echo "$(2): $(1) not found; build it first"; exit 1; fi
endef

# Run a bench and print its progress, its verdicts and any error
# (1) log, (2) word that starts the bench's lines, (3) poppy arguments
define run_bench
mkdir -p $(dir $(1)); \
{ $(POPPY_RUN) $(3) 2>&1; echo $$? > $(1).status; } | tee $(1) \
  | grep --line-buffered -iE "^$(2)|error" || true
endef

# Pass when the run exited 0 and its last verdict is a pass
# (1) log, (2) verdict word
define bench_passed
[ "$$(cat $(1).status)" = 0 ] && [ "$$(grep -E "^$(2) (PASS|FAIL)" $(1) | tail -n 1 | cut -d' ' -f2)" = PASS ]
endef

# Cell models, a run-time copy of the kit's under the Vt names that the netlists use
cell-models: $(CELL_MODELS)
$(CELL_MODELS): tests/scan/cell_models.sh $(OWN_MODELS)
	@bash tests/scan/cell_models.sh $@

# Scan shift through every chain of a layout netlist (SCAN_STAGE = place, cts or route)
SCAN_STAGE ?= place
SCAN_NETLIST ?= $(RESULTS_DIR)/$(SCAN_STAGE)/$(DESIGN_NAME).v
SCAN_CHAIN_REPORT ?= $(RESULTS_DIR)/place/scan_chains.rpt
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_BENCH := tests/scan/scan_shift_tb.sv

scan-shift: $(CELL_MODELS)
	@$(call need_file,$(SCAN_NETLIST),scan-shift)
	@bash tests/scan/chain_args.sh $(SCAN_CHAIN_REPORT) $(SCAN_NETLIST) $(SCAN_DIR)/chains.f
	@echo "scan-shift: $(SCAN_NETLIST), log in $(SCAN_DIR)/scan_$(SCAN_STAGE).log"
	@$(call run_bench,$(SCAN_DIR)/scan_$(SCAN_STAGE).log,SCAN,--top scan_shift_tb -v $(CELL_MODELS) \
	  $(addprefix -v ,$(OWN_MODELS)) $(SCAN_NETLIST) $(SCAN_BENCH) -f $(SCAN_DIR)/chains.f)
	@$(call bench_passed,$(SCAN_DIR)/scan_$(SCAN_STAGE).log,SCAN) \
	  || { echo "scan-shift: FAILED on $(SCAN_NETLIST)"; exit 1; }
	@echo "scan-shift: passed on $(SCAN_NETLIST)"

# The shift must fail on a copy of the netlist with chain 3 cut
SCAN_BAD_DIR := $(CHECKS_DIR)/scan_bad
scan-shift-bad: $(CELL_MODELS)
	@$(call need_file,$(SCAN_NETLIST),scan-shift-bad)
	@mkdir -p $(SCAN_BAD_DIR)
	@sed -f tests/cases/scan_cut.sed $(SCAN_NETLIST) > $(SCAN_BAD_DIR)/$(DESIGN_NAME).v
	@if cmp -s $(SCAN_NETLIST) $(SCAN_BAD_DIR)/$(DESIGN_NAME).v; then \
	  echo "scan-shift-bad: tests/cases/scan_cut.sed changed nothing in $(SCAN_NETLIST)"; exit 1; fi
	@bash tests/scan/chain_args.sh $(SCAN_CHAIN_REPORT) $(SCAN_BAD_DIR)/$(DESIGN_NAME).v $(SCAN_BAD_DIR)/chains.f
	@$(call run_bench,$(SCAN_BAD_DIR)/scan.log,SCAN,--top scan_shift_tb -v $(CELL_MODELS) \
	  $(addprefix -v ,$(OWN_MODELS)) $(SCAN_BAD_DIR)/$(DESIGN_NAME).v $(SCAN_BENCH) -f $(SCAN_BAD_DIR)/chains.f)
	@if $(call bench_passed,$(SCAN_BAD_DIR)/scan.log,SCAN); then \
	  echo "scan-shift-bad: the shift passed with chain 3 cut"; exit 1; fi
	@grep -q "^SCAN FAIL chain 3:" $(SCAN_BAD_DIR)/scan.log && ! grep -q "^SCAN FAIL chain [0-24-7]" $(SCAN_BAD_DIR)/scan.log \
	  || { echo "scan-shift-bad: the run failed, but not on chain 3 alone"; exit 1; }
	@echo "scan-shift-bad: failed on chain 3 as expected"

# Four-state reset check on the RTL, or on a netlist given as XCHECK_NETLIST
XCHECK_NETLIST ?=
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_BENCH := tests/xcheck/reset_xcheck_tb.sv
# A netlist with stitched chains leaves scan_out to its last registers
SCAN_INPUT_PIN := .SI(
XCHECK_CHAINS = $(if $(XCHECK_NETLIST),$(shell grep -qsF '$(SCAN_INPUT_PIN)' $(XCHECK_NETLIST) && echo +scan_chains))
XCHECK_NAME = $(if $(XCHECK_NETLIST),$(notdir $(patsubst %/,%,$(dir $(XCHECK_NETLIST)))),rtl)

xcheck: $(if $(XCHECK_NETLIST),$(CELL_MODELS))
	@$(if $(XCHECK_NETLIST),$(call need_file,$(XCHECK_NETLIST),xcheck))
	@echo "xcheck: $(or $(XCHECK_NETLIST),the RTL), log in $(XCHECK_DIR)/$(XCHECK_NAME).log"
	@$(call run_bench,$(XCHECK_DIR)/$(XCHECK_NAME).log,XCHECK,--top reset_xcheck_tb \
	  $(if $(XCHECK_NETLIST),-v $(CELL_MODELS) $(addprefix -v ,$(OWN_MODELS)) $(XCHECK_NETLIST) \
	    $(XCHECK_CHAINS),-D XCHECK_HEAP_LEVELS=$(FLOP_LEVELS) $(OWN_MODELS) $(RTL_SOURCES)) $(XCHECK_BENCH))
	@$(call bench_passed,$(XCHECK_DIR)/$(XCHECK_NAME).log,XCHECK) \
	  || { echo "xcheck: FAILED on $(or $(XCHECK_NETLIST),the RTL)"; exit 1; }
	@echo "xcheck: passed on $(or $(XCHECK_NETLIST),the RTL)"

# The check must fail on a copy of dba_map with map_valid's reset taken off
XCHECK_BAD_DIR := $(CHECKS_DIR)/xcheck_bad
xcheck-bad:
	@mkdir -p $(XCHECK_BAD_DIR)
	@sed -f tests/cases/xcheck_reset.sed rtl/dba_map.sv > $(XCHECK_BAD_DIR)/dba_map.sv
	@if cmp -s rtl/dba_map.sv $(XCHECK_BAD_DIR)/dba_map.sv; then \
	  echo "xcheck-bad: tests/cases/xcheck_reset.sed changed nothing in rtl/dba_map.sv"; exit 1; fi
	@$(call run_bench,$(XCHECK_BAD_DIR)/xcheck.log,XCHECK,--top reset_xcheck_tb -D XCHECK_HEAP_LEVELS=$(FLOP_LEVELS) $(OWN_MODELS) \
	  $(filter-out rtl/dba_map.sv,$(RTL_SOURCES)) $(XCHECK_BAD_DIR)/dba_map.sv $(XCHECK_BENCH))
	@if $(call bench_passed,$(XCHECK_BAD_DIR)/xcheck.log,XCHECK); then \
	  echo "xcheck-bad: the check passed without map_valid's reset"; exit 1; fi
	@grep -q "^XCHECK FAIL map_valid unknown" $(XCHECK_BAD_DIR)/xcheck.log \
	  || { echo "xcheck-bad: the run failed, but not on map_valid"; exit 1; }
	@echo "xcheck-bad: failed on map_valid as expected"

# Spare cells of a layout (SPARE_STAGE = place or route)
SPARE_STAGE ?= place
SPARE_DEF ?= $(RESULTS_DIR)/$(SPARE_STAGE)/$(DESIGN_NAME).def
SPARE_SHARE_MIN_PCT ?= 2
SPARE_FLOPS_PER_CLOCK_MIN ?= 8
SPARE_DIR := $(CHECKS_DIR)/spare
SPARE_RUN = SPARE_SHARE_MIN_PCT=$(SPARE_SHARE_MIN_PCT) SPARE_FLOPS_PER_CLOCK_MIN=$(SPARE_FLOPS_PER_CLOCK_MIN) \
  $(or $(OPENROAD),openroad) -exit -no_init scripts/spare_map.tcl

spare-map:
	@$(call need_file,$(SPARE_DEF),spare-map)
	@mkdir -p $(SPARE_DIR)
	@SPARE_DEF=$(SPARE_DEF) SPARE_MAP_REPORT=$(SPARE_DIR)/spare_map_$(SPARE_STAGE).rpt $(SPARE_RUN) \
	  > $(SPARE_DIR)/spare_map_$(SPARE_STAGE).log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|spare_map|Spare map|Error)" $(SPARE_DIR)/spare_map_$(SPARE_STAGE).log; \
	  [ $$status -eq 0 ] && grep -q "^spare_map: all rules passed" $(SPARE_DIR)/spare_map_$(SPARE_STAGE).log

# The map must fail on a copy of the placed DEF with the faults of tests/cases/spare_bad.sed
SPARE_BAD_DIR := $(CHECKS_DIR)/spare_bad
SPARE_BAD_SOURCE ?= $(RESULTS_DIR)/place/$(DESIGN_NAME).def
spare-map-bad:
	@$(call need_file,$(SPARE_BAD_SOURCE),spare-map-bad)
	@mkdir -p $(SPARE_BAD_DIR)
	@sed -f tests/cases/spare_bad.sed $(SPARE_BAD_SOURCE) > $(SPARE_BAD_DIR)/$(DESIGN_NAME).def
	@if SPARE_DEF=$(SPARE_BAD_DIR)/$(DESIGN_NAME).def SPARE_MAP_REPORT=$(SPARE_BAD_DIR)/spare_map.rpt $(SPARE_RUN) \
	    > $(SPARE_BAD_DIR)/spare_map.log 2>&1; then \
	  echo "spare-map-bad: the map passed a DEF with planted faults"; exit 1; fi
	@grep "^FAIL" $(SPARE_BAD_DIR)/spare_map.log
	@for rule in share reach chains scan-enable clocks ties; do \
	  grep -q "^FAIL $$rule:" $(SPARE_BAD_DIR)/spare_map.log || { echo "spare-map-bad: rule $$rule did not fail"; exit 1; }; \
	done
	@echo "spare-map-bad: every rule failed on the planted faults as expected"

# The clock minimum must fail, alone, on A0's routed DEF, which has 2 spare
# flip-flops on pclk
SPARE_CLOCK_BAD_DIR := $(CHECKS_DIR)/spare_clock_bad
SPARE_CLOCK_BAD_SOURCE ?= $(RESULTS_DIR)/route/$(DESIGN_NAME).def
.PHONY: spare-clock-bad
spare-clock-bad:
	@$(call need_file,$(SPARE_CLOCK_BAD_SOURCE),spare-clock-bad)
	@mkdir -p $(SPARE_CLOCK_BAD_DIR)
	@if SPARE_DEF=$(SPARE_CLOCK_BAD_SOURCE) SPARE_MAP_REPORT=$(SPARE_CLOCK_BAD_DIR)/spare_map.rpt $(SPARE_RUN) \
	    > $(SPARE_CLOCK_BAD_DIR)/spare_map.log 2>&1; then \
	  echo "spare-clock-bad: the map passed $(SPARE_CLOCK_BAD_SOURCE)"; exit 1; fi
	@grep -E "^(PASS|FAIL)" $(SPARE_CLOCK_BAD_DIR)/spare_map.log
	@grep -q "^FAIL clock-minimum: .*too few on pclk$$" $(SPARE_CLOCK_BAD_DIR)/spare_map.log \
	  || { echo "spare-clock-bad: the clock minimum did not fail on pclk"; exit 1; }
	@if grep "^FAIL" $(SPARE_CLOCK_BAD_DIR)/spare_map.log | grep -qv "^FAIL clock-minimum:"; then \
	  echo "spare-clock-bad: other rules failed too"; exit 1; fi
	@echo "spare-clock-bad: the clock minimum failed on pclk alone as expected"
