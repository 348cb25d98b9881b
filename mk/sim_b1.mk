SIM_B1_DIR = $(BUILD)/sim_b1
B1_RTL_DIR ?= $(BUILD)/b1/rtl
SIM_B1_PREPARE ?= b1-rtl
SIM_B1_1G_PERIOD_NS = 1.000

# design_b1.json names the patched copy under build/b1/rtl; B1_RTL_DIR moves it
SIM_B1_RTL := $(shell test -f design_b1.json && $(PYTHON) -c 'import json; print(" ".join(f.replace("build/b1/rtl/", "$(B1_RTL_DIR)/", 1) for f in json.load(open("design_b1.json"))["files"]))')
SIM_B1_RUNS := $(shell test -f design_b1.json && $(PYTHON) -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design_b1.json"))["bench"]["plusargs"]))')
SIM_B1_1G_RUNS := $(shell test -f design_1g_b1.json && $(PYTHON) -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design_1g_b1.json"))["bench"]["plusargs"]))')
SIM_B1_SOURCES = $(SIM_CELLS) $(SIM_MACROS) $(SIM_B1_RTL) $(SIM_BENCH)
SIM_B1_BINARY = $(SIM_B1_DIR)/obj/Vyelm_rpe_tb

# runs that must fail: the B1 late runs under loss on the B0 RTL, whose head passes a
# live entry at no cost, and the B0 late run with 297 entries held live on the B1 RTL,
# where the copies of passed entries wait for a take that does not come in their lap
SIM_B1_ON_B0_RUNS = +test=late_acks,+stepping=b1,+lose=10000 +test=late_acks,+stepping=b1,+hold=3
SIM_B0_ON_B1_RUNS = +test=late_acks,+stepping=b0,+hold=3

.PHONY: sim-b1 sim-b1-1g sim-b1-build sim-b1-mismatch

$(SIM_B1_DIR)/files.f: $(SIM_B1_SOURCES)
	mkdir -p $(SIM_B1_DIR)
	printf '%s\n' $(abspath $(SIM_B1_SOURCES)) > $@

$(SIM_B1_BINARY): $(SIM_B1_DIR)/files.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -j $(SIM_JOBS) --threads 1 --top-module yelm_rpe_tb -Mdir $(SIM_B1_DIR)/obj \
	    -f $(SIM_B1_DIR)/files.f > $(SIM_B1_DIR)/build.log 2>&1 || { tail -20 $(SIM_B1_DIR)/build.log; exit 1; }

# the patched copy is made first, so that the file list can name it
sim-b1-build:
	$(if $(SIM_B1_PREPARE),$(MAKE) --no-print-directory $(SIM_B1_PREPARE))
	$(MAKE) --no-print-directory $(SIM_B1_BINARY)

sim-b1: SIM_DIR = $(SIM_B1_DIR)
sim-b1: SIM_RUNS = $(SIM_B1_RUNS)
sim-b1: sim-b1-build
	@test -n "$(SIM_B1_RUNS)" || { echo "design_b1.json lists no bench runs"; exit 1; }
	@mkdir -p $(SIM_B1_DIR)/verilator
	@$(call sim_verdict,verilator,$(SIM_B1_BINARY))

# the grade B1 is the same RTL at 1.000 ns
sim-b1-1g: SIM_DIR = $(SIM_B1_DIR)
sim-b1-1g: SIM_RUNS = $(SIM_B1_1G_RUNS)
sim-b1-1g: SIM_PERIOD_NS = $(SIM_B1_1G_PERIOD_NS)
sim-b1-1g: sim-b1-build
	@test -n "$(SIM_B1_1G_RUNS)" || { echo "design_1g_b1.json lists no bench runs"; exit 1; }
	@mkdir -p $(SIM_B1_DIR)/verilator_1g
	@$(call sim_verdict,verilator_1g,$(SIM_B1_BINARY))

# passes only when every one of these runs ends in BENCH FAIL, at both periods; the six
# runs go side by side
SIM_B1_MISMATCH_RUNS = $(foreach period,1.111 1.000,$(foreach run,$(SIM_B1_ON_B0_RUNS),b0:$(period):$(run)) \
    $(foreach run,$(SIM_B0_ON_B1_RUNS),b1:$(period):$(run)))

sim-b1-mismatch: sim-b1-build sim-b0-build
	@rm -rf $(SIM_B1_DIR)/mismatch; mkdir -p $(SIM_B1_DIR)/mismatch
	@for entry in $(SIM_B1_MISMATCH_RUNS); do \
	    rtl=$${entry%%:*}; rest=$${entry#*:}; period=$${rest%%:*}; run=$${rest#*:}; \
	    binary=$(SIM_B0_BINARY); test $$rtl = b1 && binary=$(SIM_B1_BINARY); \
	    log=$(SIM_B1_DIR)/mismatch/$$rtl-rtl_$${period}_$$(echo $$run | tr -d '+' | tr '=' '-' | tr ',' '_').log; \
	    $$binary $$(echo $$run | tr ',' ' ') +period_ns=$$period > $$log 2>&1 & \
	done; wait
	@caught=0; missed=0; \
	for entry in $(SIM_B1_MISMATCH_RUNS); do \
	    rtl=$${entry%%:*}; rest=$${entry#*:}; period=$${rest%%:*}; run=$${rest#*:}; \
	    log=$(SIM_B1_DIR)/mismatch/$$rtl-rtl_$${period}_$$(echo $$run | tr -d '+' | tr '=' '-' | tr ',' '_').log; \
	    if grep -q 'BENCH FAIL' $$log; then caught=$$((caught + 1)); verdict=caught; \
	    else missed=$$((missed + 1)); verdict=MISSED; fi; \
	    printf '%-44s on %s RTL at %s ns  %-7s %s\n' "$$run" $$rtl $$period $$verdict "$$(grep -m1 'BENCH FAIL' $$log)"; \
	done; \
	echo "$$caught caught, $$missed missed"; test $$missed -eq 0
