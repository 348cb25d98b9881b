PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
FLOW_DIR ?= build/flow
TOP = yelm_rpe
SDC = constraints/yelm_rpe.sdc
SETTINGS = flow/settings.tcl
MACROS = fakeram7_256x34 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x64
RTL_FILES := $(filter-out macros/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# overrides of the top's parameters for trial builds, as NAME=VALUE
PARAMETERS ?=

# Cells that no step may choose, each pattern for its own reason:
#   *xp*_ASAP7*   drives below x1 (xp25 to xp75). Their M1 pins are short stubs a
#                 track apart, so dense regions of them run out of pin access, and
#                 their delay at SS climbs steeply with wire load. The delay cells
#                 HB1xp67 to HB4xp67 fall under it too, and hold repair frees them.
#   *x1p*_ASAP7*  NAND2x1p5 and NOR2x1p5, whose input pins are stubs beside an inner
#                 M1 obstruction, with the same pin-access problem.
# The layout flow adds the flops without a scan twin and the scan flops themselves.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7*

export PLATFORM_DIR FLOW_DIR TOP SDC SETTINGS MACROS PARAMETERS THREADS DONT_USE RTL_FILES

NETLIST = $(FLOW_DIR)/synth/$(TOP).v
FINAL_DIR = $(FLOW_DIR)/final
FINAL_DEF = $(FINAL_DIR)/$(TOP).def
FINAL_GDS = $(FINAL_DIR)/$(TOP).gds

# Synthesis and the equivalence check read one copy of the RTL, so that an edit
# while the flow runs can't give them different revisions.
RTL_COPY = $(addprefix $(FLOW_DIR)/synth/,$(RTL_FILES))
LAYOUT_SETUP = flow/setup.tcl $(SETTINGS)

.PHONY: synth floorplan place clock-tree global-route route eco gds early equiv-place check-floorplan \
    check-floorplan-bad flow-ci layout-picture FORCE

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/4_place.odb
clock-tree: $(FLOW_DIR)/5_cts.odb
global-route: $(FLOW_DIR)/6_global_route.odb
route: $(FLOW_DIR)/7_route.odb
eco: $(FLOW_DIR)/8_eco.odb
gds: $(FINAL_GDS)

# synthesis
$(FLOW_DIR)/synth/parameters: FORCE
	@mkdir -p $(@D)
	@echo '$(PARAMETERS)' | cmp -s - $@ || echo '$(PARAMETERS)' > $@

$(NETLIST): $(RTL_FILES) $(SDC) tools/synth.tcl $(FLOW_DIR)/synth/parameters
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	rm -rf $(FLOW_DIR)/synth/rtl && tar cf - $(RTL_FILES) | tar xf - -C $(FLOW_DIR)/synth
	RTL_FILES="$(RTL_COPY)" REPORTS=$(FLOW_DIR)/reports NETLIST=$@ STAGES=$(FLOW_DIR)/synth/stages \
	    $(SYNTHESIZE) > $(FLOW_DIR)/logs/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/synth.log; exit 1; }
	grep -E '^(cells|area) ' $(FLOW_DIR)/logs/synth.log

# layout stages, each from the database of the one before
$(FLOW_DIR)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/pins.tcl flow/power.tcl $(LAYOUT_SETUP)
	NETLIST=$(NETLIST) $(call layout_stage,flow/floorplan.tcl,$(FLOW_DIR)/logs/1_floorplan.log)

$(FLOW_DIR)/2_global.odb: $(FLOW_DIR)/1_floorplan.odb flow/global_place.tcl flow/scan.tcl $(LAYOUT_SETUP)
	START_DB=$< $(call layout_stage,flow/global_place.tcl,$(FLOW_DIR)/logs/2_global.log)

$(FLOW_DIR)/3_spares.odb: $(FLOW_DIR)/2_global.odb flow/spare_place.tcl flow/spares.tcl flow/scan.tcl flow/checks.tcl $(LAYOUT_SETUP)
	START_DB=$< $(call layout_stage,flow/spare_place.tcl,$(FLOW_DIR)/logs/3_spares.log)
	grep -E '^(spares|scan|checks):' $(FLOW_DIR)/logs/3_spares.log

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_spares.odb flow/detail_place.tcl $(LAYOUT_SETUP)
	START_DB=$< $(call layout_stage,flow/detail_place.tcl,$(FLOW_DIR)/logs/4_place.log)
	grep -E '^(tns|wns|worst slack)' $(FLOW_DIR)/logs/4_place.log

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb flow/clock_tree.tcl flow/scan.tcl $(LAYOUT_SETUP)
	START_DB=$< $(call layout_stage,flow/clock_tree.tcl,$(FLOW_DIR)/logs/5_cts.log)
	grep -E '^(clock:|tns|wns|worst slack)' $(FLOW_DIR)/logs/5_cts.log

$(FLOW_DIR)/6_global_route.odb: $(FLOW_DIR)/5_cts.odb flow/global_route.tcl $(LAYOUT_SETUP)
	START_DB=$< $(call layout_stage,flow/global_route.tcl,$(FLOW_DIR)/logs/6_global_route.log)
	grep -E '^(route:|tns|wns|worst slack)' $(FLOW_DIR)/logs/6_global_route.log

$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/6_global_route.odb flow/detail_route.tcl $(LAYOUT_SETUP)
	START_DB=$< $(call layout_stage,flow/detail_route.tcl,$(FLOW_DIR)/logs/7_route.log)
	grep -E '^(route:|tns|wns|worst slack)' $(FLOW_DIR)/logs/7_route.log

# The last repair runs on extracted parasitics of the routed database, and its
# result is the final layout. A stepping with a stage of its own after routing
# names that stage's database as ECO_START.
ECO_START ?= $(FLOW_DIR)/7_route.odb

$(FLOW_DIR)/8_eco.odb: $(ECO_START) flow/eco.tcl $(LAYOUT_SETUP)
	START_DB=$< FINAL_DIR=$(FINAL_DIR) $(call layout_stage,flow/eco.tcl,$(FLOW_DIR)/logs/8_eco.log)
	grep -E '^(eco:|tns|wns|worst slack)' $(FLOW_DIR)/logs/8_eco.log

# The ECO stage writes the final DEF, netlist and SPEF beside its database.
$(FINAL_DEF): $(FLOW_DIR)/8_eco.odb ;

# The fakeram and fakeregfile macros have abstracts only, so their cells stay empty
# in the GDS and the merge accepts exactly those.
$(FINAL_GDS): $(FLOW_DIR)/8_eco.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL_DEF) --top $(TOP) --platform $(PLATFORM_DIR) \
	    --allow-empty 'fake(ram|regfile).*' --out $@ > $(FLOW_DIR)/logs/9_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/9_gds.log; exit 1; }
	tail -3 $(FLOW_DIR)/logs/9_gds.log

# Liberty views of the macros without their placeholder power, which the sign-off
# configurations name
MACRO_VIEWS = $(BUILD)/macro_views/views.done

$(MACRO_VIEWS): scripts/macro_views.py
	mkdir -p $(@D)
	$(PYTHON) scripts/macro_views.py --platform $(PLATFORM_DIR) --out $(@D) $(MACROS) > $@.log
	mv $@.log $@

# checks of the placed design, before the clock tree
EARLY_DEF = $(FLOW_DIR)/4_place.def
EARLY_NETLIST = $(FLOW_DIR)/4_place.v

equiv-place: $(FLOW_DIR)/4_place.odb
	$(call equivalence_check,$(EARLY_NETLIST))

early: $(FLOW_DIR)/4_place.odb $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF)

check-floorplan: $(FLOW_DIR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(EARLY_DEF) --settings $(SETTINGS)

# Each bad case holds one fault, and the target passes only when the check fails on
# that fault: signal routing allowed on M1, a spare flop clocked behind a clock gate,
# and the spare clusters of a 40 um square moved together.
BAD_CASES = $(FLOW_DIR)/cases

check-floorplan-bad: $(FLOW_DIR)/4_place.odb
	mkdir -p $(BAD_CASES)
	$(PYTHON) tests/cases/gated_spare_clock.py $(EARLY_DEF) $(BAD_CASES)/gated_spare_clock.def
	$(PYTHON) tests/cases/spare_gap.py $(EARLY_DEF) $(BAD_CASES)/spare_gap.def
	sed 's/^set min_routing_layer M2$$/set min_routing_layer M1/' $(SETTINGS) > $(BAD_CASES)/settings_route_m1.tcl
	grep -q '^set min_routing_layer M1$$' $(BAD_CASES)/settings_route_m1.tcl
	@set -e; for case in "$(EARLY_DEF) $(BAD_CASES)/settings_route_m1.tcl routing layers" \
	        "$(BAD_CASES)/gated_spare_clock.def $(SETTINGS) spare clocks" \
	        "$(BAD_CASES)/spare_gap.def $(SETTINGS) spare spread"; do \
	    set -- $$case; def=$$1; settings=$$2; shift 2; \
	    status=0; $(PYTHON) scripts/check_floorplan.py --def $$def --settings $$settings > $(BAD_CASES)/check.log || status=$$?; \
	    grep '^FAIL' $(BAD_CASES)/check.log || true; \
	    if [ $$status -ne 1 ] || ! grep -q "^FAIL $$*:" $(BAD_CASES)/check.log \
	            || [ $$(grep -c '^FAIL' $(BAD_CASES)/check.log) -ne 1 ]; then \
	        echo "check-floorplan-bad: the fault in '$$*' went unseen (exit $$status)"; exit 1; \
	    fi; \
	    echo "check-floorplan-bad: the fault in '$$*' was found"; \
	done

flow-ci: equiv-place early check-floorplan check-floorplan-bad

# the placement picture of the run records, drawn at 0.2 um a pixel and scaled down
PLACEMENT_PICTURE = runs/placement.png

layout-picture: $(FLOW_DIR)/4_place.odb
	DEF=$(FLOW_DIR)/4_place.def PICTURE=$(FLOW_DIR)/reports/4_place.png RESOLUTION=0.2 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > /dev/null
	convert $(FLOW_DIR)/reports/4_place.png -resize 640x640 -colors 64 PNG8:$(PLACEMENT_PICTURE)
