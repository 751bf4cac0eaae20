# dba_sched

TOP := dba_sched
FLOP_LEVELS ?= 7
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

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
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/place/$(TOP).def --out build/signoff/early$(if $(FLOW_VARIANT),-$(FLOW_VARIANT))

# Whole sign-off of all six levels: A0's stages to GDS, the sign-off
# command and own checks, then B0's and C0's metal changes, sign-off and own
# checks, then the 1.0 GHz grade's, the compact derivative's and the six-level
# derivative's stages, sign-off and own checks. Ends with a verdict line for each level and fails unless all
# pass. SIGNOFF_FLAGS=--release judges each level by the release bars.
signoff:
	bash scripts/signoff_levels.sh

# Release bars on the levels that make signoff built
.PHONY: release
release:
	status=0; \
	signoff run signoff/dba_sched.toml --release --out build/signoff/release-dba_sched || status=1; \
	signoff run signoff/dba_sched_b0.toml --release --out build/signoff/release-dba_sched-b0 || status=1; \
	signoff run signoff/dba_sched_c0.toml --release --out build/signoff/release-dba_sched-c0 || status=1; \
	signoff run signoff/dba_sched_g1000.toml --release --out build/signoff/release-dba_sched-g1000 || status=1; \
	signoff run signoff/dba_sched_compact.toml --release --out build/signoff/release-dba_sched-compact || status=1; \
	signoff run signoff/dba_sched_f6.toml --release --out build/signoff/release-dba_sched-f6 || status=1; \
	exit $$status

# A0 alone: every stage to GDS, the mend, the sign-off command, then the
# project's own checks on the mended layout
.PHONY: a0-signoff
a0-signoff: gds a0-eco-gds feed-built a0-sources a0-synth
	$(MAKE) signoff-run
	$(MAKE) own-checks OWN_STAGE=eco_a0

signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)

# Feed points for IR drop: bumps on a 50 um checkerboard of both nets, VSS
# at the die's origin, each joined to the M9 straps under its pad. The
# committed list is made again from the floorplan on every build, and
# sign-off compares the two.
FEED_PATTERN ?= checkerboard
FEED_PITCH ?= 50
FEED_POINTS ?= signoff/$(TOP).feed.toml
FEED_BUILT := $(RESULTS_DIR)/feed/$(TOP).feed.toml
.PHONY: feed-points feed-built

feed-built: $(FEED_BUILT)

$(FEED_BUILT): scripts/feed_points.py $(RESULTS_DIR)/floorplan/$(TOP).def
	mkdir -p $(dir $@)
	python3 scripts/feed_points.py $(RESULTS_DIR)/floorplan/$(TOP).def $@ --pattern $(FEED_PATTERN) --pitch $(FEED_PITCH)

# Write the committed list from the floorplan
feed-points: $(FEED_BUILT)
	cp $(FEED_BUILT) $(FEED_POINTS)

# The spare map comes last: on A0's placement it misses the listed aim of 8
# spare flip-flops on pclk
OWN_STAGE ?= route
own-checks:
	$(MAKE) scan-shift SCAN_STAGE=$(OWN_STAGE)
	$(MAKE) xcheck XCHECK_NETLIST=$(RESULTS_DIR)/$(OWN_STAGE)/$(TOP).v
	$(MAKE) check-slvt SLVT_DEF=$(RESULTS_DIR)/$(OWN_STAGE)/$(TOP).def
	$(MAKE) check-keepout KEEPOUT_DEF=$(RESULTS_DIR)/$(OWN_STAGE)/$(TOP).def
	$(MAKE) clock-report CLOCK_STAGE=$(OWN_STAGE)
	$(MAKE) spare-map SPARE_STAGE=$(OWN_STAGE) $(if $(filter-out route,$(OWN_STAGE)),SPARE_IN_USE=1)
	$(MAKE) metal-gaps GAPS_GDS=$(RESULTS_DIR)/$(OWN_STAGE)/$(TOP).gds

# Revision A0 as handed over: the frozen RTL and bench with the mend of
# eco/a0, in a copy. The frozen RTL gives the routed A0 database, on which
# the mend is a metal change (stage eco_a0).
A0_DIR := build/a0
A0_RTL_STAMP := $(A0_DIR)/rtl.stamp
A0_TB_STAMP := $(A0_DIR)/tb.stamp
A0_SIM_SOURCES = $(sort $(wildcard models/*.sv)) $(addprefix $(A0_DIR)/,$(B0_RTL)) \
  $(A0_DIR)/tb/dba_sched_model_pkg.sv $(A0_DIR)/tb/dba_sched_tb.sv
A0_SIM_RUNS = $(SIM_RUNS) enable_clear zero_credit

.PHONY: a0-sources a0-sim a0-synth a0-equiv-synth a0-equiv

a0-sources: $(A0_RTL_STAMP) $(A0_TB_STAMP)

$(A0_RTL_STAMP): $(B0_RTL) eco/a0/rtl.patch
	rm -rf $(A0_DIR)/rtl
	mkdir -p $(A0_DIR)
	cp -r rtl $(A0_DIR)/
	patch -s -p1 -d $(A0_DIR) < eco/a0/rtl.patch
	touch $@

$(A0_TB_STAMP): $(wildcard tb/*.sv) eco/a0/tb.patch
	rm -rf $(A0_DIR)/tb
	mkdir -p $(A0_DIR)
	cp -r tb $(A0_DIR)/
	patch -s -p1 -d $(A0_DIR) < eco/a0/tb.patch
	touch $@

# Every bench run on the mended A0 sources, in both simulators
a0-sim: $(A0_RTL_STAMP) $(A0_TB_STAMP)
	$(MAKE) sim SIM_DIR=$(A0_DIR)/sim SIM_SOURCES="$(A0_SIM_SOURCES)" SIM_RUNS="$(A0_SIM_RUNS)"

# Synthesis of the mended A0 RTL and its proof against that RTL
A0_SYNTH_ARGS = SYNTH_DIR=$(A0_DIR)/synth SYNTH_SOURCES="$(addprefix $(A0_DIR)/,$(B0_RTL))"
a0-synth: $(A0_RTL_STAMP)
	$(MAKE) synth $(A0_SYNTH_ARGS)

a0-equiv-synth: a0-synth
	$(MAKE) equiv-synth $(A0_SYNTH_ARGS)

# The mended A0 layout netlist against the mended A0 synthesized netlist
a0-equiv: a0-synth a0-eco
	$(MAKE) equiv-place EQUIV_STAGE=eco_a0 EQUIV_DIR=$(A0_DIR)/equiv SYNTH_NETLIST=$(A0_DIR)/synth/dba_sched.v

# The same proof must fail against the synthesis of the frozen RTL, from
# which the routed A0 layout was built. A fresh copy of that netlist is
# proved, because the recipe of the synthesized netlist would otherwise run
# again on the frozen RTL whenever a source is newer than the netlist.
A0_EQUIV_BAD_DIR := $(A0_DIR)/equiv_bad
.PHONY: a0-equiv-bad
a0-equiv-bad: a0-eco
	mkdir -p $(A0_EQUIV_BAD_DIR)
	cp $(SYNTH_NETLIST) $(A0_EQUIV_BAD_DIR)/frozen.v
	$(MAKE) equiv-place-bad EQUIV_STAGE=eco_a0 EQUIV_DIR=$(A0_EQUIV_BAD_DIR)/proof SYNTH_NETLIST=$(A0_EQUIV_BAD_DIR)/frozen.v

# Spare cells of the A0 gate list, on the routed layout it is drawn against
A0_SPARE_DEF ?= $(RESULTS_DIR)/route/$(TOP).def
.PHONY: a0-spares
a0-spares: $(A0_SPARE_DEF)
	mkdir -p $(A0_DIR)
	SPARES_DEF=$(A0_SPARE_DEF) SPARES_LIST=eco/a0/spares.txt $(OPENROAD) -exit -no_init scripts/check_spares.tcl \
	  > $(A0_DIR)/spares.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|check_spares)" $(A0_DIR)/spares.log; exit $$status

# The mend's two runs must fail on the frozen RTL, which lacks the mend: a
# report taken with ENABLE clear goes into the heap, and an entry popped with
# backlog and no credit is granted 0 words
A0_BENCH_BAD_DIR := $(A0_DIR)/bench_bad
A0_BENCH_BAD_SOURCES = $(sort $(wildcard models/*.sv)) $(B0_RTL) \
  $(A0_DIR)/tb/dba_sched_model_pkg.sv $(A0_DIR)/tb/dba_sched_tb.sv
A0_BENCH_BAD_CASES := enable_clear zero_credit
A0_BENCH_BAD_EXPECT_enable_clear := HEAP_COUNT 1 after a report taken with ENABLE clear, expected 0
A0_BENCH_BAD_EXPECT_zero_credit := beat 0: got [0-9a-f]* (alloc_id 3 dbru 1 burst 1 start 4 grant 0 onu 0 empty 0)
.PHONY: a0-bench-bad a0-bench-bad-build $(addprefix a0-bench-bad-,$(A0_BENCH_BAD_CASES))

a0-bench-bad: $(addprefix a0-bench-bad-,$(A0_BENCH_BAD_CASES))

# Build the frozen RTL with A0's bench once for both cases
a0-bench-bad-build: $(A0_RTL_STAMP) $(A0_TB_STAMP)
	@if diff -r -q rtl $(A0_DIR)/rtl > /dev/null; then \
	  echo "a0-bench-bad: rtl/ already holds the mend of eco/a0/rtl.patch"; exit 1; fi
	@$(MAKE) --no-print-directory sim-verilator-build SIM_DIR=$(A0_BENCH_BAD_DIR) SIM_SOURCES="$(A0_BENCH_BAD_SOURCES)"

$(addprefix a0-bench-bad-,$(A0_BENCH_BAD_CASES)): a0-bench-bad-%: a0-bench-bad-build
	@if $(MAKE) --no-print-directory sim-verilator-$* SIM_DIR=$(A0_BENCH_BAD_DIR) SIM_RUNS=$* \
	    SIM_SOURCES="$(A0_BENCH_BAD_SOURCES)"; then \
	  echo "a0-bench-bad-$*: the $* run passed on the RTL without the mend"; exit 1; fi
	@grep -q "^BENCH FAIL.*$(A0_BENCH_BAD_EXPECT_$*)" $(A0_BENCH_BAD_DIR)/verilator/$*.log \
	  || { grep "^BENCH" $(A0_BENCH_BAD_DIR)/verilator/$*.log; \
	       echo "a0-bench-bad-$*: the run failed, but not on '$(A0_BENCH_BAD_EXPECT_$*)'"; exit 1; }
	@echo "a0-bench-bad-$*: the $* run failed on '$(A0_BENCH_BAD_EXPECT_$*)' as expected"

# Revision B0: the mended RTL and bench of A0 with the patches of eco/b0, in a copy
B0_DIR := build/b0
B0_RTL = $(sort $(wildcard rtl/*.sv))
B0_RTL_STAMP := $(B0_DIR)/rtl.stamp
B0_TB_STAMP := $(B0_DIR)/tb.stamp
B0_SIM_SOURCES = $(sort $(wildcard models/*.sv)) $(addprefix $(B0_DIR)/,$(B0_RTL)) \
  $(B0_DIR)/tb/dba_sched_model_pkg.sv $(B0_DIR)/tb/dba_sched_tb.sv
B0_SIM_RUNS = $(A0_SIM_RUNS) late

.PHONY: b0-sources b0-sim b0-synth b0-equiv-synth b0-equiv

b0-sources: $(B0_RTL_STAMP) $(B0_TB_STAMP)

$(B0_RTL_STAMP): $(A0_RTL_STAMP) eco/b0/rtl.patch
	rm -rf $(B0_DIR)/rtl
	mkdir -p $(B0_DIR)
	cp -r $(A0_DIR)/rtl $(B0_DIR)/
	patch -s -p1 -d $(B0_DIR) < eco/b0/rtl.patch
	touch $@

$(B0_TB_STAMP): $(A0_TB_STAMP) eco/b0/tb.patch
	rm -rf $(B0_DIR)/tb
	mkdir -p $(B0_DIR)
	cp -r $(A0_DIR)/tb $(B0_DIR)/
	patch -s -p1 -d $(B0_DIR) < eco/b0/tb.patch
	touch $@

# Every bench run on the B0 sources, in both simulators
b0-sim: $(B0_RTL_STAMP) $(B0_TB_STAMP)
	$(MAKE) sim SIM_DIR=$(B0_DIR)/sim SIM_SOURCES="$(B0_SIM_SOURCES)" SIM_RUNS="$(B0_SIM_RUNS)"

# Synthesis of the B0 RTL and its proof against that RTL
B0_SYNTH_ARGS = SYNTH_DIR=$(B0_DIR)/synth SYNTH_SOURCES="$(addprefix $(B0_DIR)/,$(B0_RTL))"
b0-synth: $(B0_RTL_STAMP)
	$(MAKE) synth $(B0_SYNTH_ARGS)

b0-equiv-synth: b0-synth
	$(MAKE) equiv-synth $(B0_SYNTH_ARGS)

# The B0 layout netlist against the B0 synthesized netlist
b0-equiv: b0-synth eco
	$(MAKE) equiv-place EQUIV_STAGE=eco EQUIV_DIR=$(B0_DIR)/equiv SYNTH_NETLIST=$(B0_DIR)/synth/dba_sched.v \
	  EQUIV_RENAME=eco/b0/register_map.txt

# Spare cells of the B0 gate lists, on the A0 layout they are drawn against
B0_SPARE_DEF ?= $(RESULTS_DIR)/route/$(TOP).def
.PHONY: b0-spares b0-spares-bad b0-rename-bad b0-checks b0-signoff b0-signoff-run

b0-spares: $(B0_SPARE_DEF)
	B0_DEF=$(B0_SPARE_DEF) $(OPENROAD) -exit -no_init eco/b0/check_spares.tcl > $(B0_DIR)/spares.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|check_spares)" $(B0_DIR)/spares.log; exit $$status

# The spare check must fail on a list that asks one cluster for two MAJx2
b0-spares-bad: $(B0_SPARE_DEF)
	mkdir -p $(B0_DIR)
	if B0_DEF=$(B0_SPARE_DEF) B0_SPARES=tests/cases/b0_spares_bad.txt $(OPENROAD) -exit -no_init eco/b0/check_spares.tcl \
	    > $(B0_DIR)/spares_bad.log 2>&1; then \
	  echo "b0-spares-bad: the bad list passed"; exit 1; fi
	grep -q "^FAIL gate second_majority: cluster 024 holds no free MAJx2" $(B0_DIR)/spares_bad.log \
	  || { tail -n 5 $(B0_DIR)/spares_bad.log; echo "b0-spares-bad: the second MAJx2 was not refused"; exit 1; }
	echo "b0-spares-bad: failed on tests/cases/b0_spares_bad.txt as expected"

# The rename for the proof must refuse a cell that the netlist lacks
b0-rename-bad: $(RESULTS_DIR)/eco/$(TOP).v
	mkdir -p $(B0_DIR)
	if python3 scripts/rename_cells.py $< tests/cases/register_map_bad.txt > $(B0_DIR)/rename_bad.v 2> $(B0_DIR)/rename_bad.log; then \
	  echo "b0-rename-bad: a missing cell was renamed"; exit 1; fi
	grep -q "is declared 0 times" $(B0_DIR)/rename_bad.log
	echo "b0-rename-bad: failed on tests/cases/register_map_bad.txt as expected"

# The late run's directed checks must fail on faulty copies of the B0 RTL:
# a clear that wins over a late pop in its cycle (a pop lost), and a flag that
# counts only the map's own pops (none set by entries popped after the close)
B0_LATE_BAD_CASES := clear_wins in_map_only
B0_LATE_BAD_EXPECT_clear_wins := a late pop lost
B0_LATE_BAD_EXPECT_in_map_only := LATE not set by late entries popped after the close
.PHONY: b0-late-bad $(addprefix b0-late-bad-,$(B0_LATE_BAD_CASES))

b0-late-bad: $(addprefix b0-late-bad-,$(B0_LATE_BAD_CASES))

$(addprefix b0-late-bad-,$(B0_LATE_BAD_CASES)): b0-late-bad-%: $(B0_RTL_STAMP) $(B0_TB_STAMP)
	@rm -rf $(B0_DIR)/late_bad/$*
	@mkdir -p $(B0_DIR)/late_bad/$*
	@cp -r $(B0_DIR)/rtl $(B0_DIR)/late_bad/$*/
	@for f in $(B0_DIR)/late_bad/$*/rtl/*.sv; do sed -i -f tests/cases/b0_late_$*.sed $$f; done
	@if diff -r -q $(B0_DIR)/rtl $(B0_DIR)/late_bad/$*/rtl > /dev/null; then \
	  echo "b0-late-bad-$*: tests/cases/b0_late_$*.sed changed nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory sim-verilator-late SIM_DIR=$(B0_DIR)/late_bad/$*/sim SIM_RUNS=late \
	    SIM_SOURCES="$(subst $(B0_DIR)/rtl/,$(B0_DIR)/late_bad/$*/rtl/,$(B0_SIM_SOURCES))"; then \
	  echo "b0-late-bad-$*: the late run passed on the faulty RTL"; exit 1; fi
	@grep -q "^BENCH FAIL.*$(B0_LATE_BAD_EXPECT_$*)" $(B0_DIR)/late_bad/$*/sim/verilator/late.log \
	  || { grep "^BENCH" $(B0_DIR)/late_bad/$*/sim/verilator/late.log; \
	       echo "b0-late-bad-$*: the late run failed, but not on '$(B0_LATE_BAD_EXPECT_$*)'"; exit 1; }
	@echo "b0-late-bad-$*: the late run failed on '$(B0_LATE_BAD_EXPECT_$*)' as expected"

# The project's own B0 checks: proofs, spare cells and the layer XOR
b0-checks: b0-sim b0-equiv-synth b0-equiv b0-spares b0-xor
	$(MAKE) scan-shift SCAN_STAGE=eco
	$(MAKE) xcheck XCHECK_NETLIST=$(RESULTS_DIR)/eco/$(TOP).v

# Whole B0 sign-off: the metal change and its GDS, the B0 sources and
# synthesis, the sign-off command on its own configuration, then own checks
b0-signoff: eco-gds feed-built $(B0_RTL_STAMP) $(B0_TB_STAMP) b0-synth
	$(MAKE) b0-signoff-run
	$(MAKE) b0-checks

b0-signoff-run:
	signoff run signoff/dba_sched_b0.toml $(SIGNOFF_FLAGS) --out build/signoff/dba_sched-b0

# Layer XOR of A0 and B0: no layer below M1 may differ
XOR_A ?= $(RESULTS_DIR)/route/$(TOP).gds
XOR_B ?= $(RESULTS_DIR)/eco/$(TOP).gds
XOR_DIR := build/b0/xor
XOR_BAD_DIR := $(XOR_DIR)/bad
XOR_RUN = $(PYTHON_EXE) scripts/gds_xor.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --threads 4
XOR_PLANT = $(PYTHON_EXE) scripts/gds_plant.py --top $(TOP)

.PHONY: b0-xor b0-xor-bad

b0-xor:
	mkdir -p $(XOR_DIR)
	$(XOR_RUN) $(XOR_A) $(XOR_B) $(TOP) --report $(XOR_DIR)/xor.rpt

# Planted copies of A0: a moved cell, an unmapped layer and a missing top
# cell must fail
b0-xor-bad:
	mkdir -p $(XOR_BAD_DIR)
	$(XOR_PLANT) $(XOR_A) tests/cases/xor_bad.txt $(XOR_BAD_DIR)/moved.gds
	if $(XOR_RUN) $(XOR_A) $(XOR_BAD_DIR)/moved.gds $(TOP) --report $(XOR_BAD_DIR)/moved.rpt; then \
	  echo "b0-xor-bad: the moved cell passed"; exit 1; fi
	grep -q '^FAIL xor: .*layers below M1 differ: .* 7/0 ' $(XOR_BAD_DIR)/moved.rpt
	$(XOR_PLANT) $(XOR_A) tests/cases/xor_bad_layer.txt $(XOR_BAD_DIR)/layer.gds
	if $(XOR_RUN) $(XOR_A) $(XOR_BAD_DIR)/layer.gds $(TOP) --report $(XOR_BAD_DIR)/layer.rpt; then \
	  echo "b0-xor-bad: the unmapped layer passed"; exit 1; fi
	grep -q '^FAIL xor: layers not placed above or below M1: 63/0' $(XOR_BAD_DIR)/layer.rpt
	if $(XOR_RUN) $(XOR_A) $(XOR_A) missing_top --report $(XOR_BAD_DIR)/top.rpt; then \
	  echo "b0-xor-bad: a missing top cell passed"; exit 1; fi
	grep -q '^FAIL xor: top cell missing_top not found' $(XOR_BAD_DIR)/top.rpt
	@echo "b0-xor-bad: a moved cell, an unmapped layer and a missing top cell fail"

# A metal-only plant must pass with M2 reported, and so must A0 against itself
.PHONY: b0-xor-metal
b0-xor-metal:
	mkdir -p $(XOR_BAD_DIR)
	$(XOR_PLANT) $(XOR_A) tests/cases/xor_bad_metal.txt $(XOR_BAD_DIR)/metal.gds
	$(XOR_RUN) $(XOR_A) $(XOR_BAD_DIR)/metal.gds $(TOP) --report $(XOR_BAD_DIR)/metal.rpt
	grep -q '^PASS xor: .*M1 and above differ on 20/0 [^,]*(information)$$' $(XOR_BAD_DIR)/metal.rpt
	$(XOR_RUN) $(XOR_A) $(XOR_A) $(TOP) --report $(XOR_BAD_DIR)/self.rpt
	grep -q '^PASS xor: .*M1 and above identical$$' $(XOR_BAD_DIR)/self.rpt
	@echo "b0-xor-metal: an M2 wire and A0 against itself pass"

# Hand-over of the three revisions, the 1.0 GHz grade and both derivatives:
# each one's database, GDS and views, with the spare maps, the proofs and
# the layer XOR, gathered in build/handover
HANDOVER_DIR := build/handover
HANDOVER_VIEWS = .gds .lef .v .spef .sdc _slow.lib _fast.lib _shift.sdc _shift_slow.lib _shift_fast.lib
.PHONY: handover

# A0's and C0's spare maps miss the aim of 8 spare flip-flops on each clock
# (A0's placement stays as B0's and C0's gate lists need it), so their maps
# are handed over with that FAIL line in them
handover:
	$(MAKE) views VIEW_STAGE=eco_a0
	$(MAKE) views VIEW_STAGE=eco
	$(MAKE) spare-map SPARE_STAGE=eco_a0 SPARE_IN_USE=1 || true
	$(MAKE) a0-equiv-synth a0-equiv
	$(MAKE) b0-equiv-synth b0-equiv b0-xor
	$(MAKE) views VIEW_STAGE=eco_c0
	$(MAKE) spare-map SPARE_STAGE=eco_c0 SPARE_IN_USE=1 || true
	$(MAKE) c0-equiv-synth c0-equiv c0-xor
	$(MAKE) g1000-views
	$(MAKE) g1000-spare-map SPARE_STAGE=$(G1000_STAGE)
	$(MAKE) g1000-equiv-synth
	$(MAKE) g1000-equiv-place EQUIV_STAGE=$(G1000_STAGE)
	$(MAKE) compact-views
	$(MAKE) compact-spare-map SPARE_STAGE=$(COMPACT_STAGE)
	$(MAKE) compact-equiv-synth
	$(MAKE) compact-equiv-place EQUIV_STAGE=$(COMPACT_STAGE)
	$(MAKE) compact-pin-positions
	$(MAKE) f6-views
	$(MAKE) f6-spare-map SPARE_STAGE=route
	$(MAKE) f6-equiv-synth
	$(MAKE) f6-equiv-place EQUIV_STAGE=route
	$(MAKE) f6-pin-positions
	rm -rf $(HANDOVER_DIR)
	mkdir -p $(HANDOVER_DIR)/a0 $(HANDOVER_DIR)/b0
	cp $(RESULTS_DIR)/eco_a0/$(TOP).odb $(RESULTS_DIR)/eco_a0/$(TOP).def $(HANDOVER_DIR)/a0/
	cp $(addprefix $(RESULTS_DIR)/views_eco_a0/$(TOP),$(HANDOVER_VIEWS)) $(HANDOVER_DIR)/a0/
	cp build/checks/spare/spare_map_eco_a0.rpt $(HANDOVER_DIR)/a0/spare_map.rpt
	cp $(A0_DIR)/synth/eq/report.json $(HANDOVER_DIR)/a0/proof_synthesis_rtl.json
	cp $(A0_DIR)/equiv/eq/report.json $(HANDOVER_DIR)/a0/proof_layout_synthesis.json
	cp $(RESULTS_DIR)/eco/$(TOP).odb $(RESULTS_DIR)/eco/$(TOP).def $(HANDOVER_DIR)/b0/
	cp $(addprefix $(RESULTS_DIR)/views_eco/$(TOP),$(HANDOVER_VIEWS)) $(HANDOVER_DIR)/b0/
	cp $(B0_DIR)/synth/eq/report.json $(HANDOVER_DIR)/b0/proof_synthesis_rtl.json
	cp $(B0_DIR)/equiv/eq/report.json $(HANDOVER_DIR)/b0/proof_layout_synthesis.json
	cp $(B0_DIR)/xor/xor.rpt $(HANDOVER_DIR)/b0/xor_a0_b0.rpt
	mkdir -p $(HANDOVER_DIR)/c0
	cp $(RESULTS_DIR)/eco_c0/$(TOP).odb $(RESULTS_DIR)/eco_c0/$(TOP).def $(HANDOVER_DIR)/c0/
	cp $(addprefix $(RESULTS_DIR)/views_eco_c0/$(TOP),$(HANDOVER_VIEWS)) $(HANDOVER_DIR)/c0/
	cp build/checks/spare/spare_map_eco_c0.rpt $(HANDOVER_DIR)/c0/spare_map.rpt
	cp $(C0_DIR)/synth/eq/report.json $(HANDOVER_DIR)/c0/proof_synthesis_rtl.json
	cp $(C0_DIR)/equiv/eq/report.json $(HANDOVER_DIR)/c0/proof_layout_synthesis.json
	cp $(C0_XOR_DIR)/xor_a0_c0.rpt $(C0_XOR_DIR)/xor_b0_c0.rpt $(HANDOVER_DIR)/c0/
	mkdir -p $(HANDOVER_DIR)/g1000
	cp $(G1000_DIR)/$(G1000_STAGE)/$(TOP).odb $(G1000_DIR)/$(G1000_STAGE)/$(TOP).def $(HANDOVER_DIR)/g1000/
	cp $(addprefix $(G1000_DIR)/views_$(G1000_STAGE)/$(TOP),$(HANDOVER_VIEWS)) $(HANDOVER_DIR)/g1000/
	cp $(G1000_DIR)/checks/spare/spare_map_$(G1000_STAGE).rpt $(HANDOVER_DIR)/g1000/spare_map.rpt
	cp $(G1000_DIR)/synth/eq/report.json $(HANDOVER_DIR)/g1000/proof_synthesis_rtl.json
	cp $(G1000_DIR)/$(G1000_STAGE)/equiv/eq/report.json $(HANDOVER_DIR)/g1000/proof_layout_synthesis.json
	mkdir -p $(HANDOVER_DIR)/compact
	cp $(COMPACT_DIR)/$(COMPACT_STAGE)/$(TOP).odb $(COMPACT_DIR)/$(COMPACT_STAGE)/$(TOP).def $(HANDOVER_DIR)/compact/
	cp $(addprefix $(COMPACT_DIR)/views_$(COMPACT_STAGE)/$(TOP),$(HANDOVER_VIEWS)) $(HANDOVER_DIR)/compact/
	cp $(COMPACT_DIR)/checks/spare/spare_map_$(COMPACT_STAGE).rpt $(HANDOVER_DIR)/compact/spare_map.rpt
	cp $(COMPACT_DIR)/synth/eq/report.json $(HANDOVER_DIR)/compact/proof_synthesis_rtl.json
	cp $(COMPACT_DIR)/$(COMPACT_STAGE)/equiv/eq/report.json $(HANDOVER_DIR)/compact/proof_layout_synthesis.json
	cp $(COMPACT_DIR)/pins/pin_positions.tcl $(HANDOVER_DIR)/compact/
	mkdir -p $(HANDOVER_DIR)/f6
	cp $(F6_DIR)/route/$(TOP).odb $(F6_DIR)/route/$(TOP).def $(HANDOVER_DIR)/f6/
	cp $(addprefix $(F6_DIR)/views/$(TOP),$(HANDOVER_VIEWS)) $(HANDOVER_DIR)/f6/
	cp $(F6_DIR)/checks/spare/spare_map_route.rpt $(HANDOVER_DIR)/f6/spare_map.rpt
	cp $(F6_DIR)/synth/eq/report.json $(HANDOVER_DIR)/f6/proof_synthesis_rtl.json
	cp $(F6_DIR)/route/equiv/eq/report.json $(HANDOVER_DIR)/f6/proof_layout_synthesis.json
	cp $(F6_DIR)/pins/pin_positions.tcl $(HANDOVER_DIR)/f6/
	ls -l $(HANDOVER_DIR)/a0 $(HANDOVER_DIR)/b0 $(HANDOVER_DIR)/c0 $(HANDOVER_DIR)/g1000 $(HANDOVER_DIR)/compact $(HANDOVER_DIR)/f6

# Revision C0: the RTL and bench of B0 with the patches of eco/c0, in a copy.
# CTRL bit 2 (MIN_GRANT_OFF) switches B0's minimum grant off; the metal
# change is made on B0's routed database.
C0_DIR := build/c0
C0_RTL_STAMP := $(C0_DIR)/rtl.stamp
C0_TB_STAMP := $(C0_DIR)/tb.stamp
C0_RTL_SOURCES = $(addprefix $(C0_DIR)/,$(B0_RTL))
C0_SIM_SOURCES = $(sort $(wildcard models/*.sv)) $(C0_RTL_SOURCES) \
  $(C0_DIR)/tb/dba_sched_model_pkg.sv $(C0_DIR)/tb/dba_sched_tb.sv
C0_SIM_RUNS = $(B0_SIM_RUNS) minoff minoff_switch minoff_regs fit_small minoff_reset

.PHONY: c0-sources c0-sim c0-bench

c0-sources: $(C0_RTL_STAMP) $(C0_TB_STAMP)

$(C0_RTL_STAMP): $(B0_RTL_STAMP) eco/c0/rtl.patch
	rm -rf $(C0_DIR)/rtl
	mkdir -p $(C0_DIR)
	cp -r $(B0_DIR)/rtl $(C0_DIR)/
	patch -s -p1 -d $(C0_DIR) < eco/c0/rtl.patch
	touch $@

$(C0_TB_STAMP): $(B0_TB_STAMP) eco/c0/tb.patch
	rm -rf $(C0_DIR)/tb
	mkdir -p $(C0_DIR)
	cp -r $(B0_DIR)/tb $(C0_DIR)/
	patch -s -p1 -d $(C0_DIR) < eco/c0/tb.patch
	touch $@

# Every bench run on the C0 sources, in both simulators
c0-sim: $(C0_RTL_STAMP) $(C0_TB_STAMP)
	$(MAKE) sim SIM_DIR=$(C0_DIR)/sim SIM_SOURCES="$(C0_SIM_SOURCES)" SIM_RUNS="$(C0_SIM_RUNS)"

# The sign-off command's lock, design and bench checks on C0
c0-bench: $(C0_RTL_STAMP) $(C0_TB_STAMP)
	signoff run signoff/dba_sched_c0.toml --only lock,design,bench --out build/signoff/bench-c0

# The proofs must not pass on faulty inputs: C0's synthesized netlist
# against a copy of the RTL that writes MIN_GRANT_OFF behind u_gate_config,
# and C0's layout netlist with the late flag's name left out of the rename
C0_GATED_DIR := $(C0_DIR)/gated_bad
.PHONY: c0-gated-bad c0-rename-bad
c0-gated-bad: $(C0_RTL_STAMP) c0-synth
	rm -rf $(C0_GATED_DIR)
	mkdir -p $(C0_GATED_DIR)
	cp -r $(C0_DIR)/rtl $(C0_GATED_DIR)/
	sed -i -f tests/cases/c0_gated_bit.sed $(C0_GATED_DIR)/rtl/dba_regs_core.sv
	if cmp -s $(C0_DIR)/rtl/dba_regs_core.sv $(C0_GATED_DIR)/rtl/dba_regs_core.sv; then \
	  echo "c0-gated-bad: tests/cases/c0_gated_bit.sed changed nothing"; exit 1; fi
	$(MAKE) equiv-synth-bad $(C0_SYNTH_ARGS) EQUIV_BAD_DIR=$(C0_GATED_DIR)/proof \
	  EQUIV_BAD_SOURCES="$(subst $(C0_DIR)/rtl/,$(C0_GATED_DIR)/rtl/,$(C0_RTL_SOURCES))"

c0-rename-bad: c0-synth c0-eco
	$(MAKE) equiv-place-bad EQUIV_STAGE=eco_c0 EQUIV_DIR=$(C0_DIR)/rename_bad SYNTH_NETLIST=$(C0_DIR)/synth/dba_sched.v \
	  EQUIV_RENAME=tests/cases/c0_register_map_no_late.txt

# Spare cells of the C0 gate list, on B0's routed layout that it is drawn
# against. The check must fail on a list that takes B0's late flag and frees
# B0's NAND2 while its load stays.
C0_SPARE_DEF ?= $(RESULTS_DIR)/eco/$(TOP).def
C0_SPARE_CHECK = SPARES_DEF=$(C0_SPARE_DEF) $(OPENROAD) -exit -no_init scripts/check_spares.tcl
.PHONY: c0-spares c0-spares-bad
c0-spares: $(C0_SPARE_DEF)
	mkdir -p $(C0_DIR)
	SPARES_LIST=eco/c0/spares.txt $(C0_SPARE_CHECK) > $(C0_DIR)/spares.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|check_spares)" $(C0_DIR)/spares.log; exit $$status

c0-spares-bad: $(C0_SPARE_DEF)
	mkdir -p $(C0_DIR)
	if SPARES_LIST=tests/cases/c0_spares_bad.txt $(C0_SPARE_CHECK) > $(C0_DIR)/spares_bad.log 2>&1; then \
	  echo "c0-spares-bad: the bad list passed"; exit 1; fi
	grep -q "^FAIL gate min_off: cluster 032 holds no free SDFHx1 at index 11" $(C0_DIR)/spares_bad.log \
	  || { tail -n 5 $(C0_DIR)/spares_bad.log; echo "c0-spares-bad: B0's flip-flop was not refused"; exit 1; }
	grep -q "^FAIL free spare_015_00_nand2x1: _26623_/A stays on b0_short_low" $(C0_DIR)/spares_bad.log \
	  || { tail -n 5 $(C0_DIR)/spares_bad.log; echo "c0-spares-bad: the NAND2 with a load was freed"; exit 1; }
	echo "c0-spares-bad: failed on tests/cases/c0_spares_bad.txt as expected"

# Layer XOR of C0 against A0 and against B0: no layer below M1 may differ
C0_GDS = $(RESULTS_DIR)/eco_c0/$(TOP).gds
C0_XOR_DIR := $(C0_DIR)/xor
.PHONY: c0-xor c0-xor-a0 c0-xor-b0
c0-xor: c0-xor-a0 c0-xor-b0

c0-xor-a0: $(C0_GDS)
	mkdir -p $(C0_XOR_DIR)
	$(XOR_RUN) $(XOR_A) $(C0_GDS) $(TOP) --report $(C0_XOR_DIR)/xor_a0_c0.rpt > $(C0_XOR_DIR)/xor_a0_c0.log 2>&1 \
	  || { tail -n 5 $(C0_XOR_DIR)/xor_a0_c0.log; exit 1; }
	tail -n 1 $(C0_XOR_DIR)/xor_a0_c0.log

c0-xor-b0: $(C0_GDS)
	mkdir -p $(C0_XOR_DIR)
	$(XOR_RUN) $(XOR_B) $(C0_GDS) $(TOP) --report $(C0_XOR_DIR)/xor_b0_c0.rpt > $(C0_XOR_DIR)/xor_b0_c0.log 2>&1 \
	  || { tail -n 5 $(C0_XOR_DIR)/xor_b0_c0.log; exit 1; }
	tail -n 1 $(C0_XOR_DIR)/xor_b0_c0.log

# Slack of the capacity loop's changed pin before (B0) and after (C0), and
# of each new path of C0: the two flip-flops' inputs, the read-back and the
# copy's input of the loop. Every slack must be positive.
C0_PATH_PINS = _26623_/A spare_023_11_sdfhx1/D spare_015_11_sdfhx1/D _25435_/B2 spare_015_04_oai21x1/A2
C0_PATH_JUDGE = awk 'FNR == 1 { next } NF != 4 { print "unread: " $$0; bad = 1; next } \
  $$3 < 0 || $$4 < 0 { print "negative: " $$0; bad = 1 } END { exit bad }'
.PHONY: c0-paths c0-paths-bad
c0-paths: $(RESULTS_DIR)/eco/$(TOP).odb $(RESULTS_DIR)/eco_c0/$(TOP).odb
	$(MAKE) eco-paths ECO_PATH_STAGE=eco ECO_PATH_PINS=_26623_/A
	$(MAKE) eco-paths ECO_PATH_STAGE=eco_c0 ECO_PATH_PINS="$(C0_PATH_PINS)"
	@$(C0_PATH_JUDGE) $(RESULTS_DIR)/eco/eco_paths.rpt $(RESULTS_DIR)/eco_c0/eco_paths.rpt \
	  || { echo "c0-paths: a slack is negative or unread"; exit 1; }
	@echo "c0-paths: every slack is positive"

# The judgement must fail on a report with a negative hold slack
c0-paths-bad:
	@if $(C0_PATH_JUDGE) tests/cases/c0_paths_negative.rpt; then \
	  echo "c0-paths-bad: a negative slack passed"; exit 1; fi
	@echo "c0-paths-bad: failed on tests/cases/c0_paths_negative.rpt as expected"

# The project's own C0 checks on the routed netlist
.PHONY: c0-checks c0-signoff c0-signoff-run
c0-checks: c0-sim c0-equiv-synth c0-equiv c0-spares c0-xor c0-paths
	$(MAKE) scan-shift SCAN_STAGE=eco_c0
	$(MAKE) xcheck XCHECK_NETLIST=$(RESULTS_DIR)/eco_c0/$(TOP).v
	$(MAKE) spare-map SPARE_STAGE=eco_c0 SPARE_IN_USE=1
	$(MAKE) check-slvt SLVT_DEF=$(RESULTS_DIR)/eco_c0/$(TOP).def
	$(MAKE) check-keepout KEEPOUT_DEF=$(RESULTS_DIR)/eco_c0/$(TOP).def
	$(MAKE) clock-report CLOCK_STAGE=eco_c0

# Whole C0 sign-off: the metal change and its GDS, the C0 sources and
# synthesis, the sign-off command on its own configuration, then own checks
c0-signoff: c0-eco-gds feed-built $(C0_RTL_STAMP) $(C0_TB_STAMP) c0-synth
	$(MAKE) c0-signoff-run
	$(MAKE) c0-checks

c0-signoff-run:
	signoff run signoff/dba_sched_c0.toml $(SIGNOFF_FLAGS) --out build/signoff/dba_sched-c0

# C0's directed checks must fail on faulty copies of the C0 RTL: the splitter
# reading the register bit instead of its copy, the copy loaded one edge
# after CAPACITY and START, the bit written without its strobe, and the
# minimum grant always off
C0_BENCH_BAD_CASES := copy_live copy_late strobe always_off
C0_BENCH_BAD_RUN_copy_live := minoff_switch
C0_BENCH_BAD_EXPECT_copy_live := MIN_GRANT_OFF clear at the cutoff and set during the map, expected the entry put back
C0_BENCH_BAD_RUN_copy_late := minoff_switch
C0_BENCH_BAD_EXPECT_copy_late := writes that meet a map: MIN_GRANT_OFF reaches it from step
C0_BENCH_BAD_RUN_strobe := minoff_regs
C0_BENCH_BAD_EXPECT_strobe := CTRL.MIN_GRANT_OFF after a write of 0 with apb_pstrb.0. clear
C0_BENCH_BAD_RUN_always_off := fit_small
C0_BENCH_BAD_EXPECT_always_off := MIN_GRANT_OFF clear at the cutoff, expected the entry put back
.PHONY: c0-bench-bad $(addprefix c0-bench-bad-,$(C0_BENCH_BAD_CASES))

c0-bench-bad: $(addprefix c0-bench-bad-,$(C0_BENCH_BAD_CASES))

$(addprefix c0-bench-bad-,$(C0_BENCH_BAD_CASES)): c0-bench-bad-%: $(C0_RTL_STAMP) $(C0_TB_STAMP)
	@rm -rf $(C0_DIR)/bench_bad/$*
	@mkdir -p $(C0_DIR)/bench_bad/$*
	@cp -r $(C0_DIR)/rtl $(C0_DIR)/bench_bad/$*/
	@for f in $(C0_DIR)/bench_bad/$*/rtl/*.sv; do sed -i -f tests/cases/c0_$*.sed $$f; done
	@if diff -r -q $(C0_DIR)/rtl $(C0_DIR)/bench_bad/$*/rtl > /dev/null; then \
	  echo "c0-bench-bad-$*: tests/cases/c0_$*.sed changed nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory sim-verilator-$(C0_BENCH_BAD_RUN_$*) SIM_DIR=$(C0_DIR)/bench_bad/$*/sim \
	    SIM_RUNS=$(C0_BENCH_BAD_RUN_$*) SIM_SOURCES="$(subst $(C0_DIR)/rtl/,$(C0_DIR)/bench_bad/$*/rtl/,$(C0_SIM_SOURCES))"; then \
	  echo "c0-bench-bad-$*: the $(C0_BENCH_BAD_RUN_$*) run passed on the faulty RTL"; exit 1; fi
	@grep -q "^BENCH FAIL.*$(C0_BENCH_BAD_EXPECT_$*)" $(C0_DIR)/bench_bad/$*/sim/verilator/$(C0_BENCH_BAD_RUN_$*).log \
	  || { grep "^BENCH" $(C0_DIR)/bench_bad/$*/sim/verilator/$(C0_BENCH_BAD_RUN_$*).log; \
	       echo "c0-bench-bad-$*: the run failed, but not on '$(C0_BENCH_BAD_EXPECT_$*)'"; exit 1; }
	@echo "c0-bench-bad-$*: the $(C0_BENCH_BAD_RUN_$*) run failed on '$(C0_BENCH_BAD_EXPECT_$*)' as expected"

# Synthesis of the C0 RTL and its proof against that RTL
C0_SYNTH_ARGS = SYNTH_DIR=$(C0_DIR)/synth SYNTH_SOURCES="$(C0_RTL_SOURCES)"
.PHONY: c0-synth c0-equiv-synth
c0-synth: $(C0_RTL_STAMP)
	$(MAKE) synth $(C0_SYNTH_ARGS)

c0-equiv-synth: c0-synth
	$(MAKE) equiv-synth $(C0_SYNTH_ARGS)

# The C0 layout netlist against the C0 synthesized netlist, with every spare
# flip-flop in use named as its register
C0_REGISTER_MAP ?= eco/c0/register_map.txt
.PHONY: c0-equiv
c0-equiv: c0-synth c0-eco
	$(MAKE) equiv-place EQUIV_STAGE=eco_c0 EQUIV_DIR=$(C0_DIR)/equiv SYNTH_NETLIST=$(C0_DIR)/synth/dba_sched.v \
	  EQUIV_RENAME=$(C0_REGISTER_MAP)

# The 1.0 GHz grade: revision B0's function, synthesized and laid out afresh
# at a 1,000 ps core clock in A0's outline and with A0's pins. Its settings
# are in flow/config_g1000.mk and its constraints in
# constraints/dba_sched_g1000.sdc. Each g1000-TARGET runs TARGET of this
# Makefile on the grade's sources and build folder, build/g1000.
G1000_DIR := build/g1000
# The grade's layout as handed over: hold repaired by ECO on the routed stage
G1000_STAGE := eco_hold
G1000 = FLOW_VARIANT=g1000 SYNTH_DIR=$(G1000_DIR)/synth SYNTH_SOURCES="$(addprefix $(B0_DIR)/,$(B0_RTL))" \
  SYNTH_SDC=constraints/dba_sched_g1000.sdc CHECKS_DIR=$(G1000_DIR)/checks \
  FEED_POINTS=signoff/dba_sched_g1000.feed.toml SIGNOFF_CONFIG=signoff/dba_sched_g1000.toml \
  DOC_IMAGE=doc/layout_g1000.png VIEW_STAGE=$(G1000_STAGE) DOC_STAGE=$(G1000_STAGE)
G1000_TARGETS = synth equiv-synth floorplan place place-gds cts route gds early equiv-place check-floorplan \
  feed-built feed-points scan-shift xcheck spare-map check-slvt check-keepout clock-report views check-lef \
  layout-image grid-image doc-image congestion-map hold-eco hold-eco-gds
.PHONY: $(addprefix g1000-,$(G1000_TARGETS)) g1000-signoff g1000-signoff-run g1000-own-checks g1000-release

$(addprefix g1000-,$(G1000_TARGETS)): g1000-%: $(B0_RTL_STAMP)
	$(MAKE) $* $(G1000)

# Pins of A0's floorplan, which the grade places as they are. The committed
# list is written from A0's floorplan (make pin-list), and sign-off of the
# grade compares it with one written on every build.
PIN_LIST := flow/dba_sched_pins.tcl
PIN_LIST_BUILT := $(RESULTS_DIR)/pins/dba_sched_pins.tcl
.PHONY: pin-list pin-list-built
pin-list-built: $(PIN_LIST_BUILT)
$(PIN_LIST_BUILT): scripts/pin_list.py $(RESULTS_DIR)/floorplan/$(TOP).def
	mkdir -p $(dir $@)
	python3 scripts/pin_list.py $(RESULTS_DIR)/floorplan/$(TOP).def $@
pin-list: $(PIN_LIST_BUILT)
	cp $(PIN_LIST_BUILT) $(PIN_LIST)

# The grade's pins, as placed, must be those of the list: names, layers,
# centres and sizes. The check must fail on a copy with the clock pin moved.
PINS_DEF ?= $(G1000_DIR)/place/$(TOP).def
PINS_CHECK_DIR := $(G1000_DIR)/pins
.PHONY: g1000-check-pins g1000-check-pins-bad
g1000-check-pins:
	mkdir -p $(PINS_CHECK_DIR)
	python3 scripts/pin_list.py $(PINS_DEF) $(PINS_CHECK_DIR)/placed.tcl
	tail -n +3 $(PIN_LIST) > $(PINS_CHECK_DIR)/listed.txt
	tail -n +3 $(PINS_CHECK_DIR)/placed.tcl > $(PINS_CHECK_DIR)/placed.txt
	if diff $(PINS_CHECK_DIR)/listed.txt $(PINS_CHECK_DIR)/placed.txt > $(PINS_CHECK_DIR)/pins.diff; then \
	  echo "PASS pins: $(PINS_DEF) has the die and the $$(grep -c '^place_pin' $(PIN_LIST)) signal pins of $(PIN_LIST)"; \
	else head -n 6 $(PINS_CHECK_DIR)/pins.diff; echo "FAIL pins: $(PINS_DEF) differs from $(PIN_LIST)"; exit 1; fi

g1000-check-pins-bad:
	mkdir -p $(PINS_CHECK_DIR)
	sed -f tests/cases/pins_moved.sed $(PINS_DEF) > $(PINS_CHECK_DIR)/moved.def
	if cmp -s $(PINS_DEF) $(PINS_CHECK_DIR)/moved.def; then \
	  echo "g1000-check-pins-bad: tests/cases/pins_moved.sed changed nothing"; exit 1; fi
	if $(MAKE) --no-print-directory g1000-check-pins PINS_DEF=$(PINS_CHECK_DIR)/moved.def > $(PINS_CHECK_DIR)/moved.log 2>&1; then \
	  echo "g1000-check-pins-bad: the moved clock pin passed"; exit 1; fi
	grep -q "^FAIL pins:" $(PINS_CHECK_DIR)/moved.log && grep -q "pin_name {clk}" $(PINS_CHECK_DIR)/moved.log \
	  || { tail -n 8 $(PINS_CHECK_DIR)/moved.log; echo "g1000-check-pins-bad: the run failed, but not on the clock pin"; exit 1; }
	echo "g1000-check-pins-bad: failed on the moved clock pin as expected"

# The grade's constraints, written from A0's by scripts/grade_sdc.py. The
# committed file is written with make grade-sdc, and sign-off of the grade
# compares it with one written on every build.
GRADE_SDC_BUILT := $(G1000_DIR)/sdc/dba_sched_g1000.sdc
.PHONY: grade-sdc grade-sdc-built
grade-sdc-built: $(GRADE_SDC_BUILT)
$(GRADE_SDC_BUILT): scripts/grade_sdc.py constraints/dba_sched.sdc
	mkdir -p $(dir $@)
	python3 scripts/grade_sdc.py constraints/dba_sched.sdc $@
grade-sdc: $(GRADE_SDC_BUILT)
	cp $(GRADE_SDC_BUILT) constraints/dba_sched_g1000.sdc

# Whole sign-off of the grade alone: its stages to GDS and B0's sources,
# whose bench its design names, the sign-off command, then own checks
g1000-signoff: pin-list-built grade-sdc-built
	$(MAKE) g1000-hold-eco-gds g1000-feed-built b0-sources
	$(MAKE) g1000-signoff-run
	$(MAKE) g1000-own-checks

g1000-signoff-run:
	signoff run signoff/dba_sched_g1000.toml $(SIGNOFF_FLAGS) --out build/signoff/dba_sched-g1000

g1000-own-checks:
	$(MAKE) g1000-scan-shift SCAN_STAGE=$(G1000_STAGE)
	$(MAKE) g1000-xcheck XCHECK_NETLIST=$(G1000_DIR)/$(G1000_STAGE)/$(TOP).v
	$(MAKE) g1000-spare-map SPARE_STAGE=$(G1000_STAGE)
	$(MAKE) g1000-check-slvt SLVT_DEF=$(G1000_DIR)/$(G1000_STAGE)/$(TOP).def
	$(MAKE) g1000-check-keepout KEEPOUT_DEF=$(G1000_DIR)/$(G1000_STAGE)/$(TOP).def
	$(MAKE) g1000-clock-report CLOCK_STAGE=$(G1000_STAGE)
	$(MAKE) hold-aims HOLD_AIMS_LEVEL=dba_sched-g1000
	$(MAKE) metal-gaps GAPS_GDS=$(G1000_DIR)/$(G1000_STAGE)/$(TOP).gds

# The compact derivative: revision B0's function at 850 MHz, synthesized and
# laid out afresh in a smaller outline (1.6:1 at 70% starting utilization).
# Its settings are in flow/config_compact.mk; it keeps A0's constraints.
# Each compact-TARGET runs TARGET of this Makefile on the derivative's
# sources and build folder, build/compact.
COMPACT_DIR := build/compact
# The derivative's layout as handed over: hold repaired by ECO on the routed stage
COMPACT_STAGE := eco_hold
COMPACT = FLOW_VARIANT=compact SYNTH_DIR=$(COMPACT_DIR)/synth SYNTH_SOURCES="$(addprefix $(B0_DIR)/,$(B0_RTL))" \
  CHECKS_DIR=$(COMPACT_DIR)/checks FEED_POINTS=signoff/dba_sched_compact.feed.toml \
  SIGNOFF_CONFIG=signoff/dba_sched_compact.toml DOC_IMAGE=doc/layout_compact.png \
  VIEW_STAGE=$(COMPACT_STAGE) DOC_STAGE=$(COMPACT_STAGE)
COMPACT_TARGETS = synth equiv-synth floorplan place place-gds cts route gds early equiv-place check-floorplan \
  feed-built feed-points scan-shift xcheck spare-map check-slvt check-keepout clock-report views check-lef \
  layout-image grid-image doc-image congestion-map hold-eco hold-eco-gds
.PHONY: $(addprefix compact-,$(COMPACT_TARGETS)) compact-signoff compact-signoff-run compact-own-checks

$(addprefix compact-,$(COMPACT_TARGETS)): compact-%: $(B0_RTL_STAMP)
	$(MAKE) $* $(COMPACT)

# The derivative's pins must keep A0's edges and A0's order along each edge,
# at least PIN_MIN_PITCH apart on the tracks, out of the keep-out and clear
# of the south macros. The check must fail on a copy with the clock pin
# moved out of its place in the order.
COMPACT_PINS_DEF ?= $(COMPACT_DIR)/place/$(TOP).def
COMPACT_PINS_DIR := $(COMPACT_DIR)/pins
COMPACT_PIN_CHECK = python3 scripts/check_pins.py --min-pitch 0.096 --keepout 20 \
  $(foreach macro,$(MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef)
.PHONY: compact-check-pins compact-check-pins-bad
compact-check-pins:
	$(COMPACT_PIN_CHECK) $(COMPACT_PINS_DEF) $(PIN_LIST)

compact-check-pins-bad:
	mkdir -p $(COMPACT_PINS_DIR)
	sed -f tests/cases/compact_pins_reordered.sed $(COMPACT_PINS_DEF) > $(COMPACT_PINS_DIR)/reordered.def
	if cmp -s $(COMPACT_PINS_DEF) $(COMPACT_PINS_DIR)/reordered.def; then \
	  echo "compact-check-pins-bad: tests/cases/compact_pins_reordered.sed changed nothing"; exit 1; fi
	if $(COMPACT_PIN_CHECK) $(COMPACT_PINS_DIR)/reordered.def $(PIN_LIST) > $(COMPACT_PINS_DIR)/reordered.log 2>&1; then \
	  echo "compact-check-pins-bad: the reordered clock pin passed"; exit 1; fi
	grep -q "^FAIL pins: W edge: order differs" $(COMPACT_PINS_DIR)/reordered.log \
	  || { cat $(COMPACT_PINS_DIR)/reordered.log; echo "compact-check-pins-bad: the check failed, but not on the west edge's order"; exit 1; }
	echo "compact-check-pins-bad: failed on the reordered clock pin as expected"

# Hold slack of a level's sign-off run against the plan's hold aims: the
# 6 ps repair margin at SS and FF on every level and, with
# HOLD_AIMS_ARGS=$(HOLD_AIMS_A0), A0's hold slack at both corners too, from
# A0's sign-off report (HOLD_AIMS_A0_REPORT, by default this build's)
HOLD_AIM_PS := 6
HOLD_AIMS = python3 scripts/hold_aims.py --min $(HOLD_AIM_PS)
HOLD_AIMS_LEVEL ?= $(TOP)
HOLD_AIMS_A0_REPORT ?= build/signoff/$(TOP)/report.json
HOLD_AIMS_A0 = --at-least $(HOLD_AIMS_A0_REPORT)
.PHONY: hold-aims hold-aims-bad
hold-aims:
	$(HOLD_AIMS) build/signoff/$(HOLD_AIMS_LEVEL)/report.json --level $(HOLD_AIMS_LEVEL) $(HOLD_AIMS_ARGS)

# The check must fail on a report with FF under the margin, on one whose SS
# lies under A0's, on one without FF, on another level's and on none
HOLD_AIMS_BAD_DIR = $(CHECKS_DIR)/hold_aims
define hold_aims_fails
	if $(HOLD_AIMS) $(2) > $(HOLD_AIMS_BAD_DIR)/$(1).log 2>&1; then \
	  cat $(HOLD_AIMS_BAD_DIR)/$(1).log; echo "hold-aims-bad: $(1) passed"; exit 1; fi
	grep "^FAIL" $(HOLD_AIMS_BAD_DIR)/$(1).log
	grep -q "^FAIL hold-aims: $(3)" $(HOLD_AIMS_BAD_DIR)/$(1).log \
	  || { echo "hold-aims-bad: $(1) failed, but not on '$(3)'"; exit 1; }
endef
hold-aims-bad:
	mkdir -p $(HOLD_AIMS_BAD_DIR)
	$(call hold_aims_fails,low_ff,tests/cases/hold_aims_low.json --level dba_sched-low,dba_sched-low: FF +4.1 ps under the 6 ps margin)
	$(call hold_aims_fails,under_a0,tests/cases/hold_aims_low.json --level dba_sched-low --at-least tests/cases/hold_aims_a0.json,.*SS +18.2 ps under dba_sched's +22.7 ps)
	$(call hold_aims_fails,no_ff,tests/cases/hold_aims_no_ff.json --level dba_sched-low,.* gives no hold slack at FF)
	$(call hold_aims_fails,other_level,tests/cases/hold_aims_a0.json --level dba_sched-low,.* is the report of 'dba_sched')
	rm -f $(HOLD_AIMS_BAD_DIR)/missing.json
	$(call hold_aims_fails,missing,$(HOLD_AIMS_BAD_DIR)/missing.json --level dba_sched-low,cannot read)
	echo "hold_aims failed on every bad report as expected"

# M8 and M9 gaps of a level's GDS at short edges, against the kit's bars
# by edge length (40, 43 and 46 nm), over the whole layout: the sign-off
# deck counts only the 40 nm rule along runs of 80 nm or longer, in sampled
# windows (scripts/metal_gaps.py)
GAPS_GDS ?= $(RESULTS_DIR)/eco_a0/$(TOP).gds
METAL_GAPS = python3 scripts/metal_gaps.py
.PHONY: metal-gaps metal-gaps-bad
metal-gaps:
	$(METAL_GAPS) $(GAPS_GDS) --top $(TOP) --report $(basename $(GAPS_GDS))_metal_gaps.rpt

# The check must fail on a via pad 8 nm from a strap's end, on long sides
# 30 nm apart along a 50 nm run, on line ends 44 nm apart and on a layout
# without M9, and pass gaps at the bars
METAL_GAPS_BAD_DIR = $(CHECKS_DIR)/metal_gaps
METAL_GAPS_WANT_pad = ^M8.S.2 gap 8 nm < 43 nm, edges 264 and 40 nm, at (0.188, 0.112)
METAL_GAPS_WANT_run = ^M9.S.1 gap 30 nm < 40 nm, edges 200 and 200 nm, at (0.200, 0.150)
METAL_GAPS_WANT_tips = ^M8.S.3 gap 44 nm < 46 nm, edges 40 and 40 nm, at (0.500, 0.000)
METAL_GAPS_WANT_no_m9 = ^FAIL metal-gaps: M9 (90/0) holds no shape
define metal_gaps_fails
	$(METAL_GAPS) --case tests/cases/metal_gaps_$(1).txt --write $(METAL_GAPS_BAD_DIR)/$(1).gds
	if $(METAL_GAPS) $(METAL_GAPS_BAD_DIR)/$(1).gds > $(METAL_GAPS_BAD_DIR)/$(1).log 2>&1; then \
	  cat $(METAL_GAPS_BAD_DIR)/$(1).log; echo "metal-gaps-bad: $(1) passed"; exit 1; fi
	cat $(METAL_GAPS_BAD_DIR)/$(1).log
	grep -q "$(METAL_GAPS_WANT_$(1))" $(METAL_GAPS_BAD_DIR)/$(1).log \
	  || { echo "metal-gaps-bad: $(1) failed, but not on '$(METAL_GAPS_WANT_$(1))'"; exit 1; }
endef
metal-gaps-bad:
	mkdir -p $(METAL_GAPS_BAD_DIR)
	$(call metal_gaps_fails,pad)
	$(call metal_gaps_fails,run)
	$(call metal_gaps_fails,tips)
	$(call metal_gaps_fails,no_m9)
	$(METAL_GAPS) --case tests/cases/metal_gaps_bars.txt --write $(METAL_GAPS_BAD_DIR)/bars.gds
	$(METAL_GAPS) $(METAL_GAPS_BAD_DIR)/bars.gds
	echo "metal-gaps-bad: every bad case failed on its gap, and the gaps at the bars passed"

# Hold cells of a layout, with the shares on shift, data and macro paths.
# The derivative aims at half of A0's 4,305 hold cells at most.
HOLD_DEF ?= $(COMPACT_DIR)/$(COMPACT_STAGE)/$(TOP).def
HOLD_MAX ?= 2152
HOLD_CHECK = python3 scripts/hold_cells.py $(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))
.PHONY: hold-cells compact-hold-cells compact-hold-cells-bad
hold-cells:
	mkdir -p $(dir $(HOLD_DEF))
	$(HOLD_CHECK) $(HOLD_DEF) --max $(HOLD_MAX) --report $(basename $(HOLD_DEF))_hold_cells.rpt

compact-hold-cells:
	$(MAKE) hold-cells HOLD_DEF=$(COMPACT_DIR)/$(COMPACT_STAGE)/$(TOP).def

# A0's routed layout, with its 4,305 hold cells, must fail the derivative's count
compact-hold-cells-bad: $(RESULTS_DIR)/route/$(TOP).def
	mkdir -p $(COMPACT_DIR)/check
	if $(HOLD_CHECK) $< --max $(HOLD_MAX) > $(COMPACT_DIR)/check/hold_cells_bad.log 2>&1; then \
	  echo "compact-hold-cells-bad: A0's layout passed"; exit 1; fi
	grep -q "^FAIL hold-cells: [0-9]* hold cells, more than $(HOLD_MAX)$$" $(COMPACT_DIR)/check/hold_cells_bad.log \
	  || { tail -n 4 $(COMPACT_DIR)/check/hold_cells_bad.log; echo "compact-hold-cells-bad: the check failed, but not on the count"; exit 1; }
	echo "compact-hold-cells-bad: A0's layout failed the derivative's count as expected"

# The derivative's floorplan check must fail on A0's placed layout, which
# starts at 54%, under the derivative's 70%
.PHONY: compact-check-floorplan-bad
compact-check-floorplan-bad: $(RESULTS_DIR)/place/$(TOP).def
	mkdir -p $(COMPACT_DIR)/check
	if $(MAKE) --no-print-directory compact-check-floorplan CHECK_DEF=$< > $(COMPACT_DIR)/check/floorplan_bad.log 2>&1; then \
	  echo "compact-check-floorplan-bad: A0's placed layout passed"; exit 1; fi
	grep "^FAIL" $(COMPACT_DIR)/check/floorplan_bad.log
	grep -q "^FAIL utilization: .*(from 70 % up to 80 %)" $(COMPACT_DIR)/check/floorplan_bad.log \
	  || { echo "compact-check-floorplan-bad: the check failed, but not on utilization"; exit 1; }
	echo "compact-check-floorplan-bad: A0's placed layout failed the derivative's utilization as expected"

# Whole sign-off of the derivative alone: its stages to GDS, the sign-off
# command, then own checks. Its configuration shares the 850 MHz settings,
# which compare A0's committed feed points too, so A0's are built as well.
compact-signoff:
	$(MAKE) compact-hold-eco-gds compact-feed-built feed-built b0-sources
	$(MAKE) compact-signoff-run
	$(MAKE) compact-own-checks

compact-signoff-run:
	signoff run signoff/dba_sched_compact.toml $(SIGNOFF_FLAGS) --out build/signoff/dba_sched-compact

compact-own-checks:
	$(MAKE) compact-check-pins COMPACT_PINS_DEF=$(COMPACT_DIR)/$(COMPACT_STAGE)/$(TOP).def
	$(MAKE) compact-check-floorplan
	$(MAKE) compact-equiv-synth
	$(MAKE) compact-equiv-place EQUIV_STAGE=$(COMPACT_STAGE)
	$(MAKE) compact-scan-shift SCAN_STAGE=$(COMPACT_STAGE)
	$(MAKE) compact-xcheck XCHECK_NETLIST=$(COMPACT_DIR)/$(COMPACT_STAGE)/$(TOP).v
	$(MAKE) compact-spare-map SPARE_STAGE=$(COMPACT_STAGE)
	$(MAKE) compact-check-slvt SLVT_DEF=$(COMPACT_DIR)/$(COMPACT_STAGE)/$(TOP).def
	$(MAKE) compact-check-keepout KEEPOUT_DEF=$(COMPACT_DIR)/$(COMPACT_STAGE)/$(TOP).def
	$(MAKE) compact-clock-report CLOCK_STAGE=$(COMPACT_STAGE)
	$(MAKE) compact-hold-cells
	$(MAKE) hold-aims HOLD_AIMS_LEVEL=dba_sched-compact HOLD_AIMS_ARGS="$(HOLD_AIMS_A0)"
	$(MAKE) metal-gaps GAPS_GDS=$(COMPACT_DIR)/$(COMPACT_STAGE)/$(TOP).gds

# The derivative's pin positions, as place_pin commands, for the integration
# notes and the hand-over
.PHONY: compact-pin-positions
compact-pin-positions: $(COMPACT_DIR)/$(COMPACT_STAGE)/$(TOP).def
	mkdir -p $(COMPACT_PINS_DIR)
	python3 scripts/pin_list.py $< $(COMPACT_PINS_DIR)/pin_positions.tcl "the compact derivative's routed layout"

# IR drop with the bump checkerboard moved over the die in 25 um steps
# across one period, each rail judged on its own by the sign-off command's
# IR check (an analysis; the level's sign-off keeps the phase of its feed
# points). PHASE_DIR keeps the feed files, configurations, runs and summary.
PHASE_DIR ?= build/phases/dba_sched
PHASE_JOBS ?= 4
.PHONY: ir-phases ir-phases-summary ir-phases-bad g1000-ir-phases compact-ir-phases
ir-phases: $(RESULTS_DIR)/floorplan/$(TOP).def
	python3 scripts/ir_phases.py $(SIGNOFF_CONFIG) $< $(PHASE_DIR) --jobs $(PHASE_JOBS)

ir-phases-summary: $(RESULTS_DIR)/floorplan/$(TOP).def
	python3 scripts/ir_phases.py $(SIGNOFF_CONFIG) $< $(PHASE_DIR) --summary-only

g1000-ir-phases:
	$(MAKE) ir-phases $(G1000) PHASE_DIR=build/phases/dba_sched-g1000

compact-ir-phases:
	$(MAKE) ir-phases $(COMPACT) PHASE_DIR=build/phases/dba_sched-compact

# The summary must fail on A0's study with one report that lacks the VSS drop
ir-phases-bad:
	rm -rf $(PHASE_DIR)_bad
	mkdir -p $(PHASE_DIR)_bad
	for run in $(PHASE_DIR)/x*-y*; do \
	  mkdir -p $(PHASE_DIR)_bad/$$(basename $$run)/run; \
	  cp $$run/run/report.json $(PHASE_DIR)_bad/$$(basename $$run)/run/ || exit 1; done
	sed -i -f tests/cases/ir_report_no_vss.sed $(PHASE_DIR)_bad/x25-y00/run/report.json
	if python3 scripts/ir_phases.py $(SIGNOFF_CONFIG) $(RESULTS_DIR)/floorplan/$(TOP).def $(PHASE_DIR)_bad \
	    --summary-only > $(PHASE_DIR)_bad/summary.log 2>&1; then \
	  echo "ir-phases-bad: a report without the VSS drop passed"; exit 1; fi
	grep -q "^FAIL: x25-y00: ir check has no item drop/VSS" $(PHASE_DIR)_bad/summary.log \
	  || { tail -n 3 $(PHASE_DIR)_bad/summary.log; echo "ir-phases-bad: the summary failed, but not on the missing drop"; exit 1; }
	echo "ir-phases-bad: failed on the report without the VSS drop as expected"

# Scan links by clock leaf and hold cells, for the hold-cell study. The count
# must fail on a layout that holds no scan link.
SCAN_LINKS_DEF ?= $(RESULTS_DIR)/route/$(TOP).def
.PHONY: scan-links scan-links-bad
scan-links:
	python3 scripts/scan_links.py $(SCAN_LINKS_DEF) $(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))

scan-links-bad:
	mkdir -p $(RESULTS_DIR)/check
	if $(MAKE) --no-print-directory scan-links SCAN_LINKS_DEF=tests/cases/clock_bad.def > $(RESULTS_DIR)/check/scan_links_bad.log 2>&1; then \
	  echo "scan-links-bad: a layout without scan links passed"; exit 1; fi
	grep -q "^FAIL scan-links: no scan link found" $(RESULTS_DIR)/check/scan_links_bad.log
	echo "scan-links-bad: failed on tests/cases/clock_bad.def as expected"

# Map of a sign-off run's static IR drop, VDD left and VSS right
IR_RUN_DIR ?= build/signoff/dba_sched
IR_MAP ?= $(IR_RUN_DIR)/ir_map.png
.PHONY: ir-map
ir-map:
	python3 scripts/ir_map.py $(IR_RUN_DIR) $(IR_MAP)

# The six-level derivative: revision B0's function with heap levels 0 to 5 in
# flip-flops and level 6 in two 32x46 macros, at 850 MHz in a smaller
# outline (1.6:1 at 70% starting utilization, die at most 19,000 um2). Its
# RTL is B0's with the patch of eco/f6, which sets the top's default
# FLOP_LEVELS to 6; its settings are in flow/config_f6.mk, and it keeps A0's
# constraints. Each f6-TARGET runs TARGET of this Makefile on the
# derivative's sources and build folder, build/f6.
F6_DIR := build/f6
F6_RTL_STAMP := $(F6_DIR)/rtl.stamp
F6_SIM_SOURCES = $(sort $(wildcard models/*.sv)) $(addprefix $(F6_DIR)/,$(B0_RTL)) \
  $(B0_DIR)/tb/dba_sched_model_pkg.sv $(B0_DIR)/tb/dba_sched_tb.sv
F6 = FLOW_VARIANT=f6 FLOP_LEVELS=6 SYNTH_DIR=$(F6_DIR)/synth SYNTH_SOURCES="$(addprefix $(F6_DIR)/,$(B0_RTL))" \
  CHECKS_DIR=$(F6_DIR)/checks FEED_POINTS=signoff/dba_sched_f6.feed.toml \
  SIGNOFF_CONFIG=signoff/dba_sched_f6.toml DOC_IMAGE=doc/layout_f6.png
F6_TARGETS = synth equiv-synth floorplan place place-gds cts route gds early equiv-place check-floorplan \
  feed-built feed-points scan-shift xcheck spare-map check-slvt check-keepout clock-report views check-lef \
  layout-image grid-image doc-image congestion-map
.PHONY: f6-sources f6-sim f6-bench $(addprefix f6-,$(F6_TARGETS))

f6-sources: $(F6_RTL_STAMP) $(B0_TB_STAMP)

$(F6_RTL_STAMP): $(B0_RTL_STAMP) eco/f6/rtl.patch
	rm -rf $(F6_DIR)/rtl
	mkdir -p $(F6_DIR)
	cp -r $(B0_DIR)/rtl $(F6_DIR)/
	patch -s -p1 -d $(F6_DIR) < eco/f6/rtl.patch
	touch $@

$(addprefix f6-,$(F6_TARGETS)): f6-%: $(F6_RTL_STAMP)
	$(MAKE) $* $(F6)

# Every bench run on the derivative's sources, in both simulators, with B0's bench
f6-sim: $(F6_RTL_STAMP) $(B0_TB_STAMP)
	$(MAKE) sim SIM_DIR=$(F6_DIR)/sim SIM_SOURCES="$(F6_SIM_SOURCES)" SIM_RUNS="$(B0_SIM_RUNS)"

# The sign-off command's lock, design and bench checks on the derivative
f6-bench: $(F6_RTL_STAMP) $(B0_TB_STAMP)
	signoff run signoff/dba_sched_f6.toml --only lock,design,bench --out build/signoff/bench-f6

# The derivative's pins must keep A0's edges and A0's order along each edge,
# at least PIN_MIN_PITCH apart on the tracks, out of the keep-out and clear
# of the macros on the south and north edges. The check must fail on a copy
# with a north pin moved in front of heap level 6's macros.
F6_PINS_DEF ?= $(F6_DIR)/place/$(TOP).def
F6_PINS_DIR := $(F6_DIR)/pins
F6_PIN_CHECK = $(COMPACT_PIN_CHECK) --north-macros
.PHONY: f6-check-pins f6-check-pins-bad f6-pin-positions
f6-check-pins:
	$(F6_PIN_CHECK) $(F6_PINS_DEF) $(PIN_LIST)

f6-check-pins-bad:
	mkdir -p $(F6_PINS_DIR)
	sed -f tests/cases/f6_pins_north_macro.sed $(F6_PINS_DEF) > $(F6_PINS_DIR)/north_macro.def
	if cmp -s $(F6_PINS_DEF) $(F6_PINS_DIR)/north_macro.def; then \
	  echo "f6-check-pins-bad: tests/cases/f6_pins_north_macro.sed changed nothing"; exit 1; fi
	if $(F6_PIN_CHECK) $(F6_PINS_DIR)/north_macro.def $(PIN_LIST) > $(F6_PINS_DIR)/north_macro.log 2>&1; then \
	  echo "f6-check-pins-bad: the pin in front of a north macro passed"; exit 1; fi
	grep -q "^FAIL pins: pin apb_paddr\[0\] at x = 134.028 um lies in front of a north macro" $(F6_PINS_DIR)/north_macro.log \
	  || { cat $(F6_PINS_DIR)/north_macro.log; echo "f6-check-pins-bad: the check failed, but not on the north macro"; exit 1; }
	echo "f6-check-pins-bad: failed on the pin in front of heap level 6 as expected"

# The derivative's pin positions, as place_pin commands, for the integration
# notes and the hand-over
f6-pin-positions: $(F6_DIR)/route/$(TOP).def
	mkdir -p $(F6_PINS_DIR)
	python3 scripts/pin_list.py $< $(F6_PINS_DIR)/pin_positions.tcl "the six-level derivative's routed layout"

# Hold cells: the derivative aims at the compact derivative's 891 at most,
# and A0's routed layout, with its 4,305, must fail that count
F6_HOLD_MAX = 891
.PHONY: f6-hold-cells f6-hold-cells-bad f6-check-floorplan-bad
f6-hold-cells:
	$(MAKE) hold-cells HOLD_DEF=$(F6_DIR)/route/$(TOP).def HOLD_MAX=$(F6_HOLD_MAX)

f6-hold-cells-bad: $(RESULTS_DIR)/route/$(TOP).def
	mkdir -p $(F6_DIR)/check
	if $(HOLD_CHECK) $< --max $(F6_HOLD_MAX) > $(F6_DIR)/check/hold_cells_bad.log 2>&1; then \
	  echo "f6-hold-cells-bad: A0's layout passed"; exit 1; fi
	grep -q "^FAIL hold-cells: [0-9]* hold cells, more than $(F6_HOLD_MAX)$$" $(F6_DIR)/check/hold_cells_bad.log \
	  || { tail -n 4 $(F6_DIR)/check/hold_cells_bad.log; echo "f6-hold-cells-bad: the check failed, but not on the count"; exit 1; }
	echo "f6-hold-cells-bad: A0's layout failed the derivative's count as expected"

# The derivative's floorplan check must fail on A0's placed layout, which
# starts at 54%, under the derivative's 70%
f6-check-floorplan-bad: $(RESULTS_DIR)/place/$(TOP).def
	mkdir -p $(F6_DIR)/check
	if $(MAKE) --no-print-directory f6-check-floorplan CHECK_DEF=$< > $(F6_DIR)/check/floorplan_bad.log 2>&1; then \
	  echo "f6-check-floorplan-bad: A0's placed layout passed"; exit 1; fi
	grep "^FAIL" $(F6_DIR)/check/floorplan_bad.log
	grep -q "^FAIL utilization: .*(from 70 % up to 80 %)" $(F6_DIR)/check/floorplan_bad.log \
	  || { echo "f6-check-floorplan-bad: the check failed, but not on utilization"; exit 1; }
	echo "f6-check-floorplan-bad: A0's placed layout failed the derivative's utilization as expected"

# Whole sign-off of the derivative alone: its stages to GDS, the sign-off
# command, then own checks
.PHONY: f6-signoff f6-signoff-run f6-own-checks f6-ir-phases
f6-signoff:
	$(MAKE) f6-gds f6-feed-built feed-built f6-sources
	$(MAKE) f6-signoff-run
	$(MAKE) f6-own-checks

f6-signoff-run:
	signoff run signoff/dba_sched_f6.toml $(SIGNOFF_FLAGS) --out build/signoff/dba_sched-f6

f6-own-checks:
	$(MAKE) f6-check-pins F6_PINS_DEF=$(F6_DIR)/route/$(TOP).def
	$(MAKE) f6-check-floorplan
	$(MAKE) f6-equiv-synth
	$(MAKE) f6-equiv-place EQUIV_STAGE=route
	$(MAKE) f6-scan-shift SCAN_STAGE=route
	$(MAKE) f6-xcheck XCHECK_NETLIST=$(F6_DIR)/route/$(TOP).v
	$(MAKE) f6-spare-map SPARE_STAGE=route
	$(MAKE) f6-check-slvt SLVT_DEF=$(F6_DIR)/route/$(TOP).def
	$(MAKE) f6-check-keepout KEEPOUT_DEF=$(F6_DIR)/route/$(TOP).def
	$(MAKE) f6-clock-report CLOCK_STAGE=route
	$(MAKE) f6-hold-cells
	$(MAKE) hold-aims HOLD_AIMS_LEVEL=dba_sched-f6 HOLD_AIMS_ARGS="$(HOLD_AIMS_A0)"
	$(MAKE) metal-gaps GAPS_GDS=$(F6_DIR)/route/$(TOP).gds

# IR drop of the derivative with the bump checkerboard moved over the die
f6-ir-phases:
	$(MAKE) ir-phases $(F6) PHASE_DIR=build/phases/dba_sched-f6

# Four-state reset check on the derivative's RTL, which also holds every
# record of the heap's flip-flop levels to its empty value in reset. It must
# fail on a copy that resets heap level 4's node 4 to a wrong value.
F6_RTL_SOURCES = $(addprefix $(F6_DIR)/,$(B0_RTL))
.PHONY: f6-xcheck-rtl f6-xcheck-heap-bad
f6-xcheck-rtl: $(F6_RTL_STAMP)
	$(MAKE) xcheck $(F6) RTL_SOURCES="$(F6_RTL_SOURCES)"

f6-xcheck-heap-bad: $(F6_RTL_STAMP)
	rm -rf $(F6_DIR)/xcheck_heap_bad
	mkdir -p $(F6_DIR)/xcheck_heap_bad
	cp -r $(F6_DIR)/rtl $(F6_DIR)/xcheck_heap_bad/
	sed -i -f tests/cases/xcheck_heap_record.sed $(F6_DIR)/xcheck_heap_bad/rtl/dba_heap_flop_level.sv
	if cmp -s $(F6_DIR)/rtl/dba_heap_flop_level.sv $(F6_DIR)/xcheck_heap_bad/rtl/dba_heap_flop_level.sv; then \
	  echo "f6-xcheck-heap-bad: tests/cases/xcheck_heap_record.sed changed nothing"; exit 1; fi
	if $(MAKE) --no-print-directory xcheck $(F6) CHECKS_DIR=$(F6_DIR)/xcheck_heap_bad \
	    RTL_SOURCES="$(subst $(F6_DIR)/rtl/,$(F6_DIR)/xcheck_heap_bad/rtl/,$(F6_RTL_SOURCES))" \
	    > $(F6_DIR)/xcheck_heap_bad/run.log 2>&1; then \
	  echo "f6-xcheck-heap-bad: the check passed with a wrong reset value"; exit 1; fi
	grep -q "^XCHECK FAIL heap level 4 node 4 record" $(F6_DIR)/xcheck_heap_bad/xcheck/rtl.log \
	  || { grep "^XCHECK" $(F6_DIR)/xcheck_heap_bad/xcheck/rtl.log; echo "f6-xcheck-heap-bad: the run failed, but not on the record"; exit 1; }
	echo "f6-xcheck-heap-bad: failed on heap level 4's node 4 as expected"
