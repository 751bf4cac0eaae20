# dba_sched

TOP := dba_sched
FLOP_LEVELS ?= 7
SIGNOFF_CONFIG := signoff/$(TOP).toml

include tools/synth.mk
include tools/pnr.mk
-include tools/sim.mk
include tools/checks.mk
include tools/equiv.mk

.PHONY: ci signoff early bench

# Landing checks: bench, flow through placement, equivalence, early sign-off
ci:
	bash scripts/ci.sh

# Bench, design and lock checks alone
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Constraints and taps on the placed layout
early: $(RESULTS_DIR)/place/$(TOP).def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/place/$(TOP).def --out build/signoff/early
