# rebuild check of the six layouts against the netlists and DEF whose digests
# signoff/layouts.sha256 records

LAYOUT_DIGEST_FILE = signoff/layouts.sha256
RELEASE_DIGEST = $(PYTHON) scripts/release_digest.py
G1_NETLIST = $(G1_FLOW_DIR)/synth/$(TOP).v
G1_FINAL_NETLIST = $(G1_FLOW_DIR)/final/$(TOP).v
REBUILD_STEPPING_RESULTS = $(NETLIST) $(FINAL_DEF) $(FINAL_NETLIST) $(B0_NETLIST) $(B0_FINAL_DEF) $(B0_FINAL_NETLIST)
REBUILD_GRADE_RESULTS = $(G1_NETLIST) $(G1_FINAL_DEF) $(G1_FINAL_NETLIST)
REBUILD_B1_RESULTS = $(B1_NETLIST) $(B1_REFERENCE) $(B1_FINAL_DEF) $(B1_FINAL_NETLIST) $(G1B1_REFERENCE) $(G1B1_FINAL_DEF) \
    $(G1B1_FINAL_NETLIST)
C0_NETLIST = $(C0_FLOW_DIR)/synth/$(TOP).v
C0_FINAL_NETLIST = $(C0_FINAL_DIR)/$(TOP).v
REBUILD_C0_RESULTS = $(C0_NETLIST) $(C0_FINAL_DEF) $(C0_FINAL_NETLIST)
REBUILD_RESULTS = $(REBUILD_STEPPING_RESULTS) $(REBUILD_GRADE_RESULTS) $(REBUILD_B1_RESULTS) $(REBUILD_C0_RESULTS)
REBUILD_BAD = $(BUILD)/rebuild_bad

.PHONY: layout-digest check-rebuild check-rebuild-bad

# run only when a layout's inputs change, from a build of a commit that holds them
LAYOUT_DIGEST_COMMIT = $(shell git rev-parse --short HEAD)

layout-digest:
	@test -z "$$(git status --porcelain -- rtl eco c0 rtl_1g constraints flow macros tools mk Makefile)" \
	    || { echo "layout-digest: the layout inputs differ from commit $(LAYOUT_DIGEST_COMMIT)"; exit 1; }
	$(RELEASE_DIGEST) --write $(LAYOUT_DIGEST_FILE) --build "the build of commit $(LAYOUT_DIGEST_COMMIT)" \
	    --file 'A0 synthesized netlist=$(NETLIST)' --file 'A0 final netlist=$(FINAL_NETLIST)' \
	    --file 'A0 final DEF=$(FINAL_DEF)' --file 'B0 synthesized netlist=$(B0_NETLIST)' \
	    --file 'B0 final netlist=$(B0_FINAL_NETLIST)' --file 'B0 final DEF=$(B0_FINAL_DEF)' \
	    --file 'grade synthesized netlist=$(G1_NETLIST)' --file 'grade final netlist=$(G1_FINAL_NETLIST)' \
	    --file 'grade final DEF=$(G1_FINAL_DEF)' \
	    --file 'B1 synthesized netlist=$(B1_NETLIST)' --file 'B1 reference netlist=$(B1_REFERENCE)' \
	    --file 'B1 final netlist=$(B1_FINAL_NETLIST)' --file 'B1 final DEF=$(B1_FINAL_DEF)' \
	    --file 'grade B1 reference netlist=$(G1B1_REFERENCE)' --file 'grade B1 final netlist=$(G1B1_FINAL_NETLIST)' \
	    --file 'grade B1 final DEF=$(G1B1_FINAL_DEF)' \
	    --file 'C0 synthesized netlist=$(C0_NETLIST)' --file 'C0 final netlist=$(C0_FINAL_NETLIST)' \
	    --file 'C0 final DEF=$(C0_FINAL_DEF)'

# This file is read before the B0 flow's, so the results are made by a second make
# once every rule is known. The grade's files have no rule in this make, so the
# grade's own make builds them, its DEF ahead of the final netlist that has no rule
# and is written with it, and grade B1's follow through 1g-b1-layout. C0's come
# from its own make in the same order. An edit of a make file rebuilds nothing,
# because no result depends on one. The check fails when a make file is newer than
# a result, to avoid a pass on a build that predates the edit.
REBUILD_MAKE_FILES = Makefile $(filter-out mk/rebuild.mk,$(wildcard mk/*.mk tools/*.mk))

# The digest names its files by path, so a build in another folder fails here
# rather than leaving the release's own files checked. A release whose digest file
# is missing fails too (release 1.5 until it is cut), and every release is checked
# before the target fails on any of them.
check-rebuild:
	@test -f $(LAYOUT_DIGEST_FILE) || { echo "check-rebuild: FAIL, $(LAYOUT_DIGEST_FILE) does not exist"; exit 1; }
	@test "$$(awk 'NF && !/^#/ { print $$(NF - 1) }' $(LAYOUT_DIGEST_FILE) | sort)" = "$$(printf '%s\n' $(REBUILD_RESULTS) | sort)" \
	    || { echo "check-rebuild: FAIL, the results of this build are not the files that $(LAYOUT_DIGEST_FILE) lists"; exit 1; }
	$(MAKE) --no-print-directory $(REBUILD_STEPPING_RESULTS) $(B1_NETLIST) $(B1_REFERENCE) $(B1_FINAL_DEF) rtl-1g c0-rtl
	$(G1_MAKE) $(REBUILD_GRADE_RESULTS)
	$(MAKE) --no-print-directory 1g-b1-layout 1g-b1-reference
	$(C0_MAKE) $(REBUILD_C0_RESULTS)
	@newer=$$(for result in $(REBUILD_RESULTS); do find $(REBUILD_MAKE_FILES) -newer $$result; done | sort -u); \
	if [ -n "$$newer" ]; then \
	    echo "check-rebuild: FAIL, the build of the files that $(LAYOUT_DIGEST_FILE) lists predates an edit of" $$newer; exit 1; \
	fi; \
	$(RELEASE_DIGEST) --check $(LAYOUT_DIGEST_FILE)

# Each bad case is a final DEF with its die moved by one database unit, of A0, the
# grade, B1 and C0. The target passes only when the check fails on that DEF's row
# alone and matches every other file of the digest.
check-rebuild-bad: $(FINAL_DEF) rtl-1g c0-rtl
	$(G1_MAKE) $(G1_FINAL_DEF)
	$(MAKE) --no-print-directory $(B1_FINAL_DEF)
	$(C0_MAKE) $(C0_FINAL_DEF)
	@set -e; for case in "a0 $(FINAL_DEF) $(LAYOUT_DIGEST_FILE) $(words $(REBUILD_RESULTS)) A0 final DEF" \
	        "1g $(G1_FINAL_DEF) $(LAYOUT_DIGEST_FILE) $(words $(REBUILD_RESULTS)) grade final DEF" \
	        "b1 $(B1_FINAL_DEF) $(LAYOUT_DIGEST_FILE) $(words $(REBUILD_RESULTS)) B1 final DEF" \
	        "c0 $(C0_FINAL_DEF) $(LAYOUT_DIGEST_FILE) $(words $(REBUILD_RESULTS)) C0 final DEF"; do \
	    set -- $$case; name=$$1; def=$$2; digest=$$3; files=$$4; shift 4; \
	    test -f $$digest || { echo "check-rebuild-bad: FAIL, $$digest does not exist, so the changed $$* can't be checked"; \
	        exit 1; }; \
	    mkdir -p $(REBUILD_BAD)/$$name; \
	    sed '0,/^DIEAREA ( 0 0 )/s//DIEAREA ( 1 0 )/' $$def > $(REBUILD_BAD)/$$name/$(TOP).def; \
	    test "$$(cmp -l $$def $(REBUILD_BAD)/$$name/$(TOP).def | wc -l)" -eq 1 \
	        || { echo "check-rebuild-bad: $$def has no die at the origin to move"; exit 1; }; \
	    status=0; $(RELEASE_DIGEST) --check $$digest --replace $$def=$(REBUILD_BAD)/$$name/$(TOP).def \
	        > $(REBUILD_BAD)/$$name/check.log || status=$$?; \
	    grep '^FAIL' $(REBUILD_BAD)/$$name/check.log || true; \
	    if [ $$status -ne 1 ] || ! grep -qx "FAIL $$*: differs from the digest" $(REBUILD_BAD)/$$name/check.log \
	            || [ $$(grep '^FAIL' $(REBUILD_BAD)/$$name/check.log | grep -vc '^FAIL digest:') -ne 1 ] \
	            || [ $$(grep -c '^PASS' $(REBUILD_BAD)/$$name/check.log) -ne $$(($$files - 1)) ]; then \
	        echo "check-rebuild-bad: the changed $$* went unseen (exit $$status)"; exit 1; \
	    fi; \
	    echo "check-rebuild-bad: the changed $$* was found"; \
	done
