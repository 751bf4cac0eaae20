# Equivalence of a layout netlist with the synthesized netlist
# Together with the synthesis proof (make equiv-synth) this proves the layout
# netlist equal to the RTL. Netlist against netlist takes seconds, where the
# layout netlist against the RTL, without synthesis hints, took over 5 minutes.

EQUIV_STAGE ?= place
EQUIV_DIR ?= $(RESULTS_DIR)/$(EQUIV_STAGE)/equiv
EQUIV_RENAME ?=
EQUIV_NETLIST := $(RESULTS_DIR)/$(EQUIV_STAGE)/dba_sched.v
EQUIV_LIBERTY = $(SYNTH_LIBERTY) \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

.PHONY: equiv-place

# The scan outputs are taken off both netlists, and scan_en and test_mode are
# held at 0, so the function alone is compared. EQUIV_RENAME names registers
# that a metal change put on spare flip-flops, renamed in the copy that is
# proved.
equiv-place: $(EQUIV_NETLIST) $(SYNTH_NETLIST) tools/equiv.yaml.in $(EQUIV_RENAME)
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/eq
	@python3 scripts/strip_port.py --top dba_sched $(SYNTH_NETLIST) scan_out > $(EQUIV_DIR)/eq/synth.v
	@python3 scripts/strip_port.py --top dba_sched $(EQUIV_NETLIST) scan_out > $(EQUIV_DIR)/eq/layout.v
	@$(if $(EQUIV_RENAME),python3 scripts/rename_cells.py $(EQUIV_DIR)/eq/layout.v $(EQUIV_RENAME) > $(EQUIV_DIR)/eq/renamed.v \
	  && mv $(EQUIV_DIR)/eq/renamed.v $(EQUIV_DIR)/eq/layout.v,true)
	@sed -e "s|@LIBERTY@|$$(for lib in $(EQUIV_LIBERTY); do printf "'%s', " "$$(readlink -f $$lib)"; done | sed 's/, $$//')|" \
	  tools/equiv.yaml.in > $(EQUIV_DIR)/eq/job.yaml
	@echo "equiv: proving $(EQUIV_NETLIST) against $(SYNTH_NETLIST), log in $(EQUIV_DIR)/eq/eqcheck.log"
	@cd "$$(readlink -f $(EQUIV_DIR))" && { eqcheck --config eq/job.yaml > eq/run.log 2>&1; status=$$?; \
	  grep "Verdict" eq/run.log || tail -n 20 eq/run.log; exit $$status; }

# The proof must not pass on a faulty input: the same run with the search
# for a relation between the registers cut to EQUIV_BAD_SEARCH_S seconds,
# where any verdict but EQUIVALENT (exit 0) counts as the expected failure
EQUIV_BAD_SEARCH_S ?= 120
.PHONY: equiv-place-bad
equiv-place-bad:
	@if EQCHECK_SEARCH_S=$(EQUIV_BAD_SEARCH_S) $(MAKE) --no-print-directory equiv-place; then \
	  echo "equiv-place-bad: the proof passed on the faulty input"; exit 1; fi
	@grep -q "Verdict: " $(EQUIV_DIR)/eq/run.log && ! grep -q "Verdict: EQUIVALENT" $(EQUIV_DIR)/eq/run.log \
	  || { echo "equiv-place-bad: the proof ended without a verdict"; exit 1; }
	@echo "equiv-place-bad: the proof did not pass on the faulty input, as expected"
