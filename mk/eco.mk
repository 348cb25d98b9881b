# stepping B0 RTL: a copy of rtl/ with the patches of eco/ applied in order

PYTHON ?= python3
B0_DIR = $(BUILD)/b0
B0_PATCHES = eco/epoch_hit.patch eco/sticky_residue.patch
B0_SOURCES := $(filter rtl/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
B0_RTL_FILES = $(addprefix $(B0_DIR)/,$(B0_SOURCES))
B0_APPLIED = $(B0_DIR)/patches.applied

.PHONY: b0-rtl

b0-rtl: $(B0_APPLIED)

# The copy is patched in a scratch folder and moved in place only when every
# hunk applies without fuzz, so a stale patch leaves no half-patched RTL behind.
$(B0_APPLIED): rtl $(wildcard rtl/*.sv) $(B0_PATCHES)
	rm -rf $(B0_DIR)/rtl $(B0_DIR)/patching $@
	mkdir -p $(B0_DIR)/patching
	cp -r rtl $(B0_DIR)/patching/
	@set -e; for file in $(B0_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -d $(B0_DIR)/patching < $$file || { echo "b0-rtl: $$file does not apply to rtl/"; exit 1; }; \
	done
	mv $(B0_DIR)/patching/rtl $(B0_DIR)/rtl
	rmdir $(B0_DIR)/patching
	sha256sum $(B0_PATCHES) > $@

$(B0_RTL_FILES): $(B0_APPLIED) ;
