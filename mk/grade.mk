# speed grade yelm_rpe_1g: the B0 RTL with the grade's own patches, laid out anew
# at 1.000 ns in its own build folder with its own constraints and settings

G1_DIR = $(BUILD)/1g
G1_FLOW_DIR = $(G1_DIR)/flow
G1_PATCHES =
G1_RTL_FILES = $(addprefix $(G1_DIR)/,$(B0_SOURCES))
G1_APPLIED = $(G1_DIR)/patches.applied
G1_SDC = constraints/yelm_rpe_1g.sdc
G1_SETTINGS = flow/settings_1g.tcl
G1_SIGNOFF_CONFIG = signoff/yelm_rpe_1g.toml
G1_FINAL_DEF = $(G1_FLOW_DIR)/final/$(TOP).def
G1_FINAL_GDS = $(G1_FLOW_DIR)/final/$(TOP).gds

.PHONY: rtl-1g

rtl-1g: $(G1_APPLIED)

# The B0 copy is patched in a scratch folder, as for B0 itself.
$(G1_APPLIED): $(B0_APPLIED) $(G1_PATCHES)
	rm -rf $(G1_DIR)/rtl $(G1_DIR)/patching $@
	mkdir -p $(G1_DIR)/patching
	cp -r $(B0_DIR)/rtl $(G1_DIR)/patching/rtl
	@set -e; for file in $(G1_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -d $(G1_DIR)/patching < $$file || { echo "rtl-1g: $$file does not apply to the B0 RTL"; exit 1; }; \
	done
	mv $(G1_DIR)/patching/rtl $(G1_DIR)/rtl
	rmdir $(G1_DIR)/patching
	sha256sum $(B0_APPLIED) $(G1_PATCHES) > $@

$(G1_RTL_FILES): $(G1_APPLIED) ;

# The flow's own targets, run by a second make on the grade's files and folder.
G1_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(G1_FLOW_DIR) SDC=$(G1_SDC) SETTINGS=$(G1_SETTINGS) \
    RTL_FILES="$(G1_RTL_FILES)" SIGNOFF_CONFIG=$(G1_SIGNOFF_CONFIG) \
    FINAL_PICTURE=runs/layout_1g.png PLACEMENT_PICTURE=runs/placement_1g.png
G1_FLOW_TARGETS = synth floorplan place clock-tree global-route route eco gds early equiv-place \
    check-floorplan check-floorplan-bad check-routed check-clock-tree scan-shift sim-four-state \
    signoff-scripts signoff-scripts-bad power-sources layout-picture final-picture

.PHONY: $(addsuffix -1g,$(G1_FLOW_TARGETS)) flow-ci-1g

$(addsuffix -1g,$(G1_FLOW_TARGETS)): rtl-1g
	$(G1_MAKE) $(@:-1g=)

flow-ci-1g: equiv-place-1g early-1g check-floorplan-1g

# First timing: the released A0 layout on its own parasitics against the grade's
# constraints, every failing endpoint grouped by start and end register. The same
# groups are then read on the grade's final layout, down to 150 ps of slack.
G1_FIRST_TIMING = $(G1_DIR)/first_timing
G1_FINAL_TIMING = $(G1_DIR)/final_timing

.PHONY: first-timing-1g timing-groups-1g

first-timing-1g: $(FINAL_DEF)
	mkdir -p $(G1_FIRST_TIMING)/logs
	FLOW_DIR=$(G1_FIRST_TIMING) SDC=$(G1_SDC) START_DB=$(FINAL_DIR)/$(TOP).odb SPEF=$(FINAL_DIR)/$(TOP).spef \
	    $(call layout_stage,flow/first_timing.tcl,$(G1_FIRST_TIMING)/logs/first_timing.log)
	grep -E '^(tns|wns)' $(G1_FIRST_TIMING)/logs/first_timing.log
	$(PYTHON) scripts/timing_groups.py $(G1_FIRST_TIMING)/reports/first_timing_endpoints.txt \
	    > $(G1_FIRST_TIMING)/groups.txt
	head -1 $(G1_FIRST_TIMING)/groups.txt

timing-groups-1g: first-timing-1g gds-1g
	mkdir -p $(G1_FINAL_TIMING)/logs
	FLOW_DIR=$(G1_FINAL_TIMING) SDC=$(G1_SDC) SETTINGS=$(G1_SETTINGS) START_DB=$(G1_FLOW_DIR)/final/$(TOP).odb \
	    SPEF=$(G1_FLOW_DIR)/final/$(TOP).spef SLACK_MAX=150 \
	    $(call layout_stage,flow/first_timing.tcl,$(G1_FINAL_TIMING)/logs/final_timing.log)
	grep -E '^(tns|wns)' $(G1_FINAL_TIMING)/logs/final_timing.log
	$(PYTHON) scripts/timing_groups.py $(G1_FIRST_TIMING)/reports/first_timing_endpoints.txt \
	    --after $(G1_FINAL_TIMING)/reports/first_timing_endpoints.txt --after-limit 150 > $(G1_FINAL_TIMING)/groups.txt
	cat $(G1_FINAL_TIMING)/groups.txt
