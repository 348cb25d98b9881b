# layer comparison of the A0 and B0 GDS
A0_GDS ?= $(FINAL_GDS)
B0_GDS ?= $(BUILD)/b0/flow/final/$(TOP).gds
COMPARE_DIR ?= $(FLOW_DIR)/compare
COMPARE_THREADS = 4
COMPARE_LAYERS = $(PYTHON_EXE) scripts/compare_layers.py --top $(TOP) --platform $(PLATFORM_DIR) \
    --threads $(COMPARE_THREADS)

.PHONY: compare-layers compare-layers-bad

# This file is read before the flow's, so the GDS files are made by a second make
# once every rule is known.
compare-layers:
	$(MAKE) --no-print-directory $(A0_GDS) $(B0_GDS)
	mkdir -p $(COMPARE_DIR)
	set -o pipefail; $(COMPARE_LAYERS) --a0 $(A0_GDS) --b0 $(B0_GDS) | tee $(COMPARE_DIR)/layers.txt

# The bad B0 is A0 with one M1 shape added, and the target passes only when the
# comparison fails on M1 and on no other layer.
compare-layers-bad:
	$(MAKE) --no-print-directory $(A0_GDS)
	mkdir -p $(COMPARE_DIR)
	$(PYTHON_EXE) tests/cases/extra_metal_shape.py $(A0_GDS) $(COMPARE_DIR)/extra_m1.gds
	@status=0; $(COMPARE_LAYERS) --a0 $(A0_GDS) --b0 $(COMPARE_DIR)/extra_m1.gds > $(COMPARE_DIR)/extra_m1.txt || status=$$?; \
	grep '^FAIL' $(COMPARE_DIR)/extra_m1.txt || true; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL [0-9]*/0 M1 drawing:' $(COMPARE_DIR)/extra_m1.txt \
	        || [ $$(grep -c '^FAIL [0-9]' $(COMPARE_DIR)/extra_m1.txt) -ne 1 ]; then \
	    echo "compare-layers-bad: the added M1 shape went unseen (exit $$status)"; exit 1; \
	fi; \
	echo "compare-layers-bad: the added M1 shape was found"
