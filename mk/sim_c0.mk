SIM_C0_DIR = $(BUILD)/sim_c0
C0_RTL_DIR ?= $(BUILD)/c0/rtl
SIM_C0_PREPARE ?= c0-rtl
SIM_C0_1G_PERIOD_NS = 1.000

# design_c0.json names the patched copy under build/c0/rtl; C0_RTL_DIR moves it
SIM_C0_RTL := $(shell test -f design_c0.json && $(PYTHON) -c 'import json; print(" ".join(f.replace("build/c0/rtl/", "$(C0_RTL_DIR)/", 1) for f in json.load(open("design_c0.json"))["files"]))')
SIM_C0_RUNS := $(shell test -f design_c0.json && $(PYTHON) -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design_c0.json"))["bench"]["plusargs"]))')
SIM_C0_SOURCES = $(SIM_CELLS) $(SIM_MACROS) $(SIM_C0_RTL) $(SIM_BENCH)
SIM_C0_BINARY = $(SIM_C0_DIR)/obj/Vyelm_rpe_tb

.PHONY: sim-c0 sim-c0-1g sim-c0-build late-acks-c0

$(SIM_C0_DIR)/files.f: $(SIM_C0_SOURCES)
	mkdir -p $(SIM_C0_DIR)
	printf '%s\n' $(abspath $(SIM_C0_SOURCES)) > $@

$(SIM_C0_BINARY): $(SIM_C0_DIR)/files.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -j $(SIM_JOBS) --threads 1 --top-module yelm_rpe_tb -Mdir $(SIM_C0_DIR)/obj \
	    -f $(SIM_C0_DIR)/files.f > $(SIM_C0_DIR)/build.log 2>&1 || { tail -20 $(SIM_C0_DIR)/build.log; exit 1; }

# the patched copy is made first, so that the file list can name it
sim-c0-build:
	$(if $(SIM_C0_PREPARE),$(MAKE) --no-print-directory $(SIM_C0_PREPARE))
	$(MAKE) --no-print-directory $(SIM_C0_BINARY)

sim-c0: SIM_DIR = $(SIM_C0_DIR)
sim-c0: SIM_RUNS = $(SIM_C0_RUNS)
sim-c0: sim-c0-build
	@test -n "$(SIM_C0_RUNS)" || { echo "design_c0.json lists no bench runs"; exit 1; }
	@mkdir -p $(SIM_C0_DIR)/verilator
	@$(call sim_verdict,verilator,$(SIM_C0_BINARY))

# C0 has no 1.0 GHz grade, but the regression runs every RTL at both periods, so the
# listed runs at 1.000 ns are here too
sim-c0-1g: SIM_DIR = $(SIM_C0_DIR)
sim-c0-1g: SIM_RUNS = $(SIM_C0_RUNS)
sim-c0-1g: SIM_PERIOD_NS = $(SIM_C0_1G_PERIOD_NS)
sim-c0-1g: sim-c0-build
	@test -n "$(SIM_C0_RUNS)" || { echo "design_c0.json lists no bench runs"; exit 1; }
	@mkdir -p $(SIM_C0_DIR)/verilator_1g
	@$(call sim_verdict,verilator_1g,$(SIM_C0_BINARY))

# the late run with one acknowledgment in 10,000 lost, alone at 1.111 ns
late-acks-c0: sim-c0-build
	@$(PYTHON) scripts/regress.py --binary c0=$(SIM_C0_BINARY) --random c0:late_acks:1:+stepping=b1,+lose=10000 \
	    --periods 1.111 --jobs 1 --out $(SIM_C0_DIR)/late_acks > $(SIM_C0_DIR)/late_acks.log 2>&1; \
	    status=$$?; tail -1 $(SIM_C0_DIR)/late_acks.log; exit $$status
