# Checks of the final layout that the sign-off command does not make, and the full
# sign-off from a clean checkout.
SIGNOFF_OUT = $(BUILD)/signoff/full
SIGNOFF_JOBS = 8
FINAL_NETLIST = $(FINAL_DIR)/$(TOP).v
FINAL_SPEF = $(FINAL_DIR)/$(TOP).spef
CHECK_DIR = $(FLOW_DIR)/checks

# clock tree targets of the plan, in ps
CLOCK_MAX_INSERTION = 400
CLOCK_MAX_SKEW = 55

.PHONY: b0-room signoff-scripts signoff-scripts-bad check-routed check-clock-tree scan-shift \
    sim-four-state power-sources final-picture

check-routed: $(FINAL_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DEF) --settings $(SETTINGS)

check-clock-tree: $(FINAL_DEF)
	$(PYTHON) scripts/clock_tree.py --netlist $(FINAL_NETLIST) --spef $(FINAL_SPEF) --sdc $(SDC) \
	    --work $(CHECK_DIR)/clock --max-insertion $(CLOCK_MAX_INSERTION) --max-skew $(CLOCK_MAX_SKEW)

scan-shift: $(FINAL_DEF)
	$(PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) --work $(CHECK_DIR)/scan_shift \
	    --simulator '$(GATE_SIMULATION)'

# The reset check runs on the RTL and on the final netlist, each from an unknown state.
FOUR_STATE_RTL = tb/asap7_cells.sv $(sort $(wildcard macros/*.sv)) $(RTL_FILES) tests/cases/reset_outputs_tb.sv

sim-four-state: $(FINAL_DEF)
	@mkdir -p $(CHECK_DIR)/four_state
	printf '%s\n' $(abspath $(FOUR_STATE_RTL)) > $(CHECK_DIR)/four_state/rtl.f
	$(call four_state_simulation,$(CHECK_DIR)/four_state/rtl.f,reset_outputs_tb,1) > $(CHECK_DIR)/four_state/rtl.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/four_state/rtl.log; exit 1; }
	grep -H 'FOUR-STATE PASS' $(CHECK_DIR)/four_state/rtl.log
	grep -E '/(cells|stdcell)/' $(CHECK_DIR)/scan_shift/files.f > $(CHECK_DIR)/four_state/netlist.f
	printf '%s\n' $(abspath $(sort $(wildcard macros/*.sv)) $(FINAL_NETLIST) tests/cases/reset_outputs_tb.sv) \
	    >> $(CHECK_DIR)/four_state/netlist.f
	$(call four_state_simulation,$(CHECK_DIR)/four_state/netlist.f,reset_outputs_tb,1) -nospecify \
	    > $(CHECK_DIR)/four_state/netlist.log 2>&1 || { tail -5 $(CHECK_DIR)/four_state/netlist.log; exit 1; }
	grep -H 'FOUR-STATE PASS' $(CHECK_DIR)/four_state/netlist.log

# the netlist run takes the cell models that the scan shift script prepares
sim-four-state: scan-shift

# Every script runs, and the target fails if one of them failed.
SIGNOFF_SCRIPTS = check-routed check-clock-tree scan-shift sim-four-state

signoff-scripts: $(FINAL_DEF)
	@failed=""; for target in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: failed:$$failed"; exit 1; fi; \
	echo "signoff-scripts: all passed"

# Each bad case holds one fault, and passes only when its script fails on it.
signoff-scripts-bad: $(FINAL_DEF)
	@mkdir -p $(BAD_CASES)
	$(PYTHON) tests/cases/scan_enable_cut.py $(FINAL_NETLIST) $(BAD_CASES)/scan_enable_cut.v
	! $(PYTHON) scripts/scan_shift.py --netlist $(BAD_CASES)/scan_enable_cut.v --work $(BAD_CASES)/scan_shift \
	    --simulator '$(GATE_SIMULATION)' > $(BAD_CASES)/scan_shift.log
	grep '^FAIL' $(BAD_CASES)/scan_shift.log
	$(PYTHON) tests/cases/slvt_everywhere.py $(FINAL_DEF) $(BAD_CASES)/slvt_everywhere.def
	! $(PYTHON) scripts/check_floorplan.py --def $(BAD_CASES)/slvt_everywhere.def --settings $(SETTINGS) \
	    > $(BAD_CASES)/slvt.log
	grep '^FAIL SLVT share' $(BAD_CASES)/slvt.log
	sed 's/^set_max_transition -clock_path [0-9.]*/set_max_transition -clock_path 5/' $(SDC) > $(BAD_CASES)/tight_clock_slew.sdc
	! $(PYTHON) scripts/clock_tree.py --netlist $(FINAL_NETLIST) --spef $(FINAL_SPEF) --sdc $(BAD_CASES)/tight_clock_slew.sdc \
	    --work $(BAD_CASES)/clock --max-insertion $(CLOCK_MAX_INSERTION) --max-skew $(CLOCK_MAX_SKEW) > $(BAD_CASES)/clock.log
	grep '^FAIL clock-tree slew' $(BAD_CASES)/clock.log | head -2
	printf '%s\n' $(abspath $(FOUR_STATE_RTL)) > $(BAD_CASES)/four_state.f
	! $(call four_state_simulation,$(BAD_CASES)/four_state.f,reset_outputs_tb,1) -G APPLY_RESET=0 > $(BAD_CASES)/four_state.log 2>&1
	grep 'control outputs unknown' $(BAD_CASES)/four_state.log
	@echo "signoff-scripts-bad: every fault was found"

# The IR-drop sources follow the M7 straps of the final layout.
power-sources: $(FINAL_DEF)
	$(PYTHON) scripts/power_sources.py --def $(FINAL_DEF) --config $(SIGNOFF_CONFIG)

# layout picture of the run records, from the final DEF
FINAL_PICTURE = runs/layout.png

final-picture: $(FINAL_DEF)
	DEF=$(FINAL_DEF) PICTURE=$(FLOW_DIR)/reports/final.png RESOLUTION=0.2 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > /dev/null
	convert $(FLOW_DIR)/reports/final.png -resize 640x640 -colors 64 PNG8:$(FINAL_PICTURE)

# The A0 paths that the B0 respin lengthens, with their slack and the distance to
# the nearest free spares, on the final A0 layout.
b0-room: $(FINAL_DEF)
	START_DB=$(FINAL_DIR)/$(TOP).odb $(call layout_stage,flow/b0_room.tcl,$(FLOW_DIR)/logs/b0_room.log)
	grep '^room:' $(FLOW_DIR)/logs/b0_room.log
