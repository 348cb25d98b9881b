SIM_1G_DIR = $(BUILD)/sim_1g
G1_RTL_DIR ?= $(BUILD)/1g/rtl
SIM_1G_PREPARE ?= rtl-1g
SIM_1G_PERIOD_NS = 1.000

# design_1g.json names the patched copy under build/1g/rtl; G1_RTL_DIR moves it
SIM_1G_RTL := $(shell test -f design_1g.json && $(PYTHON) -c 'import json; print(" ".join(f.replace("build/1g/rtl/", "$(G1_RTL_DIR)/", 1) for f in json.load(open("design_1g.json"))["files"]))')
SIM_1G_RUNS := $(shell test -f design_1g.json && $(PYTHON) -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design_1g.json"))["bench"]["plusargs"]))')
SIM_1G_SOURCES = $(SIM_CELLS) $(SIM_MACROS) $(SIM_1G_RTL) $(SIM_BENCH)
SIM_1G_BINARY = $(SIM_1G_DIR)/obj/Vyelm_rpe_tb

.PHONY: sim-1g sim-1g-build

$(SIM_1G_DIR)/files.f: $(SIM_1G_SOURCES)
	mkdir -p $(SIM_1G_DIR)
	printf '%s\n' $(abspath $(SIM_1G_SOURCES)) > $@

$(SIM_1G_BINARY): $(SIM_1G_DIR)/files.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -j $(SIM_JOBS) --threads 1 --top-module yelm_rpe_tb -Mdir $(SIM_1G_DIR)/obj \
	    -f $(SIM_1G_DIR)/files.f > $(SIM_1G_DIR)/build.log 2>&1 || { tail -20 $(SIM_1G_DIR)/build.log; exit 1; }

# the grade's copy is made first, so that the file list can name it
sim-1g-build:
	$(if $(SIM_1G_PREPARE),$(MAKE) --no-print-directory $(SIM_1G_PREPARE))
	$(MAKE) --no-print-directory $(SIM_1G_BINARY)

sim-1g: SIM_DIR = $(SIM_1G_DIR)
sim-1g: SIM_RUNS = $(SIM_1G_RUNS)
sim-1g: SIM_PERIOD_NS = $(SIM_1G_PERIOD_NS)
sim-1g: sim-1g-build
	@test -n "$(SIM_1G_RUNS)" || { echo "design_1g.json lists no bench runs"; exit 1; }
	@mkdir -p $(SIM_1G_DIR)/verilator
	@$(call sim_verdict,verilator,$(SIM_1G_BINARY))
