# stepping B0 layout, from the routed A0 database

A0_FINAL ?= $(FLOW_DIR)/final
A0_FINAL_DEF = $(A0_FINAL)/$(TOP).def
B0_FLOW_DIR = $(B0_DIR)/flow
B0_FINAL_DIR = $(B0_FLOW_DIR)/final
B0_FINAL_DEF = $(B0_FINAL_DIR)/$(TOP).def
B0_FINAL_NETLIST = $(B0_FINAL_DIR)/$(TOP).v
B0_FINAL_GDS = $(B0_FINAL_DIR)/$(TOP).gds
B0_NETLIST = $(B0_DIR)/synth/$(TOP).v
B0_SPARE_LISTS = epoch=$(B0_FLOW_DIR)/9_epoch_spares.txt sticky=$(B0_FLOW_DIR)/10_sticky_spares.txt
B0_BAD_CASES = $(B0_DIR)/cases
B0_SIGNOFF_CONFIG = signoff/yelm_rpe_b0.toml

.PHONY: b0-layout b0-synth b0-equiv b0-power-sources check-spares check-spares-bad
.PHONY: frozen-except check-frozen-except check-frozen-except-bad

b0-layout: $(B0_FINAL_GDS)
b0-synth: $(B0_NETLIST)

# Each change is a stage of its own, the epoch compare first. The final DEF is
# written by the second stage, and the A0 database in A0_FINAL is never written.
$(B0_FLOW_DIR)/9_epoch.odb: $(A0_FINAL_DEF) eco/respin_epoch.tcl flow/spares.tcl $(LAYOUT_SETUP)
	mkdir -p $(B0_FLOW_DIR)/logs $(B0_FLOW_DIR)/reports
	FLOW_DIR=$(B0_FLOW_DIR) START_DB=$(A0_FINAL)/$(TOP).odb \
	    $(call layout_stage,eco/respin_epoch.tcl,$(B0_FLOW_DIR)/logs/9_epoch.log)
	grep -E '^epoch' $(B0_FLOW_DIR)/logs/9_epoch.log

$(B0_FLOW_DIR)/10_sticky.odb: $(B0_FLOW_DIR)/9_epoch.odb eco/respin_sticky.tcl flow/spares.tcl $(LAYOUT_SETUP)
	FLOW_DIR=$(B0_FLOW_DIR) START_DB=$< FINAL_DIR=$(B0_FINAL_DIR) \
	    $(call layout_stage,eco/respin_sticky.tcl,$(B0_FLOW_DIR)/logs/10_sticky.log)
	grep -E '^sticky' $(B0_FLOW_DIR)/logs/10_sticky.log

$(B0_FINAL_DEF): $(B0_FLOW_DIR)/10_sticky.odb ;

$(B0_FINAL_GDS): $(B0_FLOW_DIR)/10_sticky.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(B0_FINAL_DEF) --top $(TOP) --platform $(PLATFORM_DIR) \
	    --allow-empty 'fake(ram|regfile).*' --out $@ > $(B0_FLOW_DIR)/logs/11_gds.log 2>&1 \
	    || { tail -20 $(B0_FLOW_DIR)/logs/11_gds.log; exit 1; }
	tail -1 $(B0_FLOW_DIR)/logs/11_gds.log

# synthesis of the patched RTL and equivalence of the B0 layout with it
$(B0_NETLIST): $(B0_APPLIED) $(SDC) tools/synth.tcl
	mkdir -p $(B0_DIR)/logs $(B0_DIR)/reports
	RTL_FILES="$(B0_RTL_FILES)" REPORTS=$(B0_DIR)/reports NETLIST=$@ STAGES=$(B0_DIR)/synth/stages \
	    $(B0_SYNTHESIZE) > $(B0_DIR)/logs/synth.log 2>&1 || { tail -20 $(B0_DIR)/logs/synth.log; exit 1; }
	grep -E '^(cells|area) ' $(B0_DIR)/logs/synth.log

b0-equiv: $(B0_NETLIST) $(B0_FINAL_DEF)
	$(call b0_equivalence_check,$(B0_NETLIST),$(B0_FINAL_NETLIST))

# The B0 grid is A0's, so the IR-drop sources come out the same.
b0-power-sources: $(B0_FINAL_DEF)
	$(PYTHON) scripts/power_sources.py --def $(B0_FINAL_DEF) --config $(B0_SIGNOFF_CONFIG)

# spare cells taken by each change, at most 30 each, with no other cell changed
check-spares: $(B0_FINAL_DEF)
	$(PYTHON) scripts/count_spares.py --a0 $(A0_FINAL_DEF) --b0 $(B0_FINAL_DEF) $(addprefix --change ,$(B0_SPARE_LISTS))

# The bad case gives the epoch change 31 spares, and the target passes only when
# the count fails on exactly that.
check-spares-bad: $(B0_FINAL_DEF)
	mkdir -p $(B0_BAD_CASES)
	$(PYTHON) tests/cases/extra_spares.py $(B0_FINAL_DEF) $(B0_FLOW_DIR)/9_epoch_spares.txt \
	    $(B0_BAD_CASES)/extra_spares.def $(B0_BAD_CASES)/epoch_spares.txt
	@status=0; $(PYTHON) scripts/count_spares.py --a0 $(A0_FINAL_DEF) --b0 $(B0_BAD_CASES)/extra_spares.def \
	    --change epoch=$(B0_BAD_CASES)/epoch_spares.txt --change sticky=$(B0_FLOW_DIR)/10_sticky_spares.txt \
	    > $(B0_BAD_CASES)/spares.log || status=$$?; \
	grep '^FAIL' $(B0_BAD_CASES)/spares.log || true; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL epoch spares: 31 taken' $(B0_BAD_CASES)/spares.log \
	        || [ $$(grep -c '^FAIL' $(B0_BAD_CASES)/spares.log) -ne 1 ]; then \
	    echo "check-spares-bad: 31 spares for one change went unseen (exit $$status)"; exit 1; \
	fi; \
	echo "check-spares-bad: 31 spares for one change were found"

# The frozen check's exception: the recorded nets of the two changes whose V1 vias
# differ from A0, written into the B0 configuration by frozen-except. The check
# fails when the configuration's list is not the one generated now, when an M1
# wire, M1 special-net shape or fill differs, or when an unrecorded net changes.
B0_NET_RECORDS = epoch=$(B0_FLOW_DIR)/9_epoch_nets.txt sticky=$(B0_FLOW_DIR)/10_sticky_nets.txt
FROZEN_EXCEPT = $(PYTHON) scripts/frozen_except.py --a0 $(A0_FINAL_DEF) $(addprefix --nets ,$(B0_NET_RECORDS))

frozen-except: $(B0_FINAL_DEF)
	$(FROZEN_EXCEPT) --b0 $(B0_FINAL_DEF) --report $(B0_FLOW_DIR)/m1_changes.txt --config $(B0_SIGNOFF_CONFIG)

check-frozen-except: $(B0_FINAL_DEF)
	$(FROZEN_EXCEPT) --b0 $(B0_FINAL_DEF) --report $(B0_FLOW_DIR)/m1_changes.txt --config $(B0_SIGNOFF_CONFIG) --check

# The bad B0 DEF has one M1 wire added to the epoch hit net, and the target passes
# only when the check fails on that wire.
check-frozen-except-bad: $(B0_FINAL_DEF)
	@mkdir -p $(B0_BAD_CASES)
	$(PYTHON) tests/cases/m1_wire_def.py $(B0_FINAL_DEF) epoch_hit $(B0_BAD_CASES)/m1_wire.def
	@status=0; $(FROZEN_EXCEPT) --b0 $(B0_BAD_CASES)/m1_wire.def --report $(B0_BAD_CASES)/m1_wire_changes.txt \
	    > $(B0_BAD_CASES)/m1_wire.txt 2>&1 || status=$$?; grep FAIL $(B0_BAD_CASES)/m1_wire.txt || true; \
	if [ $$status -ne 1 ] || ! grep -q 'FAIL net epoch_hit: M1 wire new' $(B0_BAD_CASES)/m1_wire.txt; then \
	    echo "check-frozen-except-bad: the added M1 wire went unseen (exit $$status)"; exit 1; \
	fi; echo "check-frozen-except-bad: the added M1 wire was found"
