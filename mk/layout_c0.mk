# stepping C0: the C0 RTL laid out anew at 1.111 ns in its own build folder, with
# A0's constraints and outline and its own settings

C0_FLOW_DIR = $(C0_DIR)/flow
C0_SETTINGS = flow/settings_c0.tcl
C0_SIGNOFF_CONFIG = signoff/yelm_rpe_c0.toml
C0_FINAL_DIR = $(C0_FLOW_DIR)/final
C0_FINAL_DEF = $(C0_FINAL_DIR)/$(TOP).def
C0_FINAL_GDS = $(C0_FINAL_DIR)/$(TOP).gds

# the flow's own targets, run by a second make on C0's files and folder
C0_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(C0_FLOW_DIR) SETTINGS=$(C0_SETTINGS) ECO_START=$(C0_FLOW_DIR)/7_power.odb \
    RTL_FILES="$(C0_RTL_FILES)" SIGNOFF_CONFIG=$(C0_SIGNOFF_CONFIG) \
    FINAL_PICTURE=runs/layout_c0.png PLACEMENT_PICTURE=runs/placement_c0.png
C0_FLOW_TARGETS = synth floorplan place clock-tree global-route route eco gds early equiv-place \
    check-floorplan check-floorplan-bad check-routed check-clock-tree scan-shift sim-four-state \
    signoff-scripts signoff-scripts-bad power-sources layout-picture final-picture

.PHONY: $(addsuffix -c0,$(C0_FLOW_TARGETS)) flow-ci-c0

$(addsuffix -c0,$(C0_FLOW_TARGETS)): c0-rtl
	$(C0_MAKE) $(@:-c0=)

flow-ci-c0: equiv-place-c0 early-c0 check-floorplan-c0

# downsizing after routing, a stage that only C0's flow runs
$(FLOW_DIR)/7_power.odb: $(FLOW_DIR)/7_route.odb flow/power_recovery.tcl $(LAYOUT_SETUP)
	START_DB=$< $(call layout_stage,flow/power_recovery.tcl,$(FLOW_DIR)/logs/7_power.log)
	grep -E '^(power:|tns|wns|worst slack)' $(FLOW_DIR)/logs/7_power.log

# The flow's power estimate of one stage database of C0 (STAGE, such as 5_cts), on
# a workload activity file of the sign-off's form (C0_ACTIVITY), at TT in func.
STAGE ?= 5_cts
C0_ACTIVITY ?= $(BUILD)/signoff/c0/activity/activity.tcl

.PHONY: power-estimate-c0

power-estimate-c0: $(MACRO_VIEWS)
	test -f $(C0_ACTIVITY) || { echo "power-estimate-c0: no activity file $(C0_ACTIVITY)"; exit 1; }
	mkdir -p $(C0_FLOW_DIR)/logs
	FLOW_DIR=$(C0_FLOW_DIR) START_DB=$(C0_FLOW_DIR)/$(STAGE).odb ACTIVITY=$(C0_ACTIVITY) MACRO_VIEWS=$(dir $(MACRO_VIEWS)) \
	    $(call layout_stage,flow/power_estimate.tcl,$(C0_FLOW_DIR)/logs/power_$(STAGE).log)
	grep -E '^(power:|Sequential|Combinational|Clock|Macro|Total) ' $(C0_FLOW_DIR)/logs/power_$(STAGE).log
