# hand-off views of both steppings
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_A0_DIR ?= $(FINAL_DIR)
HANDOFF_B0_DIR ?= $(BUILD)/b0/flow/final
HANDOFF_RESPIN ?= $(sort $(wildcard eco/*.tcl eco/*.patch))

# constraints and timing models by mode and corner
HANDOFF_SCENES = $(foreach mode,func shift,$(foreach corner,ss tt ff,$(mode)_$(corner)))
scene_mode = $(firstword $(subst _, ,$(1)))
scene_corner = $(lastword $(subst _, ,$(1)))

.PHONY: handoff handoff-a0 handoff-b0 handoff-bad

handoff: handoff-a0 handoff-b0
handoff-a0: $(HANDOFF_DIR)/a0/manifest.json
handoff-b0: $(HANDOFF_DIR)/b0/manifest.json

# The views of one stepping:
# $(call handoff_views,STEPPING,LAYOUT_DIR,RESPIN_FILES,MANIFEST_OPTIONS,REPORTS).
# Every view is made again when a file of the final layout changes, which the
# checksums tell, whatever the folder, and the manifest when the list of respin
# scripts changes.
define handoff_views
$(HANDOFF_LOGS)/$(1)/layout.sha256: $(2)/$(TOP).gds FORCE
	@mkdir -p $$(@D)
	@cd $(2) && sha256sum $(TOP).odb $(TOP).spef $(TOP).v $(TOP).gds > $$(abspath $$@).new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(HANDOFF_LOGS)/$(1)/respin: FORCE
	@mkdir -p $$(@D)
	@echo '$(3)' | cmp -s - $$@ || echo '$(3)' > $$@

$(addprefix $(HANDOFF_DIR)/$(1)/$(TOP).,gds v spef): $(HANDOFF_DIR)/$(1)/$(TOP).%: $(HANDOFF_LOGS)/$(1)/layout.sha256
	@mkdir -p $$(@D)
	cp $(2)/$(TOP).$$* $$@

$(HANDOFF_DIR)/$(1)/$(TOP).lef: $(HANDOFF_LOGS)/$(1)/layout.sha256 flow/handoff_abstract.tcl $(SETTINGS)
	@mkdir -p $$(@D)
	LAYOUT_DIR=$(2) HANDOFF_LEF=$$@ PINS_LEF=$(HANDOFF_LOGS)/$(1)/pins.lef \
	    $$(call layout_stage,flow/handoff_abstract.tcl,$(HANDOFF_LOGS)/$(1)/abstract.log)

$(HANDOFF_DIR)/$(1)/$(TOP)_%.sdc: $(HANDOFF_LOGS)/$(1)/layout.sha256 $(SDC) flow/handoff_sdc.tcl flow/handoff_setup.tcl
	@mkdir -p $$(@D)
	LAYOUT_DIR=$(2) MODE=$$(call scene_mode,$$*) CORNER=$$(call scene_corner,$$*) HANDOFF_SDC=$$@ \
	    FIGURES=$(HANDOFF_LOGS)/$(1)/reference_$$*.txt \
	    $$(call layout_stage,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1)/sdc_$$*.log)

$(HANDOFF_LOGS)/$(1)/check_%.txt: $(HANDOFF_DIR)/$(1)/$(TOP)_%.sdc flow/handoff_sdc_check.tcl flow/handoff_setup.tcl
	LAYOUT_DIR=$(2) CORNER=$$(call scene_corner,$$*) HANDOFF_SDC=$$< \
	    REFERENCE=$(HANDOFF_LOGS)/$(1)/reference_$$*.txt FIGURES=$(HANDOFF_LOGS)/$(1)/figures_$$*.txt SUMMARY=$$@ \
	    $$(call layout_stage,flow/handoff_sdc_check.tcl,$(HANDOFF_LOGS)/$(1)/check_$$*.log)

$(HANDOFF_DIR)/$(1)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(1)/$(TOP)_%.sdc $(HANDOFF_LOGS)/$(1)/check_%.txt \
        flow/handoff_model.tcl flow/handoff_setup.tcl
	LAYOUT_DIR=$(2) CORNER=$$(call scene_corner,$$*) HANDOFF_SDC=$$< \
	    MODEL_SDC=$(HANDOFF_LOGS)/$(1)/model_$$*.sdc MODEL=$$@ \
	    $$(call layout_stage,flow/handoff_model.tcl,$(HANDOFF_LOGS)/$(1)/model_$$*.log)

$(HANDOFF_DIR)/$(1)/manifest.json: $(addprefix $(HANDOFF_DIR)/$(1)/$(TOP),.gds .v .spef .lef \
        $(foreach scene,$(HANDOFF_SCENES),_$(scene).sdc _$(scene).lib)) \
        $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_LOGS)/$(1)/check_$(scene).txt) scripts/handoff_manifest.py $(3) \
        $(HANDOFF_LOGS)/$(1)/respin $(addprefix $(HANDOFF_DIR)/$(1)/,$(5))
	rm -rf $$(@D)/eco $$@
	mkdir $$(@D)/eco
	$(if $(3),cp $(3) $$(@D)/eco/)
	$(PYTHON) scripts/handoff_manifest.py --folder $$(@D) --stepping $(1) --layout $(2) \
	    --layout-sums $(HANDOFF_LOGS)/$(1)/layout.sha256 \
	    --checks $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_LOGS)/$(1)/check_$(scene).txt) $(4) \
	    $(if $(5),--reports $(5)) --out $$@
endef

$(eval $(call handoff_views,a0,$(HANDOFF_A0_DIR),,--base))
$(eval $(call handoff_views,b0,$(HANDOFF_B0_DIR),$(HANDOFF_RESPIN),--respin $(HANDOFF_RESPIN),layer_comparison.txt))

# B0's folder also holds the layer comparison with A0.
$(HANDOFF_DIR)/b0/layer_comparison.txt: $(HANDOFF_LOGS)/a0/layout.sha256 $(HANDOFF_LOGS)/b0/layout.sha256 scripts/compare_layers.py
	@mkdir -p $(@D)
	set -o pipefail; $(COMPARE_LAYERS) --a0 $(HANDOFF_A0_DIR)/$(TOP).gds --b0 $(HANDOFF_B0_DIR)/$(TOP).gds > $@.new
	mv $@.new $@

# Each fault must be found by its check: a tighter input budget and a sourced helper
# by the constraint check, and a missing supply pin, a sourced helper and a missing
# timing model by the manifest.
HANDOFF_CASES = $(HANDOFF_DIR)/cases

handoff-bad: $(HANDOFF_DIR)/a0/manifest.json
	mkdir -p $(HANDOFF_CASES)
	$(PYTHON) tests/cases/handoff_faults.py $(HANDOFF_DIR)/a0 $(HANDOFF_CASES)/a0
	! ( LAYOUT_DIR=$(HANDOFF_A0_DIR) CORNER=ss HANDOFF_SDC=$(HANDOFF_CASES)/a0/$(TOP)_func_ss.sdc \
	    REFERENCE=$(HANDOFF_LOGS)/a0/reference_func_ss.txt FIGURES=$(HANDOFF_CASES)/figures_func_ss.txt \
	    SUMMARY=$(HANDOFF_CASES)/check_func_ss.txt $(call layout_stage,flow/handoff_sdc_check.tcl,$(HANDOFF_CASES)/budget.log) )
	grep -A1 '^FAIL sdc check: 1 of' $(HANDOFF_CASES)/budget.log
	! ( LAYOUT_DIR=$(HANDOFF_A0_DIR) CORNER=tt HANDOFF_SDC=$(HANDOFF_CASES)/a0/$(TOP)_func_tt.sdc \
	    REFERENCE=$(HANDOFF_LOGS)/a0/reference_func_tt.txt FIGURES=$(HANDOFF_CASES)/figures_func_tt.txt \
	    SUMMARY=$(HANDOFF_CASES)/check_func_tt.txt $(call layout_stage,flow/handoff_sdc_check.tcl,$(HANDOFF_CASES)/helper.log) )
	grep 'loads the clock arrival helper' $(HANDOFF_CASES)/helper.log
	! $(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_CASES)/a0 --stepping a0 --layout $(HANDOFF_A0_DIR) \
	    --layout-sums $(HANDOFF_LOGS)/a0/layout.sha256 --checks $(HANDOFF_LOGS)/a0/check_*.txt --base \
	    --out $(HANDOFF_CASES)/a0/manifest.json > $(HANDOFF_CASES)/manifest.log
	cat $(HANDOFF_CASES)/manifest.log
	grep -q 'has no ground pin VSS on M7' $(HANDOFF_CASES)/manifest.log
	grep -q 'func_tt.sdc reads another file' $(HANDOFF_CASES)/manifest.log
	grep -q 'shift_tt.lib is missing' $(HANDOFF_CASES)/manifest.log
	test $$(grep -c '^FAIL' $(HANDOFF_CASES)/manifest.log) -eq 3
	@echo "handoff-bad: every fault was found"
