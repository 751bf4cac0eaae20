# Simulation recipes: the bench's runs in Verilator (two-state) and in Poppy (four-state)

SIM_DIR ?= build/sim
SIM_TOP := dba_sched_tb
SIM_RUNS ?= workload spine rereport reset_core reset_apb holdoff capacity fullheap wrap regs poll
SIM_SEED ?= 1
SIM_SOURCES ?= $(sort $(wildcard models/*.sv)) $(sort $(wildcard rtl/*.sv)) tb/dba_sched_model_pkg.sv tb/dba_sched_tb.sv
SIM_PLUSARGS = +test=$(1) +seed=$(SIM_SEED) +period_ns=1.176
VERILATOR_DIR := $(SIM_DIR)/verilator
VERILATOR_BIN := $(VERILATOR_DIR)/V$(SIM_TOP)
POPPY_DIR := $(SIM_DIR)/poppy

.PHONY: sim sim-verilator sim-poppy sim-verilator-build $(addprefix sim-verilator-,$(SIM_RUNS)) $(addprefix sim-poppy-,$(SIM_RUNS))

sim: sim-verilator sim-poppy

sim-verilator: $(addprefix sim-verilator-,$(SIM_RUNS))

sim-poppy: $(addprefix sim-poppy-,$(SIM_RUNS))

sim-verilator-build: $(VERILATOR_BIN)

# Judge a run's log: no BENCH FAIL, and BENCH PASS as the last BENCH line
define sim_judge
if grep -q "^BENCH FAIL" $(1) || [ "$$(grep "^BENCH" $(1) | tail -n 1)" != "BENCH PASS" ]; then \
  grep -E "^BENCH|%Error|Error" $(1) | head -n 5; \
  echo "sim: $(2) FAILED, log in $(1)"; \
  exit 1; \
fi; \
echo "sim: $(2) passed in $$(cat $(1).seconds) s, $$(grep -E "^[0-9]+ cycles" $(1) | cut -d: -f1)"
endef

# Build the C++ without optimisation. The design's evaluation becomes one
# very large function, which takes about eight minutes to compile at -Os and
# under one at -O0, where the runs take about five times as long.
SIM_CXX_OPT ?= -O0

$(VERILATOR_BIN): $(SIM_SOURCES)
	@mkdir -p $(VERILATOR_DIR)
	@echo "sim: building the bench in Verilator ($(SIM_CXX_OPT)), log in $(VERILATOR_DIR)/build.log"
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module $(SIM_TOP) -j 4 \
	  -MAKEFLAGS "OPT_FAST=$(SIM_CXX_OPT) OPT_SLOW=$(SIM_CXX_OPT) OPT_GLOBAL=$(SIM_CXX_OPT)" \
	  -Mdir $(VERILATOR_DIR) $(SIM_SOURCES) > $(VERILATOR_DIR)/build.log 2>&1 \
	  || { grep -E "%Error|error:" $(VERILATOR_DIR)/build.log | head -n 20; exit 1; }

$(addprefix sim-verilator-,$(SIM_RUNS)): sim-verilator-%: $(VERILATOR_BIN)
	@/usr/bin/time -f "%e" -o $(VERILATOR_DIR)/$*.log.seconds \
	  $(VERILATOR_BIN) $(call SIM_PLUSARGS,$*) > $(VERILATOR_DIR)/$*.log 2>&1 || true
	@$(call sim_judge,$(VERILATOR_DIR)/$*.log,verilator $*)

# Each run compiles the design again, and the cache keeps what it can
$(addprefix sim-poppy-,$(SIM_RUNS)): sim-poppy-%: $(SIM_SOURCES)
	@mkdir -p $(POPPY_DIR)
	@/usr/bin/time -f "%e" -o $(POPPY_DIR)/$*.log.seconds \
	  poppy sim $(SIM_SOURCES) --top $(SIM_TOP) --timescale 1ns/1ps --seed $(SIM_SEED) \
	  --threads 4 --build-threads 4 --cache $(POPPY_DIR)/cache $(call SIM_PLUSARGS,$*) > $(POPPY_DIR)/$*.log 2>&1 || true
	@$(call sim_judge,$(POPPY_DIR)/$*.log,poppy $*)
