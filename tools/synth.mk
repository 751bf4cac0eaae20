# Synthesis and equivalence recipes

FLOP_LEVELS ?= 7
SYNTH_DIR := build/dba_sched/synth
SYNTH_NETLIST := $(SYNTH_DIR)/dba_sched.v
SYNTH_SOURCES := $(sort $(wildcard rtl/*.sv))
# Constraints that synthesis times against; the grade names its own
export SYNTH_SDC ?= constraints/dba_sched.sdc

# Liberty of the slow corner, as the synthesis script reads it
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBERTY = \
  $(foreach vt,LVT SLVT,$(foreach group,AO OA SIMPLE,$(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
    $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeram7_256x32 fakeram_32x46,$(ASAP7_NLDM)/$(macro).lib)

.PHONY: synth equiv-synth synth-settings

synth: $(SYNTH_NETLIST)

# Rewrite the settings file only when a setting changes
synth-settings:
	@mkdir -p $(SYNTH_DIR)
	@echo "FLOP_LEVELS=$(FLOP_LEVELS)" | cmp -s - $(SYNTH_DIR)/settings || echo "FLOP_LEVELS=$(FLOP_LEVELS)" > $(SYNTH_DIR)/settings

$(SYNTH_DIR)/settings: synth-settings

$(SYNTH_NETLIST): $(SYNTH_SOURCES) constraints/dba_sched.sdc $(SYNTH_SDC) tools/synth.tcl $(SYNTH_DIR)/settings
	@echo "synth: FLOP_LEVELS=$(FLOP_LEVELS), log in $(SYNTH_DIR)/synth.log"
	@gatesyn tools/synth.tcl $(SYNTH_DIR) $(FLOP_LEVELS) $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -E "FLOW-04[0-2]|^Warning" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/figures.txt

# Prove the netlist against the RTL
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real synthesis folder with its inputs in eq/. The netlist and
# its stages are copied there together, so that a later synthesis can't mix
# them.
equiv-synth: $(SYNTH_NETLIST) tools/eqcheck.yaml.in
	@mkdir -p $(SYNTH_DIR)/eq
	@echo "eqcheck: writing the reference for $$(cat $(SYNTH_DIR)/settings)"
	@gatesyn ref --top dba_sched $(addprefix --lib ,$(SYNTH_LIBERTY)) -G $$(cat $(SYNTH_DIR)/settings) \
	  -o $(SYNTH_DIR)/eq/ref.v --findings $(SYNTH_DIR)/eq/ref.findings $(SYNTH_SOURCES) > $(SYNTH_DIR)/eq/ref.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/eq/ref.log; exit 1; }
	@rm -rf $(SYNTH_DIR)/eq/stages
	@cp $(SYNTH_NETLIST) $(SYNTH_DIR)/eq/dba_sched.v
	@cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/eq/stages
	@sed -e "s|@LIBERTY@|$$(for lib in $(SYNTH_LIBERTY); do printf "'%s', " "$$(readlink -f $$lib)"; done | sed 's/, $$//')|" \
	  tools/eqcheck.yaml.in > $(SYNTH_DIR)/eq/job.yaml
	@echo "eqcheck: proving $(SYNTH_NETLIST), log in $(SYNTH_DIR)/eq/eqcheck.log"
	@cd "$$(readlink -f $(SYNTH_DIR))" && { eqcheck --config eq/job.yaml > eq/run.log 2>&1; status=$$?; \
	  grep "Verdict" eq/run.log || tail -n 20 eq/run.log; exit $$status; }

# The proof must not pass against a faulty copy of the RTL: the synthesized
# netlist against EQUIV_BAD_SOURCES, in EQUIV_BAD_DIR. The run gets
# EQUIV_BAD_BUDGET_S seconds in all, and any verdict but EQUIVALENT (exit 0)
# counts as the expected failure.
EQUIV_BAD_SEARCH_S ?= 120
EQUIV_BAD_BUDGET_S ?= 300
EQUIV_BAD_DIR ?= $(SYNTH_DIR)/bad
EQUIV_BAD_SOURCES ?=
.PHONY: equiv-synth-bad
equiv-synth-bad: $(SYNTH_NETLIST) tools/eqcheck.yaml.in
	@[ -n "$(EQUIV_BAD_SOURCES)" ] || { echo "equiv-synth-bad: EQUIV_BAD_SOURCES is empty"; exit 1; }
	@rm -rf $(EQUIV_BAD_DIR)
	@mkdir -p $(EQUIV_BAD_DIR)/eq
	@gatesyn ref --top dba_sched $(addprefix --lib ,$(SYNTH_LIBERTY)) -G $$(cat $(SYNTH_DIR)/settings) \
	  -o $(EQUIV_BAD_DIR)/eq/ref.v --findings $(EQUIV_BAD_DIR)/eq/ref.findings $(EQUIV_BAD_SOURCES) > $(EQUIV_BAD_DIR)/eq/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_BAD_DIR)/eq/ref.log; exit 1; }
	@cp $(SYNTH_NETLIST) $(EQUIV_BAD_DIR)/eq/dba_sched.v
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_BAD_DIR)/eq/stages
	@sed -e "s|@LIBERTY@|$$(for lib in $(SYNTH_LIBERTY); do printf "'%s', " "$$(readlink -f $$lib)"; done | sed 's/, $$//')|" \
	  -e "s|^budget_wall_s: .*|budget_wall_s: $(EQUIV_BAD_BUDGET_S)|" tools/eqcheck.yaml.in > $(EQUIV_BAD_DIR)/eq/job.yaml
	@grep -q "^budget_wall_s: $(EQUIV_BAD_BUDGET_S)$$" $(EQUIV_BAD_DIR)/eq/job.yaml || { echo "equiv-synth-bad: budget not set"; exit 1; }
	@echo "eqcheck: proving $(SYNTH_NETLIST) against a faulty RTL, log in $(EQUIV_BAD_DIR)/eq/eqcheck.log"
	@cd "$$(readlink -f $(EQUIV_BAD_DIR))" && { EQCHECK_SEARCH_S=$(EQUIV_BAD_SEARCH_S) eqcheck --config eq/job.yaml > eq/run.log 2>&1; \
	  status=$$?; grep "Verdict" eq/run.log || tail -n 20 eq/run.log; \
	  if [ $$status -eq 0 ] || grep -q "Verdict: EQUIVALENT" eq/run.log; then \
	    echo "equiv-synth-bad: the proof passed against the faulty RTL"; exit 1; fi; \
	  grep -q "Verdict: " eq/run.log || { echo "equiv-synth-bad: no verdict"; exit 1; }; }
	@echo "equiv-synth-bad: the proof did not pass against the faulty RTL, as expected"
