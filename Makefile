# dba_sched

TOP := dba_sched
FLOP_LEVELS ?= 7
SIGNOFF_CONFIG := signoff/$(TOP).toml

include tools/synth.mk
include tools/pnr.mk
-include tools/sim.mk
include tools/checks.mk
include tools/equiv.mk

.PHONY: ci signoff signoff-run own-checks early bench

# Landing checks: bench, flow through placement, equivalence, early sign-off
ci:
	bash scripts/ci.sh

# Bench, design and lock checks alone
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Constraints and taps on the placed layout
early: $(RESULTS_DIR)/place/$(TOP).def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/place/$(TOP).def --out build/signoff/early

# Whole sign-off: every stage to GDS, the sign-off command, then the
# project's own checks on the routed layout
signoff: gds
	$(MAKE) signoff-run
	$(MAKE) own-checks

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(TOP)

own-checks:
	$(MAKE) scan-shift SCAN_STAGE=route
	$(MAKE) xcheck XCHECK_NETLIST=$(RESULTS_DIR)/route/$(TOP).v
	$(MAKE) spare-map SPARE_STAGE=route
	$(MAKE) check-slvt SLVT_DEF=$(RESULTS_DIR)/route/$(TOP).def
	$(MAKE) check-keepout KEEPOUT_DEF=$(RESULTS_DIR)/route/$(TOP).def
	$(MAKE) clock-report CLOCK_STAGE=route
