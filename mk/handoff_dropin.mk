# drop-in check of the abstract and timing models of the 1.0 GHz grade, grade B1 and
# stepping C0 against A0's

DROPIN_VIEWS = $(TOP).lef $(foreach scene,$(HANDOFF_SCENES),$(TOP)_$(scene).lib)
DROPIN_CHECK = $(PYTHON) scripts/dropin_check.py --top $(TOP) --reference $(HANDOFF_DIR)/a0
DROPIN_CASES = $(HANDOFF_DIR)/cases/dropin
DROPIN_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: dropin-check dropin-check-1g-b1 dropin-check-c0 dropin-check-bad

dropin-check: $(HANDOFF_DIR)/1g/dropin_check.txt

dropin-check-1g-b1:
	$(MAKE) --no-print-directory 1g-b1-layout
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/1g_b1/dropin_check.txt

dropin-check-c0:
	$(MAKE) --no-print-directory gds-c0
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/c0/dropin_check.txt

# The old report goes first, so a failed check leaves no earlier pass behind.
$(foreach name,1g 1g_b1 c0,$(HANDOFF_DIR)/$(name)/dropin_check.txt): $(HANDOFF_DIR)/%/dropin_check.txt: \
        $(addprefix $(HANDOFF_DIR)/a0/,$(DROPIN_VIEWS)) $(addprefix $(HANDOFF_DIR)/%/,$(DROPIN_VIEWS)) \
        scripts/dropin_check.py
	rm -f $@ $@.new
	$(DROPIN_CHECK) --candidate $(@D) --report $@.new
	mv $@.new $@

# Copies of the grade's folder with known faults: one signal pin a routing track
# away and another one missing in the abstract, and one pin of the func TT model
# turned from input to output. Each copy must fail with exit status 1 and name
# its faults.
DROPIN_MOVED = ack_data[0]
DROPIN_DROPPED = scan_out[15]
DROPIN_TURNED = rep_credit

dropin-check-bad: $(addprefix $(HANDOFF_DIR)/a0/,$(DROPIN_VIEWS)) $(addprefix $(HANDOFF_DIR)/1g/,$(DROPIN_VIEWS)) \
        scripts/dropin_check.py tests/cases/dropin_faults.py
	mkdir -p $(DROPIN_CASES)
	$(PYTHON) tests/cases/dropin_faults.py $(HANDOFF_DIR)/1g $(DROPIN_CASES)/1g_pins \
	    --move '$(DROPIN_MOVED)' --tech-lef $(DROPIN_TECH_LEF) --drop '$(DROPIN_DROPPED)'
	@status=0; $(DROPIN_CHECK) --candidate $(DROPIN_CASES)/1g_pins --report $(DROPIN_CASES)/1g_pins.txt \
	    > /dev/null || status=$$?; \
	grep '^FAIL' $(DROPIN_CASES)/1g_pins.txt; \
	if [ $$status -ne 1 ]; then echo "dropin-check-bad: the abstract faults gave exit $$status"; exit 1; fi
	grep -qF 'FAIL abstract: pin $(DROPIN_MOVED) shapes differ:' $(DROPIN_CASES)/1g_pins.txt
	grep -qF 'FAIL abstract: pin $(DROPIN_DROPPED) only in A0' $(DROPIN_CASES)/1g_pins.txt
	$(PYTHON) tests/cases/dropin_faults.py $(HANDOFF_DIR)/1g $(DROPIN_CASES)/1g_model \
	    --flip '$(DROPIN_TURNED)' --scene func_tt
	@status=0; $(DROPIN_CHECK) --candidate $(DROPIN_CASES)/1g_model --report $(DROPIN_CASES)/1g_model.txt \
	    > /dev/null || status=$$?; \
	grep '^FAIL' $(DROPIN_CASES)/1g_model.txt; \
	if [ $$status -ne 1 ]; then echo "dropin-check-bad: the turned pin gave exit $$status"; exit 1; fi
	grep -qF 'FAIL model func_tt: pin $(DROPIN_TURNED): direction input in A0, direction output in 1G_MODEL' \
	    $(DROPIN_CASES)/1g_model.txt
	@echo "dropin-check-bad: every fault was found"
