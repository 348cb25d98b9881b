# hand-off views of the steppings A0, B0, B1 and C0, the 1.0 GHz grade and grade B1
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_A0_DIR ?= $(FINAL_DIR)
HANDOFF_B0_DIR ?= $(BUILD)/b0/flow/final
HANDOFF_B1_DIR ?= $(BUILD)/b1/flow/final
HANDOFF_1G_DIR ?= $(BUILD)/1g/flow/final
HANDOFF_1G_B1_DIR ?= $(BUILD)/1g_b1/flow/final
HANDOFF_C0_DIR ?= $(BUILD)/c0/flow/final

# mk/layout_c0.mk names the same file, but make reads it after this one
HANDOFF_C0_SETTINGS = flow/settings_c0.tcl

# Each folder's eco/ holds the scripts and patches that lead from its start to it:
# B1's take A0 through B0, and grade B1's take the grade's own layout.
HANDOFF_RESPIN ?= eco/epoch_hit.patch eco/respin_epoch.tcl eco/respin_sticky.tcl eco/sticky_residue.patch
HANDOFF_ALLOCATOR = eco/allocator_rewire.tcl eco/allocator_step.patch
HANDOFF_B1_RESPIN ?= $(sort $(HANDOFF_RESPIN) $(HANDOFF_ALLOCATOR) eco/allocator_b0.tcl eco/respin_b1.tcl)
HANDOFF_1G_B1_RESPIN ?= $(sort $(HANDOFF_ALLOCATOR) eco/allocator_1g.tcl eco/respin_1g_b1.tcl)
HANDOFF_1G_B1_OPTIONS = --grade --start grade --respin $(HANDOFF_1G_B1_RESPIN)
HANDOFF_1G_B1_REPORTS = layer_comparison.txt dropin_check.txt

# constraints and timing models by mode and corner
HANDOFF_SCENES = $(foreach mode,func shift,$(foreach corner,ss tt ff,$(mode)_$(corner)))
scene_mode = $(firstword $(subst _, ,$(1)))
scene_corner = $(lastword $(subst _, ,$(1)))

.PHONY: handoff handoff-a0 handoff-b0 handoff-b1 handoff-c0 handoff-1g handoff-1g-b1 handoff-bad

handoff: handoff-a0 handoff-b0 handoff-b1 handoff-c0 handoff-1g handoff-1g-b1
handoff-a0: $(HANDOFF_DIR)/a0/manifest.json
handoff-b0: $(HANDOFF_DIR)/b0/manifest.json
handoff-b1: $(HANDOFF_DIR)/b1/manifest.json
handoff-1g: $(HANDOFF_DIR)/1g/manifest.json

# Grade B1 starts from the grade's layout, which this make can't build, so the
# layout comes first and the folder from a second make.
handoff-1g-b1:
	$(MAKE) --no-print-directory 1g-b1-layout
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/1g_b1/manifest.json

# C0's layout comes from its own sub-make in the same way.
handoff-c0:
	$(MAKE) --no-print-directory gds-c0
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/c0/manifest.json

# The views of one layout:
# $(call handoff_views,NAME,LAYOUT_DIR,RESPIN_FILES,MANIFEST_OPTIONS,REPORTS,SDC,SETTINGS).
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

$(HANDOFF_DIR)/$(1)/$(TOP).lef: $(HANDOFF_LOGS)/$(1)/layout.sha256 flow/handoff_abstract.tcl $(7)
	@mkdir -p $$(@D)
	SDC=$(6) SETTINGS=$(7) LAYOUT_DIR=$(2) HANDOFF_LEF=$$@ PINS_LEF=$(HANDOFF_LOGS)/$(1)/pins.lef \
	    $$(call layout_stage,flow/handoff_abstract.tcl,$(HANDOFF_LOGS)/$(1)/abstract.log)

$(HANDOFF_DIR)/$(1)/$(TOP)_%.sdc: $(HANDOFF_LOGS)/$(1)/layout.sha256 $(6) flow/handoff_sdc.tcl flow/handoff_setup.tcl
	@mkdir -p $$(@D)
	SDC=$(6) SETTINGS=$(7) LAYOUT_DIR=$(2) MODE=$$(call scene_mode,$$*) CORNER=$$(call scene_corner,$$*) HANDOFF_SDC=$$@ \
	    FIGURES=$(HANDOFF_LOGS)/$(1)/reference_$$*.txt \
	    $$(call layout_stage,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1)/sdc_$$*.log)

$(HANDOFF_LOGS)/$(1)/check_%.txt: $(HANDOFF_DIR)/$(1)/$(TOP)_%.sdc flow/handoff_sdc_check.tcl flow/handoff_setup.tcl
	SDC=$(6) SETTINGS=$(7) LAYOUT_DIR=$(2) CORNER=$$(call scene_corner,$$*) HANDOFF_SDC=$$< \
	    REFERENCE=$(HANDOFF_LOGS)/$(1)/reference_$$*.txt FIGURES=$(HANDOFF_LOGS)/$(1)/figures_$$*.txt SUMMARY=$$@ \
	    $$(call layout_stage,flow/handoff_sdc_check.tcl,$(HANDOFF_LOGS)/$(1)/check_$$*.log)

$(HANDOFF_DIR)/$(1)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(1)/$(TOP)_%.sdc $(HANDOFF_LOGS)/$(1)/check_%.txt \
        flow/handoff_model.tcl flow/handoff_setup.tcl
	SDC=$(6) SETTINGS=$(7) LAYOUT_DIR=$(2) CORNER=$$(call scene_corner,$$*) HANDOFF_SDC=$$< \
	    MODEL_SDC=$(HANDOFF_LOGS)/$(1)/model_$$*.sdc MODEL=$$@ \
	    $$(call layout_stage,flow/handoff_model.tcl,$(HANDOFF_LOGS)/$(1)/model_$$*.log)

$(HANDOFF_DIR)/$(1)/manifest.json: $(addprefix $(HANDOFF_DIR)/$(1)/$(TOP),.gds .v .spef .lef \
        $(foreach scene,$(HANDOFF_SCENES),_$(scene).sdc _$(scene).lib)) \
        $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_LOGS)/$(1)/check_$(scene).txt) scripts/handoff_manifest.py $(3) \
        $(HANDOFF_LOGS)/$(1)/respin $(addprefix $(HANDOFF_DIR)/$(1)/,spare_map.json $(5))
	rm -rf $$(@D)/eco $$@
	mkdir $$(@D)/eco
	$(if $(3),cp $(3) $$(@D)/eco/)
	$(PYTHON) scripts/handoff_manifest.py --folder $$(@D) --stepping $(1) --layout $(2) \
	    --layout-sums $(HANDOFF_LOGS)/$(1)/layout.sha256 \
	    --checks $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_LOGS)/$(1)/check_$(scene).txt) $(4) \
	    $(if $(5),--reports $(5)) --out $$@
endef

$(eval $(call handoff_views,a0,$(HANDOFF_A0_DIR),,--base,,$(SDC),$(SETTINGS)))
$(eval $(call handoff_views,b0,$(HANDOFF_B0_DIR),$(HANDOFF_RESPIN),--respin $(HANDOFF_RESPIN),layer_comparison.txt,$(SDC),$(SETTINGS)))
$(eval $(call handoff_views,1g,$(HANDOFF_1G_DIR),,--grade,dropin_check.txt,$(G1_SDC),$(G1_SETTINGS)))
$(eval $(call handoff_views,b1,$(HANDOFF_B1_DIR),$(HANDOFF_B1_RESPIN),--respin $(HANDOFF_B1_RESPIN),layer_comparison.txt,$(SDC),$(SETTINGS)))
$(eval $(call handoff_views,1g_b1,$(HANDOFF_1G_B1_DIR),$(HANDOFF_1G_B1_RESPIN),$(HANDOFF_1G_B1_OPTIONS),$(HANDOFF_1G_B1_REPORTS),$(G1_SDC),$(G1_SETTINGS)))
$(eval $(call handoff_views,c0,$(HANDOFF_C0_DIR),,--anew,dropin_check.txt,$(SDC),$(HANDOFF_C0_SETTINGS)))

# The grade's layout is built by the grade's own make, which reads this file too.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(G1_FLOW_DIR)))
$(HANDOFF_1G_DIR)/$(TOP).gds: rtl-1g
	$(G1_MAKE) gds
endif

# The folders of B0 and B1 also hold the layer comparison with A0, and grade B1's
# the one with the grade.
$(HANDOFF_DIR)/b0/layer_comparison.txt: $(HANDOFF_LOGS)/a0/layout.sha256 $(HANDOFF_LOGS)/b0/layout.sha256 scripts/compare_layers.py
	@mkdir -p $(@D)
	set -o pipefail; $(COMPARE_LAYERS) --a0 $(HANDOFF_A0_DIR)/$(TOP).gds --b0 $(HANDOFF_B0_DIR)/$(TOP).gds > $@.new
	mv $@.new $@

$(HANDOFF_DIR)/b1/layer_comparison.txt: $(HANDOFF_LOGS)/a0/layout.sha256 $(HANDOFF_LOGS)/b1/layout.sha256 scripts/compare_layers.py
	@mkdir -p $(@D)
	set -o pipefail; $(COMPARE_LAYERS) --reference $(HANDOFF_A0_DIR)/$(TOP).gds --respin $(HANDOFF_B1_DIR)/$(TOP).gds \
	    --names A0,B1 > $@.new
	mv $@.new $@

$(HANDOFF_DIR)/1g_b1/layer_comparison.txt: $(HANDOFF_LOGS)/1g/layout.sha256 $(HANDOFF_LOGS)/1g_b1/layout.sha256 \
        scripts/compare_layers.py
	@mkdir -p $(@D)
	set -o pipefail; $(COMPARE_LAYERS) --reference $(HANDOFF_1G_DIR)/$(TOP).gds --respin $(HANDOFF_1G_B1_DIR)/$(TOP).gds \
	    --names 'grade,grade B1' > $@.new
	mv $@.new $@

# Each fault must be found by its check, in the folders of A0, B1, the grade and
# grade B1: a tighter input budget and a sourced helper by the constraint check,
# and a missing supply pin, a sourced helper and a missing timing model by the
# manifest. The respin scripts in eco/ are carried over as they are.
# $(call handoff_faults,NAME,LAYOUT_DIR,MANIFEST_OPTIONS,REPORTS)
HANDOFF_CASES = $(HANDOFF_DIR)/cases

define handoff_faults
	mkdir -p $(HANDOFF_CASES)/logs_$(1)
	$(PYTHON) tests/cases/handoff_faults.py $(HANDOFF_DIR)/$(1) $(HANDOFF_CASES)/$(1)
	! ( LAYOUT_DIR=$(2) CORNER=ss HANDOFF_SDC=$(HANDOFF_CASES)/$(1)/$(TOP)_func_ss.sdc \
	    REFERENCE=$(HANDOFF_LOGS)/$(1)/reference_func_ss.txt FIGURES=$(HANDOFF_CASES)/logs_$(1)/figures_func_ss.txt \
	    SUMMARY=$(HANDOFF_CASES)/logs_$(1)/check_func_ss.txt \
	    $(call layout_stage,flow/handoff_sdc_check.tcl,$(HANDOFF_CASES)/logs_$(1)/budget.log) )
	grep -A1 '^FAIL sdc check: 1 of' $(HANDOFF_CASES)/logs_$(1)/budget.log
	! ( LAYOUT_DIR=$(2) CORNER=tt HANDOFF_SDC=$(HANDOFF_CASES)/$(1)/$(TOP)_func_tt.sdc \
	    REFERENCE=$(HANDOFF_LOGS)/$(1)/reference_func_tt.txt FIGURES=$(HANDOFF_CASES)/logs_$(1)/figures_func_tt.txt \
	    SUMMARY=$(HANDOFF_CASES)/logs_$(1)/check_func_tt.txt \
	    $(call layout_stage,flow/handoff_sdc_check.tcl,$(HANDOFF_CASES)/logs_$(1)/helper.log) )
	grep 'loads the clock arrival helper' $(HANDOFF_CASES)/logs_$(1)/helper.log
	! $(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_CASES)/$(1) --stepping $(1) --layout $(2) \
	    --layout-sums $(HANDOFF_LOGS)/$(1)/layout.sha256 --checks $(HANDOFF_LOGS)/$(1)/check_*.txt $(3) \
	    $(if $(4),--reports $(4)) --out $(HANDOFF_CASES)/$(1)/manifest.json > $(HANDOFF_CASES)/logs_$(1)/manifest.log
	cat $(HANDOFF_CASES)/logs_$(1)/manifest.log
	grep -q 'has no ground pin VSS on M7' $(HANDOFF_CASES)/logs_$(1)/manifest.log
	grep -q 'func_tt.sdc reads another file' $(HANDOFF_CASES)/logs_$(1)/manifest.log
	grep -q 'shift_tt.lib is missing' $(HANDOFF_CASES)/logs_$(1)/manifest.log
	test $$(grep -c '^FAIL' $(HANDOFF_CASES)/logs_$(1)/manifest.log) -eq 3
endef

handoff-bad: $(HANDOFF_DIR)/a0/manifest.json $(HANDOFF_DIR)/1g/manifest.json $(HANDOFF_DIR)/b1/manifest.json \
        handoff-1g-b1
	$(call handoff_faults,a0,$(HANDOFF_A0_DIR),--base,)
	$(call handoff_faults,1g,$(HANDOFF_1G_DIR),--grade,dropin_check.txt)
	$(call handoff_faults,b1,$(HANDOFF_B1_DIR),--respin $(HANDOFF_B1_RESPIN),layer_comparison.txt)
	$(call handoff_faults,1g_b1,$(HANDOFF_1G_B1_DIR),$(HANDOFF_1G_B1_OPTIONS),$(HANDOFF_1G_B1_REPORTS))
	@echo "handoff-bad: every fault was found in the folders of A0, B1, the grade and grade B1"
