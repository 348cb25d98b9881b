# stepping C0 RTL: the stepping B1 RTL with the clock gates of c0/, one patch per
# changed unit (specification, Stepping C0)

C0_DIR = $(BUILD)/c0
C0_PATCHES = c0/replica_table.patch c0/join_tracker.patch c0/host_ingress.patch c0/completion.patch \
    c0/config.patch c0/ack_ingress.patch c0/yelm_rpe.patch
C0_RTL_FILES = $(addprefix $(C0_DIR)/,$(B0_SOURCES))
C0_APPLIED = $(C0_DIR)/patches.applied

.PHONY: c0-rtl

c0-rtl: $(C0_APPLIED)

# The B1 copy is patched in a scratch folder, as for B1 itself, so that a stale
# patch leaves no half-patched RTL behind.
$(C0_APPLIED): $(B1_APPLIED) $(C0_PATCHES)
	rm -rf $(C0_DIR)/rtl $(C0_DIR)/patching $@
	mkdir -p $(C0_DIR)/patching
	cp -r $(B1_DIR)/rtl $(C0_DIR)/patching/rtl
	@set -e; for file in $(C0_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -d $(C0_DIR)/patching < $$file || { echo "c0-rtl: $$file does not apply to the B1 RTL"; exit 1; }; \
	done
	mv $(C0_DIR)/patching/rtl $(C0_DIR)/rtl
	rmdir $(C0_DIR)/patching
	sha256sum $(B1_APPLIED) $(C0_PATCHES) > $@

$(C0_RTL_FILES): $(C0_APPLIED) ;
