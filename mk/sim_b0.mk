SIM_B0_DIR = $(BUILD)/sim_b0
B0_RTL_DIR ?= $(BUILD)/b0/rtl
SIM_B0_PREPARE ?= b0-rtl

# design_b0.json names the patched copy under build/b0/rtl; B0_RTL_DIR moves it
SIM_B0_RTL := $(shell test -f design_b0.json && $(PYTHON) -c 'import json; print(" ".join(f.replace("build/b0/rtl/", "$(B0_RTL_DIR)/", 1) for f in json.load(open("design_b0.json"))["files"]))')
SIM_B0_RUNS := $(shell test -f design_b0.json && $(PYTHON) -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design_b0.json"))["bench"]["plusargs"]))')
SIM_B0_SOURCES = $(SIM_CELLS) $(SIM_MACROS) $(SIM_B0_RTL) $(SIM_BENCH)
SIM_B0_BINARY = $(SIM_B0_DIR)/obj/Vyelm_rpe_tb

# runs that must fail: the B0 bench on the A0 RTL, and the A0 bench on the B0 RTL
SIM_B0_ON_A0_RUNS = +test=config,+stepping=b0 +test=review,+stepping=b0
SIM_A0_ON_B0_RUNS = +test=config +test=review

.PHONY: sim-b0 sim-b0-build sim-b0-mismatch

$(SIM_B0_DIR)/files.f: $(SIM_B0_SOURCES)
	mkdir -p $(SIM_B0_DIR)
	printf '%s\n' $(abspath $(SIM_B0_SOURCES)) > $@

$(SIM_B0_BINARY): $(SIM_B0_DIR)/files.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -j $(SIM_JOBS) --threads 1 --top-module yelm_rpe_tb -Mdir $(SIM_B0_DIR)/obj \
	    -f $(SIM_B0_DIR)/files.f > $(SIM_B0_DIR)/build.log 2>&1 || { tail -20 $(SIM_B0_DIR)/build.log; exit 1; }

# the patched copy is made first, so that the file list can name it
sim-b0-build:
	$(if $(SIM_B0_PREPARE),$(MAKE) --no-print-directory $(SIM_B0_PREPARE))
	$(MAKE) --no-print-directory $(SIM_B0_BINARY)

sim-b0: SIM_DIR = $(SIM_B0_DIR)
sim-b0: SIM_RUNS = $(SIM_B0_RUNS)
sim-b0: sim-b0-build
	@test -n "$(SIM_B0_RUNS)" || { echo "design_b0.json lists no bench runs"; exit 1; }
	@mkdir -p $(SIM_B0_DIR)/verilator
	@$(call sim_verdict,verilator,$(SIM_B0_BINARY))

# passes only when every one of these runs ends in BENCH FAIL
sim-b0-mismatch: sim-b0-build $(SIM_BINARY)
	@mkdir -p $(SIM_B0_DIR)/mismatch
	@caught=0; missed=0; \
	for pair in $(foreach run,$(SIM_B0_ON_A0_RUNS),a0:$(run)) $(foreach run,$(SIM_A0_ON_B0_RUNS),b0:$(run)); do \
	    rtl=$${pair%%:*}; run=$${pair#*:}; \
	    binary=$(SIM_BINARY); test $$rtl = b0 && binary=$(SIM_B0_BINARY); \
	    log=$(SIM_B0_DIR)/mismatch/$$rtl-rtl_$$(echo $$run | tr -d '+' | tr '=' '-' | tr ',' '_').log; \
	    $$binary $$(echo $$run | tr ',' ' ') +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    if grep -q 'BENCH FAIL' $$log; then caught=$$((caught + 1)); verdict=caught; \
	    else missed=$$((missed + 1)); verdict=MISSED; fi; \
	    printf '%-36s on %s RTL  %-7s %s\n' "$$run" $$rtl $$verdict "$$(grep -m1 'BENCH FAIL' $$log)"; \
	done; \
	echo "$$caught caught, $$missed missed"; test $$missed -eq 0
