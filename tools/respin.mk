# tool commands of stepping B0, for mk/respin.mk

# synthesis of the patched RTL, with its own run record
B0_SYNTHESIZE = gatesyn --run-record $(B0_DIR)/logs/synth.record.json tools/synth.tcl

# Equivalence of the B0 layout netlist with the patched RTL:
# $(call b0_equivalence_check,SYNTHESIZED_NETLIST,LAYOUT_NETLIST). Two proofs meet
# at the synthesized netlist. The first holds it against the RTL with the stages of
# its synthesis as hints, as equivalence_check in tools.mk does for A0, and the
# second holds the layout netlist against it, gate for gate. A single proof from the
# RTL found no answer in 25 minutes, because the layout netlist descends from the A0
# synthesis and the stages of neither synthesis describe it.
define b0_equivalence_check
	@set -e; folder=$$(realpath $(B0_DIR))/equiv; rm -rf $$folder; \
	mkdir -p $$folder/rtl/in $$folder/layout/in $(B0_DIR)/logs; \
	gatesyn ref --top $(TOP) $(addprefix -G ,$(PARAMETERS)) \
	    --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    $(foreach macro,$(MACROS),--lib $(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
	    --remove-port scan_out --findings $$folder/rtl/in/findings.txt \
	    -o $$folder/rtl/in/reference.v $(B0_RTL_FILES) > $(B0_DIR)/logs/reference.log 2>&1; \
	$(PYTHON) tools/drop_port.py $(1) scan_out $$folder/rtl/in/candidate.v; \
	cp -r $(B0_DIR)/synth/stages $$folder/rtl/in/stages; \
	libraries=$$(printf "'%s', " $(EQUIV_LIBRARIES)); \
	sed -e "s|@LIBRARIES@|$${libraries%, }|" -e "s|@THREADS@|$(THREADS)|" tools/equivalence_job.yaml > $$folder/rtl/job.yaml; \
	cp $$folder/rtl/in/candidate.v $$folder/layout/in/golden.v; \
	$(PYTHON) tools/drop_port.py $(2) scan_out $$folder/layout/in/candidate.v; \
	sed -e "s|\['in/reference.v', 'in/reference.v.boxes'\]|'in/golden.v'|" \
	    -e "s|\['in/candidate.v', 'in/reference.v.boxes'\]|'in/candidate.v'|" \
	    -e "s|^coarse_cells: true|coarse_cells: false|" -e "/^hints:/d" $$folder/rtl/job.yaml > $$folder/layout/job.yaml; \
	grep -q "'in/golden.v'" $$folder/layout/job.yaml || { echo "b0-equiv: the job template changed"; exit 1; }; \
	for step in rtl layout; do \
	    (cd $$folder/$$step && eqcheck --config job.yaml > eqcheck.log 2>&1) || { tail -5 $$folder/$$step/eqcheck.log; exit 1; }; \
	    echo "$$step: $$(tail -1 $$folder/$$step/eqcheck.log)"; \
	done
endef

# synthesis of the stepping B1 RTL, for mk/b1.mk
B1_SYNTHESIZE = gatesyn --run-record $(B1_DIR)/logs/synth.record.json tools/synth.tcl

# Equivalence of a later respin's layout netlist with its RTL, in the two proofs
# of b0_equivalence_check:
# $(call respin_equivalence_check,FOLDER,RTL_FILES,SYNTHESIZED_NETLIST,STAGES,LAYOUT_NETLIST)
define respin_equivalence_check
	@set -e; mkdir -p $(1); folder=$$(realpath $(1))/equiv; rm -rf $$folder; \
	mkdir -p $$folder/rtl/in $$folder/layout/in $(1)/logs; \
	gatesyn ref --top $(TOP) $(addprefix -G ,$(PARAMETERS)) \
	    --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    $(foreach macro,$(MACROS),--lib $(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
	    --remove-port scan_out --findings $$folder/rtl/in/findings.txt \
	    -o $$folder/rtl/in/reference.v $(2) > $(1)/logs/reference.log 2>&1; \
	$(PYTHON) tools/drop_port.py $(3) scan_out $$folder/rtl/in/candidate.v; \
	cp -r $(4) $$folder/rtl/in/stages; \
	libraries=$$(printf "'%s', " $(EQUIV_LIBRARIES)); \
	sed -e "s|@LIBRARIES@|$${libraries%, }|" -e "s|@THREADS@|$(THREADS)|" tools/equivalence_job.yaml > $$folder/rtl/job.yaml; \
	cp $$folder/rtl/in/candidate.v $$folder/layout/in/golden.v; \
	$(PYTHON) tools/drop_port.py $(5) scan_out $$folder/layout/in/candidate.v; \
	sed -e "s|\['in/reference.v', 'in/reference.v.boxes'\]|'in/golden.v'|" \
	    -e "s|\['in/candidate.v', 'in/reference.v.boxes'\]|'in/candidate.v'|" \
	    -e "s|^coarse_cells: true|coarse_cells: false|" -e "/^hints:/d" $$folder/rtl/job.yaml > $$folder/layout/job.yaml; \
	grep -q "'in/golden.v'" $$folder/layout/job.yaml || { echo "respin equivalence: the job template changed"; exit 1; }; \
	for step in rtl layout; do \
	    (cd $$folder/$$step && eqcheck --config job.yaml > eqcheck.log 2>&1) || { tail -5 $$folder/$$step/eqcheck.log; exit 1; }; \
	    echo "$$step: $$(tail -1 $$folder/$$step/eqcheck.log)"; \
	done
endef

# Equivalence of two netlists of one function, gate for gate, as the second proof
# of respin_equivalence_check: $(call netlist_equivalence_check,FOLDER,GOLDEN,CANDIDATE)
define netlist_equivalence_check
	@set -e; mkdir -p $(1); folder=$$(realpath $(1)); rm -rf $$folder/in; mkdir -p $$folder/in; \
	$(PYTHON) tools/drop_port.py $(2) scan_out $$folder/in/golden.v; \
	$(PYTHON) tools/drop_port.py $(3) scan_out $$folder/in/candidate.v; \
	libraries=$$(printf "'%s', " $(EQUIV_LIBRARIES)); \
	sed -e "s|@LIBRARIES@|$${libraries%, }|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|\['in/reference.v', 'in/reference.v.boxes'\]|'in/golden.v'|" \
	    -e "s|\['in/candidate.v', 'in/reference.v.boxes'\]|'in/candidate.v'|" \
	    -e "s|^coarse_cells: true|coarse_cells: false|" -e "/^hints:/d" tools/equivalence_job.yaml > $$folder/job.yaml; \
	grep -q "'in/golden.v'" $$folder/job.yaml || { echo "netlist equivalence: the job template changed"; exit 1; }; \
	(cd $$folder && eqcheck --config job.yaml > eqcheck.log 2>&1) || { tail -5 $$folder/eqcheck.log; exit 1; }; \
	echo "$(1): $$(tail -1 $$folder/eqcheck.log)"
endef

# A layout stage whose exit status the caller judges, for bad cases that must stop:
# $(call layout_stage_status,SCRIPT,LOG)
layout_stage_status = laypnr -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1
