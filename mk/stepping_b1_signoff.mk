# sign-off inputs and own checks of stepping B1 and grade B1
B1_SIGNOFF_CONFIG = signoff/yelm_rpe_b1.toml
G1B1_SIGNOFF_CONFIG = signoff/yelm_rpe_1g_b1.toml
SIGNOFF_B1_OUT = $(BUILD)/signoff/b1
SIGNOFF_1G_B1_OUT = $(BUILD)/signoff/1g_b1
B1_CHECK_DIR = $(B1_DIR)/checks
G1B1_CHECK_DIR = $(G1B1_DIR)/checks
B1_SPARES = $(B1_FLOW_DIR)/11_allocator_spares.txt
G1B1_SPARES = $(G1B1_FLOW_DIR)/9_allocator_spares.txt
B1_SPARE_LISTS = $(B0_SPARE_LISTS) allocator=$(B1_SPARES)
G1B1_SPARE_LISTS = allocator=$(G1B1_SPARES)

# The grade's layout has no rule in this make, so every grade B1 target starts
# with the grade's own make through 1g-b1-layout.
G1B1_LAYOUT = $(MAKE) --no-print-directory 1g-b1-layout

.PHONY: b1-power-sources 1g-b1-power-sources
.PHONY: check-spares-b1 check-spares-b1-bad check-spares-1g-b1 check-spares-1g-b1-bad
.PHONY: compare-layers-b1 compare-layers-b1-bad compare-layers-1g-b1 compare-layers-1g-b1-bad
.PHONY: frozen-except-b1 check-frozen-except-b1 check-frozen-except-b1-bad
.PHONY: frozen-except-1g-b1 check-frozen-except-1g-b1 check-frozen-except-1g-b1-bad
.PHONY: scan-shift-b1 sim-four-state-b1 scan-shift-1g-b1 sim-four-state-1g-b1
.PHONY: signoff-scripts-b1 signoff-scripts-1g-b1

# Both respins keep the grid of their start, so the IR-drop sources stay the same.
b1-power-sources: $(B1_FINAL_DEF)
	$(PYTHON) scripts/power_sources.py --def $(B1_FINAL_DEF) --config $(B1_SIGNOFF_CONFIG)

1g-b1-power-sources:
	$(G1B1_LAYOUT)
	$(PYTHON) scripts/power_sources.py --def $(G1B1_FINAL_DEF) --config $(G1B1_SIGNOFF_CONFIG)

# spare cells of each change against the layout before every change: A0 for B1,
# whose lists are B0's two and its own, and the grade for grade B1
COUNT_SPARES = $(PYTHON) scripts/count_spares.py

check-spares-b1: $(B1_FINAL_DEF)
	$(COUNT_SPARES) --first $(A0_FINAL_DEF) --respin $(B1_FINAL_DEF) $(addprefix --change ,$(B1_SPARE_LISTS))

check-spares-1g-b1:
	$(G1B1_LAYOUT)
	$(COUNT_SPARES) --first $(G1_FINAL_DEF) --respin $(G1B1_FINAL_DEF) $(addprefix --change ,$(G1B1_SPARE_LISTS))

# The allocator change takes no spare, so each bad case moves the inputs of 31
# free OAI22 spares onto a net that the change rewires and lists them for it. The
# target passes only when the count fails on exactly that.
# $(call spares_bad_case,NAME,FIRST_DEF,RESPIN_DEF,ALLOCATOR_LIST,OTHER_CHANGES,NET,FOLDER)
define spares_bad_case
	@mkdir -p $(7)
	$(PYTHON) tests/cases/extra_spares.py $(3) $(4) $(7)/extra_spares.def $(7)/allocator_spares.txt \
	    --join '$(6)' $(foreach change,$(5),--taken $(lastword $(subst =, ,$(change))))
	@status=0; $(COUNT_SPARES) --first $(2) --respin $(7)/extra_spares.def $(addprefix --change ,$(5)) \
	    --change allocator=$(7)/allocator_spares.txt > $(7)/spares.log || status=$$?; \
	grep '^FAIL' $(7)/spares.log || true; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL allocator spares: 31 taken' $(7)/spares.log \
	        || [ $$(grep -c '^FAIL' $(7)/spares.log) -ne 1 ]; then \
	    echo "$(1): 31 spares for one change went unseen (exit $$status)"; exit 1; \
	fi; \
	echo "$(1): 31 spares for one change were found"
endef

# nets that the bad cases change, each rewired by its respin and with a new V1 via
B1_BAD_NET = _32992_
G1B1_BAD_NET = _32918_

check-spares-b1-bad: $(B1_FINAL_DEF)
	$(call spares_bad_case,$@,$(A0_FINAL_DEF),$(B1_FINAL_DEF),$(B1_SPARES),$(B0_SPARE_LISTS),$(B1_BAD_NET),$(B1_CHECK_DIR)/spares_bad)

check-spares-1g-b1-bad:
	$(G1B1_LAYOUT)
	$(call spares_bad_case,$@,$(G1_FINAL_DEF),$(G1B1_FINAL_DEF),$(G1B1_SPARES),,$(G1B1_BAD_NET),$(G1B1_CHECK_DIR)/spares_bad)

# layer comparison through M1: B1 against A0, grade B1 against the grade
# $(call compare_b1,GDS) and $(call compare_1g_b1,GDS)
compare_b1 = $(COMPARE_LAYERS) --reference $(A0_GDS) --respin $(1) --names A0,B1
compare_1g_b1 = $(COMPARE_LAYERS) --reference $(G1_FINAL_GDS) --respin $(1) --names 'grade,grade B1'

compare-layers-b1: $(B1_FINAL_GDS)
	$(MAKE) --no-print-directory $(A0_GDS)
	mkdir -p $(B1_CHECK_DIR)/compare
	set -o pipefail; $(call compare_b1,$(B1_FINAL_GDS)) | tee $(B1_CHECK_DIR)/compare/layers.txt

compare-layers-1g-b1:
	$(G1B1_LAYOUT)
	mkdir -p $(G1B1_CHECK_DIR)/compare
	set -o pipefail; $(call compare_1g_b1,$(G1B1_FINAL_GDS)) | tee $(G1B1_CHECK_DIR)/compare/layers.txt

# Each bad respin is the real one with one M1 shape added, and the target passes
# only when the comparison fails on M1 and on no other layer.
# $(call compare_bad_case,NAME,RESPIN_GDS,COMPARISON,FOLDER)
define compare_bad_case
	@mkdir -p $(4)
	$(PYTHON_EXE) tests/cases/extra_metal_shape.py $(2) $(4)/extra_m1.gds
	@status=0; $(call $(3),$(4)/extra_m1.gds) > $(4)/extra_m1.txt || status=$$?; \
	grep '^FAIL' $(4)/extra_m1.txt || true; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL [0-9]*/0 M1 drawing:' $(4)/extra_m1.txt \
	        || [ $$(grep -c '^FAIL [0-9]' $(4)/extra_m1.txt) -ne 1 ]; then \
	    echo "$(1): the added M1 shape went unseen (exit $$status)"; exit 1; \
	fi; \
	echo "$(1): the added M1 shape was found"
endef

compare-layers-b1-bad: $(B1_FINAL_GDS)
	$(MAKE) --no-print-directory $(A0_GDS)
	$(call compare_bad_case,$@,$(B1_FINAL_GDS),compare_b1,$(B1_CHECK_DIR)/compare_bad)

compare-layers-1g-b1-bad:
	$(G1B1_LAYOUT)
	$(call compare_bad_case,$@,$(G1B1_FINAL_GDS),compare_1g_b1,$(G1B1_CHECK_DIR)/compare_bad)

# The frozen check's exception of each respin: the nets that its allocator script
# records and whose V1 vias differ from its start, written into its configuration
# by frozen-except-b1 and frozen-except-1g-b1. The check fails when the list is
# not the one generated now, when an M1 wire, M1 special-net shape or fill
# differs, or when an unrecorded net changes.
# $(call frozen_except_b1,FINAL_DEF) and $(call frozen_except_1g_b1,FINAL_DEF)
frozen_except_b1 = $(PYTHON) scripts/frozen_except.py --start $(B0_FINAL_DEF) --final $(1) --names B0,B1 \
    --nets allocator=$(B1_FLOW_DIR)/11_allocator_nets.txt --config $(B1_SIGNOFF_CONFIG) --make-target frozen-except-b1
frozen_except_1g_b1 = $(PYTHON) scripts/frozen_except.py --start $(G1_FINAL_DEF) --final $(1) --names 'grade,grade B1' \
    --nets allocator=$(G1B1_FLOW_DIR)/9_allocator_nets.txt --config $(G1B1_SIGNOFF_CONFIG) \
    --make-target frozen-except-1g-b1

frozen-except-b1: $(B1_FINAL_DEF)
	@mkdir -p $(B1_CHECK_DIR)
	$(call frozen_except_b1,$(B1_FINAL_DEF)) --report $(B1_CHECK_DIR)/m1_changes.txt

check-frozen-except-b1: $(B1_FINAL_DEF)
	@mkdir -p $(B1_CHECK_DIR)
	$(call frozen_except_b1,$(B1_FINAL_DEF)) --report $(B1_CHECK_DIR)/m1_changes.txt --check

frozen-except-1g-b1:
	$(G1B1_LAYOUT)
	@mkdir -p $(G1B1_CHECK_DIR)
	$(call frozen_except_1g_b1,$(G1B1_FINAL_DEF)) --report $(G1B1_CHECK_DIR)/m1_changes.txt

check-frozen-except-1g-b1:
	$(G1B1_LAYOUT)
	@mkdir -p $(G1B1_CHECK_DIR)
	$(call frozen_except_1g_b1,$(G1B1_FINAL_DEF)) --report $(G1B1_CHECK_DIR)/m1_changes.txt --check

# Each bad DEF has one M1 wire added to a net that the respin rewires, and the
# target passes only when the check fails on that wire.
# $(call frozen_bad_case,NAME,FINAL_DEF,NET,CHECK,FOLDER)
define frozen_bad_case
	@mkdir -p $(5)
	$(PYTHON) tests/cases/m1_wire_def.py $(2) '$(3)' $(5)/m1_wire.def
	@status=0; $(call $(4),$(5)/m1_wire.def) --report $(5)/m1_wire_changes.txt --check > $(5)/m1_wire.txt 2>&1 \
	    || status=$$?; grep FAIL $(5)/m1_wire.txt || true; \
	if [ $$status -ne 1 ] || ! grep -qF 'FAIL net $(3): M1 wire new' $(5)/m1_wire.txt; then \
	    echo "$(1): the added M1 wire went unseen (exit $$status)"; exit 1; \
	fi; echo "$(1): the added M1 wire was found"
endef

check-frozen-except-b1-bad: $(B1_FINAL_DEF)
	$(call frozen_bad_case,$@,$(B1_FINAL_DEF),$(B1_BAD_NET),frozen_except_b1,$(B1_CHECK_DIR)/frozen_bad)

check-frozen-except-1g-b1-bad:
	$(G1B1_LAYOUT)
	$(call frozen_bad_case,$@,$(G1B1_FINAL_DEF),$(G1B1_BAD_NET),frozen_except_1g_b1,$(G1B1_CHECK_DIR)/frozen_bad)

# scan shift and the four-state reset check on each final netlist; the RTL run is
# on the B1 RTL, which both respins carry
FOUR_STATE_B1_RTL = tb/asap7_cells.sv $(sort $(wildcard macros/*.sv)) $(B1_RTL_FILES) tests/cases/reset_outputs_tb.sv

# $(call four_state_check,FOLDER,FINAL_NETLIST)
define four_state_check
	@mkdir -p $(1)/four_state
	printf '%s\n' $(abspath $(FOUR_STATE_B1_RTL)) > $(1)/four_state/rtl.f
	$(call four_state_simulation,$(1)/four_state/rtl.f,reset_outputs_tb,1) > $(1)/four_state/rtl.log 2>&1 \
	    || { tail -5 $(1)/four_state/rtl.log; exit 1; }
	grep -H 'FOUR-STATE PASS' $(1)/four_state/rtl.log
	grep -E '/(cells|stdcell)/' $(1)/scan_shift/files.f > $(1)/four_state/netlist.f
	printf '%s\n' $(abspath $(sort $(wildcard macros/*.sv)) $(2) tests/cases/reset_outputs_tb.sv) \
	    >> $(1)/four_state/netlist.f
	$(call four_state_simulation,$(1)/four_state/netlist.f,reset_outputs_tb,1) -nospecify \
	    > $(1)/four_state/netlist.log 2>&1 || { tail -5 $(1)/four_state/netlist.log; exit 1; }
	grep -H 'FOUR-STATE PASS' $(1)/four_state/netlist.log
endef

scan-shift-b1: $(B1_FINAL_DEF)
	$(PYTHON) scripts/scan_shift.py --netlist $(B1_FINAL_NETLIST) --work $(B1_CHECK_DIR)/scan_shift \
	    --simulator '$(GATE_SIMULATION)'

sim-four-state-b1: $(B1_FINAL_DEF) $(B1_RTL_FILES) scan-shift-b1
	$(call four_state_check,$(B1_CHECK_DIR),$(B1_FINAL_NETLIST))

scan-shift-1g-b1:
	$(G1B1_LAYOUT)
	$(PYTHON) scripts/scan_shift.py --netlist $(G1B1_FINAL_NETLIST) --work $(G1B1_CHECK_DIR)/scan_shift \
	    --simulator '$(GATE_SIMULATION)'

sim-four-state-1g-b1: $(B1_RTL_FILES) scan-shift-1g-b1
	$(call four_state_check,$(G1B1_CHECK_DIR),$(G1B1_FINAL_NETLIST))

# Every check runs, and the target fails if one of them failed.
SIGNOFF_B1_SCRIPTS = check-spares-b1 check-spares-b1-bad compare-layers-b1 compare-layers-b1-bad \
    check-frozen-except-b1 check-frozen-except-b1-bad b1-equiv b1-reference-equiv b1-reference-bad b1-layout-bad \
    scan-shift-b1 sim-four-state-b1
SIGNOFF_1G_B1_SCRIPTS = check-spares-1g-b1 check-spares-1g-b1-bad compare-layers-1g-b1 compare-layers-1g-b1-bad \
    check-frozen-except-1g-b1 check-frozen-except-1g-b1-bad 1g-b1-equiv scan-shift-1g-b1 sim-four-state-1g-b1

# $(call run_checks,NAME,TARGETS)
define run_checks
	@failed=""; for target in $(2); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi; \
	echo "$(1): all passed"
endef

signoff-scripts-b1: $(B1_FINAL_GDS)
	$(call run_checks,$@,$(SIGNOFF_B1_SCRIPTS))

signoff-scripts-1g-b1:
	$(G1B1_LAYOUT)
	$(call run_checks,$@,$(SIGNOFF_1G_B1_SCRIPTS))
