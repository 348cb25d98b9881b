SIGNOFF_CONFIG = signoff/yelm_rpe.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS ?= 8

.PHONY: ci-install signoff-ci

# tools that the landing checks use; the machine image carries the EDA tools, and
# the Debian packages patch (the B0 RTL) and bc (bench run times) are installed
# when they are missing
CI_PACKAGES = patch bc
ci-install:
	@missing=""; for package in $(CI_PACKAGES); do command -v $$package > /dev/null || missing="$$missing $$package"; done; \
	if [ -n "$$missing" ]; then apt-get update -qq && apt-get install -y -qq $$missing > /dev/null \
	    || { echo "could not install:$$missing"; exit 1; }; fi
	@for tool in python3 verilator yosys openroad signoff patch bc $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

signoff-ci: $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(CI_JOBS) --out $(BUILD)/signoff/ci

# Stepping B0's own checks: the spares of each change, the layer comparison with A0
# and its bad case, the frozen check's generated exception and its bad case,
# equivalence with the B0 RTL, the scan shift and the four-state reset check.
SIGNOFF_B0_OUT = $(BUILD)/signoff/b0
B0_CHECK_DIR = $(B0_FLOW_DIR)/checks
FOUR_STATE_B0_RTL = tb/asap7_cells.sv $(sort $(wildcard macros/*.sv)) $(B0_RTL_FILES) tests/cases/reset_outputs_tb.sv
SIGNOFF_B0_SCRIPTS = check-spares compare-layers compare-layers-bad check-frozen-except check-frozen-except-bad \
    b0-equiv scan-shift-b0 sim-four-state-b0

.PHONY: signoff signoff-scripts-b0 scan-shift-b0 sim-four-state-b0

scan-shift-b0: $(B0_FINAL_DEF)
	$(PYTHON) scripts/scan_shift.py --netlist $(B0_FINAL_NETLIST) --work $(B0_CHECK_DIR)/scan_shift \
	    --simulator '$(GATE_SIMULATION)'

sim-four-state-b0: $(B0_FINAL_DEF) $(B0_RTL_FILES) scan-shift-b0
	@mkdir -p $(B0_CHECK_DIR)/four_state
	printf '%s\n' $(abspath $(FOUR_STATE_B0_RTL)) > $(B0_CHECK_DIR)/four_state/rtl.f
	$(call four_state_simulation,$(B0_CHECK_DIR)/four_state/rtl.f,reset_outputs_tb,1) > $(B0_CHECK_DIR)/four_state/rtl.log 2>&1 \
	    || { tail -5 $(B0_CHECK_DIR)/four_state/rtl.log; exit 1; }
	grep -H 'FOUR-STATE PASS' $(B0_CHECK_DIR)/four_state/rtl.log
	grep -E '/(cells|stdcell)/' $(B0_CHECK_DIR)/scan_shift/files.f > $(B0_CHECK_DIR)/four_state/netlist.f
	printf '%s\n' $(abspath $(sort $(wildcard macros/*.sv)) $(B0_FINAL_NETLIST) tests/cases/reset_outputs_tb.sv) \
	    >> $(B0_CHECK_DIR)/four_state/netlist.f
	$(call four_state_simulation,$(B0_CHECK_DIR)/four_state/netlist.f,reset_outputs_tb,1) -nospecify \
	    > $(B0_CHECK_DIR)/four_state/netlist.log 2>&1 || { tail -5 $(B0_CHECK_DIR)/four_state/netlist.log; exit 1; }
	grep -H 'FOUR-STATE PASS' $(B0_CHECK_DIR)/four_state/netlist.log

signoff-scripts-b0: $(B0_FINAL_GDS)
	@failed=""; for target in $(SIGNOFF_B0_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts-b0: failed:$$failed"; exit 1; fi; \
	echo "signoff-scripts-b0: all passed"

# From a clean checkout: the steppings A0, B0, B1 and C0, the 1.0 GHz grade and
# grade B1 to GDS, the sign-off command on each configuration, then the project's
# own checks of each, the hand-off views of all six with the drop-in check of the
# grade, grade B1 and C0 against A0, the rebuild check against the releases, and
# the many-seed regression of the bench. Every verdict is printed before the target
# fails on any of them.
SIGNOFF_1G_OUT = $(BUILD)/signoff/full_1g

# One run of the B1 configuration at 7 jobs held up to 18 GB, so two runs go side
# by side at 7 jobs each; SIGNOFF_SIDE_BY_SIDE=1 runs them in sequence. Each run writes its log
# beside its folder, and the logs are printed in this order as the runs end.
SIGNOFF_SIDE_BY_SIDE = 2
SIGNOFF_SIDE_JOBS = 7
SIGNOFF_RUNS = $(SIGNOFF_CONFIG):$(SIGNOFF_OUT) $(B0_SIGNOFF_CONFIG):$(SIGNOFF_B0_OUT) \
    $(G1_SIGNOFF_CONFIG):$(SIGNOFF_1G_OUT) $(B1_SIGNOFF_CONFIG):$(SIGNOFF_B1_OUT) \
    $(G1B1_SIGNOFF_CONFIG):$(SIGNOFF_1G_B1_OUT) $(C0_SIGNOFF_CONFIG):$(SIGNOFF_C0_OUT)

signoff: $(FINAL_GDS) $(B0_FINAL_GDS) $(B0_NETLIST) $(MACRO_VIEWS)
	$(MAKE) --no-print-directory gds-1g
	$(MAKE) --no-print-directory b1-layout b1-synth b1-reference 1g-b1-layout 1g-b1-reference
	$(MAKE) --no-print-directory gds-c0
	$(MAKE) --no-print-directory power-sources b0-power-sources power-sources-1g b1-power-sources 1g-b1-power-sources \
	    power-sources-c0
	status=0; set --; \
	for run in $(SIGNOFF_RUNS); do \
	    out=$${run#*:}; mkdir -p $$(dirname $$out); \
	    signoff run $${run%%:*} -j $(SIGNOFF_SIDE_JOBS) --out $$out --record > $$out.log 2>&1 & \
	    set -- "$$@" "$$!:$$out"; \
	    if [ $$# -ge $(SIGNOFF_SIDE_BY_SIDE) ]; then wait $${1%%:*} || status=1; cat $${1#*:}.log; shift; fi; \
	done; \
	for run in "$$@"; do wait $${run%%:*} || status=1; cat $${run#*:}.log; done; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	$(MAKE) --no-print-directory signoff-scripts-b0 || status=1; \
	$(MAKE) --no-print-directory signoff-scripts-1g || status=1; \
	$(MAKE) --no-print-directory signoff-scripts-b1 || status=1; \
	$(MAKE) --no-print-directory signoff-scripts-1g-b1 || status=1; \
	$(MAKE) --no-print-directory signoff-checks-c0 || status=1; \
	$(MAKE) --no-print-directory timing-groups-1g || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff-bad dropin-check-bad spare-map-bad || status=1; \
	$(MAKE) --no-print-directory check-rebuild || status=1; \
	$(MAKE) --no-print-directory check-rebuild-bad || status=1; \
	$(MAKE) --no-print-directory regress || status=1; \
	$(MAKE) --no-print-directory regress-bad || status=1; \
	exit $$status
