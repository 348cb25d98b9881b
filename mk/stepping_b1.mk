# stepping B1 RTL: the stepping B0 RTL with the patch of eco/ that makes the
# allocator's head move at most one entry a cycle (interface manual, Stepping B1).
# The grade B1 RTL is the same RTL.

B1_DIR = $(BUILD)/b1
B1_PATCHES = eco/allocator_step.patch
B1_RTL_FILES = $(addprefix $(B1_DIR)/,$(B0_SOURCES))
B1_APPLIED = $(B1_DIR)/patches.applied

.PHONY: b1-rtl

b1-rtl: $(B1_APPLIED)

# The B0 copy is patched in a scratch folder, as for B0 itself, so that a stale
# patch leaves no half-patched RTL behind.
$(B1_APPLIED): $(B0_APPLIED) $(B1_PATCHES)
	rm -rf $(B1_DIR)/rtl $(B1_DIR)/patching $@
	mkdir -p $(B1_DIR)/patching
	cp -r $(B0_DIR)/rtl $(B1_DIR)/patching/rtl
	@set -e; for file in $(B1_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -d $(B1_DIR)/patching < $$file || { echo "b1-rtl: $$file does not apply to the B0 RTL"; exit 1; }; \
	done
	mv $(B1_DIR)/patching/rtl $(B1_DIR)/rtl
	rmdir $(B1_DIR)/patching
	sha256sum $(B0_APPLIED) $(B1_PATCHES) > $@

$(B1_RTL_FILES): $(B1_APPLIED) ;

# synthesis of the B1 RTL, the meeting point of both respins' proofs
B1_NETLIST = $(B1_DIR)/synth/$(TOP).v

.PHONY: b1-synth

b1-synth: $(B1_NETLIST)

$(B1_NETLIST): $(B1_APPLIED) $(SDC) tools/synth.tcl
	mkdir -p $(B1_DIR)/logs $(B1_DIR)/reports
	RTL_FILES="$(B1_RTL_FILES)" REPORTS=$(B1_DIR)/reports NETLIST=$@ STAGES=$(B1_DIR)/synth/stages \
	    $(B1_SYNTHESIZE) > $(B1_DIR)/logs/synth.log 2>&1 || { tail -20 $(B1_DIR)/logs/synth.log; exit 1; }
	grep -E '^(cells|area) ' $(B1_DIR)/logs/synth.log

# stepping B1 layout: the allocator fix as a change of wiring on B0's routed
# database, which is never written
B1_FLOW_DIR = $(B1_DIR)/flow
B1_FINAL_DIR = $(B1_FLOW_DIR)/final
B1_FINAL_DEF = $(B1_FINAL_DIR)/$(TOP).def
B1_FINAL_NETLIST = $(B1_FINAL_DIR)/$(TOP).v
B1_FINAL_GDS = $(B1_FINAL_DIR)/$(TOP).gds
B1_SCRIPTS = eco/respin_b1.tcl eco/allocator_b0.tcl eco/allocator_rewire.tcl

.PHONY: b1-layout b1-equiv

b1-layout: $(B1_FINAL_GDS)

$(B1_FLOW_DIR)/11_allocator.odb: $(B0_FINAL_DEF) $(B1_SCRIPTS) $(LAYOUT_SETUP)
	mkdir -p $(B1_FLOW_DIR)/logs $(B1_FLOW_DIR)/reports
	FLOW_DIR=$(B1_FLOW_DIR) START_DB=$(B0_FINAL_DIR)/$(TOP).odb FINAL_DIR=$(B1_FINAL_DIR) \
	    $(call layout_stage,eco/respin_b1.tcl,$(B1_FLOW_DIR)/logs/11_allocator.log)
	grep -E '^allocator: (.* pins moved|.* nets lose|func|shift)' $(B1_FLOW_DIR)/logs/11_allocator.log

$(B1_FINAL_DEF): $(B1_FLOW_DIR)/11_allocator.odb ;

$(B1_FINAL_GDS): $(B1_FLOW_DIR)/11_allocator.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(B1_FINAL_DEF) --top $(TOP) --platform $(PLATFORM_DIR) \
	    --allow-empty 'fake(ram|regfile).*' --out $@ > $(B1_FLOW_DIR)/logs/12_gds.log 2>&1 \
	    || { tail -20 $(B1_FLOW_DIR)/logs/12_gds.log; exit 1; }
	tail -1 $(B1_FLOW_DIR)/logs/12_gds.log

b1-equiv: $(B1_NETLIST) $(B1_FINAL_DEF)
	$(call respin_equivalence_check,$(B1_DIR),$(B1_RTL_FILES),$(B1_NETLIST),$(B1_DIR)/synth/stages,$(B1_FINAL_NETLIST))

# grade B1 layout: the same fix on the grade's routed database
G1B1_DIR = $(BUILD)/1g_b1
G1B1_FLOW_DIR = $(G1B1_DIR)/flow
G1B1_FINAL_DIR = $(G1B1_FLOW_DIR)/final
G1B1_FINAL_DEF = $(G1B1_FINAL_DIR)/$(TOP).def
G1B1_FINAL_NETLIST = $(G1B1_FINAL_DIR)/$(TOP).v
G1B1_FINAL_GDS = $(G1B1_FINAL_DIR)/$(TOP).gds
G1B1_SCRIPTS = eco/respin_1g_b1.tcl eco/allocator_1g.tcl eco/allocator_rewire.tcl

.PHONY: 1g-b1-layout 1g-b1-equiv

# the grade's own layout comes from its sub-make first
1g-b1-layout:
	$(MAKE) --no-print-directory gds-1g
	$(MAKE) --no-print-directory $(G1B1_FINAL_GDS)

$(G1B1_FLOW_DIR)/9_allocator.odb: $(G1_FINAL_DEF) $(G1B1_SCRIPTS) flow/setup.tcl $(G1_SETTINGS)
	mkdir -p $(G1B1_FLOW_DIR)/logs $(G1B1_FLOW_DIR)/reports
	FLOW_DIR=$(G1B1_FLOW_DIR) SDC=$(G1_SDC) SETTINGS=$(G1_SETTINGS) START_DB=$(G1_FLOW_DIR)/final/$(TOP).odb \
	    FINAL_DIR=$(G1B1_FINAL_DIR) $(call layout_stage,eco/respin_1g_b1.tcl,$(G1B1_FLOW_DIR)/logs/9_allocator.log)
	grep -E '^allocator: (.* pins moved|.* nets lose|func|shift)' $(G1B1_FLOW_DIR)/logs/9_allocator.log

$(G1B1_FINAL_DEF): $(G1B1_FLOW_DIR)/9_allocator.odb ;

$(G1B1_FINAL_GDS): $(G1B1_FLOW_DIR)/9_allocator.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(G1B1_FINAL_DEF) --top $(TOP) --platform $(PLATFORM_DIR) \
	    --allow-empty 'fake(ram|regfile).*' --out $@ > $(G1B1_FLOW_DIR)/logs/10_gds.log 2>&1 \
	    || { tail -20 $(G1B1_FLOW_DIR)/logs/10_gds.log; exit 1; }
	tail -1 $(G1B1_FLOW_DIR)/logs/10_gds.log

1g-b1-equiv: $(B1_NETLIST) $(G1B1_FINAL_DEF)
	$(call respin_equivalence_check,$(G1B1_DIR),$(B1_RTL_FILES),$(B1_NETLIST),$(B1_DIR)/synth/stages,$(G1B1_FINAL_NETLIST))

# Before either respin: slack through the allocator cells that it rewires and the
# nearest free spares, on B0's and on the grade's routed database.
.PHONY: b1-room

b1-room: $(B0_FINAL_DEF)
	$(MAKE) --no-print-directory gds-1g
	mkdir -p $(B1_FLOW_DIR)/logs $(G1B1_FLOW_DIR)/logs
	FLOW_DIR=$(B1_FLOW_DIR) START_DB=$(B0_FINAL_DIR)/$(TOP).odb CHANGES=eco/allocator_b0.tcl \
	    $(call layout_stage,flow/b1_room.tcl,$(B1_FLOW_DIR)/logs/room.log)
	FLOW_DIR=$(G1B1_FLOW_DIR) SDC=$(G1_SDC) SETTINGS=$(G1_SETTINGS) START_DB=$(G1_FLOW_DIR)/final/$(TOP).odb \
	    CHANGES=eco/allocator_1g.tcl $(call layout_stage,flow/b1_room.tcl,$(G1B1_FLOW_DIR)/logs/room.log)
	grep -h '^room:' $(B1_FLOW_DIR)/logs/room.log $(G1B1_FLOW_DIR)/logs/room.log

# Reference netlists of the two sign-off configurations: B0's and the grade's
# synthesized netlists with the same allocator fix made by moving pins. A fresh
# synthesis of the B1 RTL leaves u_ack_ingress.ack_read_intact undecided in the
# sign-off's comparison of the final netlist with it, so each configuration takes
# the synthesis from which its layout descends. b1-reference-equiv proves both
# equal to the fresh synthesis, which b1-equiv holds against the B1 RTL.
B1_REFERENCE = $(B1_DIR)/reference/$(TOP).v
G1B1_REFERENCE = $(G1B1_DIR)/reference/$(TOP).v
G1_NETLIST = $(G1_FLOW_DIR)/synth/$(TOP).v

.PHONY: b1-reference 1g-b1-reference b1-reference-equiv

b1-reference: $(B1_REFERENCE)

$(B1_REFERENCE): $(B0_NETLIST) eco/allocator_b0_synth.tcl scripts/netlist_pins.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/netlist_pins.py --netlist $(B0_NETLIST) --changes eco/allocator_b0_synth.tcl --out $@ \
	    > $(B1_DIR)/reference/pins.log || { tail -3 $(B1_DIR)/reference/pins.log; exit 1; }
	tail -1 $(B1_DIR)/reference/pins.log

1g-b1-reference:
	$(MAKE) --no-print-directory synth-1g
	$(MAKE) --no-print-directory $(G1B1_REFERENCE)

$(G1B1_REFERENCE): $(G1_NETLIST) eco/allocator_1g_synth.tcl scripts/netlist_pins.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/netlist_pins.py --netlist $(G1_NETLIST) --changes eco/allocator_1g_synth.tcl --out $@ \
	    > $(G1B1_DIR)/reference/pins.log || { tail -3 $(G1B1_DIR)/reference/pins.log; exit 1; }
	tail -1 $(G1B1_DIR)/reference/pins.log

b1-reference-equiv: $(B1_NETLIST) $(B1_REFERENCE)
	$(MAKE) --no-print-directory 1g-b1-reference
	$(call netlist_equivalence_check,$(B1_DIR)/reference/equiv,$(B1_NETLIST),$(B1_REFERENCE))
	$(call netlist_equivalence_check,$(G1B1_DIR)/reference/equiv,$(B1_NETLIST),$(G1B1_REFERENCE))

# The bad table names a pin outside the tree of its row, and the target passes only
# when the pin mover refuses it and writes nothing.
.PHONY: b1-reference-bad

b1-reference-bad: $(B0_NETLIST)
	mkdir -p $(B1_DIR)/cases
	rm -f $(B1_DIR)/cases/wrong_pin.v
	@status=0; $(PYTHON) scripts/netlist_pins.py --netlist $(B0_NETLIST) --changes tests/cases/allocator_wrong_pin.tcl \
	    --out $(B1_DIR)/cases/wrong_pin.v > $(B1_DIR)/cases/wrong_pin.log 2>&1 || status=$$?; \
	cat $(B1_DIR)/cases/wrong_pin.log; \
	if [ $$status -eq 0 ] || [ -e $(B1_DIR)/cases/wrong_pin.v ] \
	        || ! grep -q '^FAIL _45609_/A2 is on .*, outside the second_live tree' $(B1_DIR)/cases/wrong_pin.log; then \
	    echo "b1-reference-bad: the pin outside its tree went unseen (exit $$status)"; exit 1; \
	fi; echo "b1-reference-bad: the pin outside its tree was refused"

# The respin with a row whose pin is outside its tree must stop before it moves a
# pin or writes a database.
.PHONY: b1-layout-bad

b1-layout-bad: $(B0_FINAL_DEF)
	mkdir -p $(B1_DIR)/cases/flow/logs
	rm -f $(B1_DIR)/cases/flow/11_wrong_pin.odb
	@status=0; FLOW_DIR=$(B1_DIR)/cases/flow START_DB=$(B0_FINAL_DIR)/$(TOP).odb FINAL_DIR=$(B1_DIR)/cases/final \
	    $(call layout_stage_status,tests/cases/respin_wrong_pin.tcl,$(B1_DIR)/cases/flow/logs/wrong_pin.log) || status=$$?; \
	grep -h 'respin:' $(B1_DIR)/cases/flow/logs/wrong_pin.log | head -2; \
	if [ $$status -eq 0 ] || [ -e $(B1_DIR)/cases/flow/11_wrong_pin.odb ] || grep -q 'pins moved' $(B1_DIR)/cases/flow/logs/wrong_pin.log \
	        || ! grep -q 'respin: remap7496/A is on .*, outside the second_live tree' $(B1_DIR)/cases/flow/logs/wrong_pin.log; then \
	    echo "b1-layout-bad: the pin outside its tree went unseen (exit $$status)"; exit 1; \
	fi; echo "b1-layout-bad: the respin stopped on the pin outside its tree"
