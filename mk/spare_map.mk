# spare-cell maps of the final layouts, one in each hand-off folder
SPARE_MAP_CASES = $(HANDOFF_DIR)/cases/spare_map
SPARE_MAP = $(PYTHON) scripts/spare_map.py --spares flow/spares.tcl \
    $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
B0_SPARE_FILES = $(foreach change,$(B0_SPARE_LISTS),$(lastword $(subst =, ,$(change))))
HANDOFF_B1_SPARE_LISTS = $(B0_SPARE_LISTS) allocator=$(BUILD)/b1/flow/11_allocator_spares.txt
HANDOFF_1G_B1_SPARE_LISTS = allocator=$(BUILD)/1g_b1/flow/9_allocator_spares.txt
spare_files = $(foreach change,$(1),$(lastword $(subst =, ,$(change))))

.PHONY: spare-map spare-map-bad

spare-map: $(foreach name,a0 b0 b1 1g,$(HANDOFF_DIR)/$(name)/spare_map.json)
	$(MAKE) --no-print-directory 1g-b1-layout
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/1g_b1/spare_map.json
	$(MAKE) --no-print-directory gds-c0
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/c0/spare_map.json

# A0, the grade and C0 are first layouts, so none of them may have a spare in use.
$(HANDOFF_DIR)/a0/spare_map.json: $(HANDOFF_A0_DIR)/$(TOP).v $(HANDOFF_A0_DIR)/$(TOP).def scripts/spare_map.py flow/spares.tcl
	@mkdir -p $(@D)
	$(SPARE_MAP) --netlist $(HANDOFF_A0_DIR)/$(TOP).v --def $(HANDOFF_A0_DIR)/$(TOP).def --layout-name a0 --out $@

$(HANDOFF_DIR)/1g/spare_map.json: $(HANDOFF_1G_DIR)/$(TOP).v $(HANDOFF_1G_DIR)/$(TOP).def scripts/spare_map.py flow/spares.tcl
	@mkdir -p $(@D)
	$(SPARE_MAP) --netlist $(HANDOFF_1G_DIR)/$(TOP).v --def $(HANDOFF_1G_DIR)/$(TOP).def --layout-name 1g --out $@

$(HANDOFF_DIR)/c0/spare_map.json: $(HANDOFF_C0_DIR)/$(TOP).v $(HANDOFF_C0_DIR)/$(TOP).def scripts/spare_map.py flow/spares.tcl
	@mkdir -p $(@D)
	$(SPARE_MAP) --netlist $(HANDOFF_C0_DIR)/$(TOP).v --def $(HANDOFF_C0_DIR)/$(TOP).def --layout-name c0 --out $@

# B0 must use exactly the spares that the respin scripts listed, and the count
# confirms first that those are the cells whose pins differ from A0.
$(HANDOFF_DIR)/b0/spare_map.json: $(HANDOFF_B0_DIR)/$(TOP).v $(HANDOFF_B0_DIR)/$(TOP).def $(HANDOFF_A0_DIR)/$(TOP).def \
        $(B0_SPARE_FILES) scripts/spare_map.py scripts/count_spares.py flow/spares.tcl
	@mkdir -p $(@D)
	$(PYTHON) scripts/count_spares.py --a0 $(HANDOFF_A0_DIR)/$(TOP).def --b0 $(HANDOFF_B0_DIR)/$(TOP).def \
	    $(addprefix --change ,$(B0_SPARE_LISTS))
	$(SPARE_MAP) --netlist $(HANDOFF_B0_DIR)/$(TOP).v --def $(HANDOFF_B0_DIR)/$(TOP).def --layout-name b0 \
	    $(addprefix --expect-used ,$(B0_SPARE_FILES)) --out $@

# B1 must use exactly the spares of B0's lists and its own, against A0, and grade
# B1 those of its own list, against the grade. The allocator change takes none.
$(HANDOFF_DIR)/b1/spare_map.json: $(HANDOFF_B1_DIR)/$(TOP).v $(HANDOFF_B1_DIR)/$(TOP).def $(HANDOFF_A0_DIR)/$(TOP).def \
        $(call spare_files,$(HANDOFF_B1_SPARE_LISTS)) scripts/spare_map.py scripts/count_spares.py flow/spares.tcl
	@mkdir -p $(@D)
	$(PYTHON) scripts/count_spares.py --first $(HANDOFF_A0_DIR)/$(TOP).def --respin $(HANDOFF_B1_DIR)/$(TOP).def \
	    $(addprefix --change ,$(HANDOFF_B1_SPARE_LISTS))
	$(SPARE_MAP) --netlist $(HANDOFF_B1_DIR)/$(TOP).v --def $(HANDOFF_B1_DIR)/$(TOP).def --layout-name b1 \
	    $(addprefix --expect-used ,$(call spare_files,$(HANDOFF_B1_SPARE_LISTS))) --out $@

$(HANDOFF_DIR)/1g_b1/spare_map.json: $(HANDOFF_1G_B1_DIR)/$(TOP).v $(HANDOFF_1G_B1_DIR)/$(TOP).def \
        $(HANDOFF_1G_DIR)/$(TOP).def $(call spare_files,$(HANDOFF_1G_B1_SPARE_LISTS)) scripts/spare_map.py \
        scripts/count_spares.py flow/spares.tcl
	@mkdir -p $(@D)
	$(PYTHON) scripts/count_spares.py --first $(HANDOFF_1G_DIR)/$(TOP).def --respin $(HANDOFF_1G_B1_DIR)/$(TOP).def \
	    $(addprefix --change ,$(HANDOFF_1G_B1_SPARE_LISTS))
	$(SPARE_MAP) --netlist $(HANDOFF_1G_B1_DIR)/$(TOP).v --def $(HANDOFF_1G_B1_DIR)/$(TOP).def --layout-name 1g_b1 \
	    $(addprefix --expect-used ,$(call spare_files,$(HANDOFF_1G_B1_SPARE_LISTS))) --out $@

# Each bad copy of the A0 netlist holds one fault, and the map must fail on it:
# a spare flop's SI tied low, off its chain, and a cluster without its XOR.
SPARE_MAP_FAULT_FLOP = spare_13_flop
SPARE_MAP_FAULT_CELL = spare_13_xor

spare-map-bad: $(HANDOFF_A0_DIR)/$(TOP).v $(HANDOFF_A0_DIR)/$(TOP).def
	$(PYTHON) tests/cases/spare_map_faults.py $(HANDOFF_A0_DIR)/$(TOP).v $(SPARE_MAP_CASES) \
	    $(SPARE_MAP_FAULT_FLOP) $(SPARE_MAP_FAULT_CELL)
	@set -e; for case in "scan_cut FAIL $(SPARE_MAP_FAULT_FLOP) is on no scan chain" \
	        "missing_cell FAIL $(SPARE_MAP_FAULT_CELL) is missing from cluster"; do \
	    set -- $$case; name=$$1; shift; rm -f $(SPARE_MAP_CASES)/$$name.json; \
	    status=0; $(SPARE_MAP) --netlist $(SPARE_MAP_CASES)/$$name.v --def $(HANDOFF_A0_DIR)/$(TOP).def \
	        --layout-name a0 --out $(SPARE_MAP_CASES)/$$name.json > $(SPARE_MAP_CASES)/$$name.log 2>&1 || status=$$?; \
	    grep '^FAIL' $(SPARE_MAP_CASES)/$$name.log || true; \
	    if [ $$status -ne 1 ] || ! grep -q "^$$*" $(SPARE_MAP_CASES)/$$name.log || [ -e $(SPARE_MAP_CASES)/$$name.json ]; then \
	        echo "spare-map-bad: the fault in $$name went unseen (exit $$status)"; exit 1; \
	    fi; \
	done
	@echo "spare-map-bad: every fault was found"
