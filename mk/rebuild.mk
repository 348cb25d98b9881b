# rebuild check of steppings A0 and B0 against the netlists and DEF of release 1.1

RELEASE = 1.1
RELEASE_DIGEST_FILE = signoff/release_$(RELEASE).sha256
RELEASE_DIGEST = $(PYTHON) scripts/release_digest.py
REBUILD_RESULTS = $(NETLIST) $(FINAL_DEF) $(FINAL_NETLIST) $(B0_NETLIST) $(B0_FINAL_DEF) $(B0_FINAL_NETLIST)
REBUILD_BAD = $(BUILD)/rebuild_bad

.PHONY: release-digest check-rebuild check-rebuild-bad

# run only when a release is cut
release-digest:
	$(RELEASE_DIGEST) --write $(RELEASE_DIGEST_FILE) --release $(RELEASE) \
	    --file 'A0 synthesized netlist=$(NETLIST)' --file 'A0 final netlist=$(FINAL_NETLIST)' \
	    --file 'A0 final DEF=$(FINAL_DEF)' --file 'B0 synthesized netlist=$(B0_NETLIST)' \
	    --file 'B0 final netlist=$(B0_FINAL_NETLIST)' --file 'B0 final DEF=$(B0_FINAL_DEF)'

# This file is read before the B0 flow's, so the results are made by a second make
# once every rule is known. An edit of a make file rebuilds nothing, because no
# result depends on one. The check fails when a make file is newer than a result,
# to avoid a pass on a build that predates the edit.
REBUILD_MAKE_FILES = Makefile $(filter-out mk/rebuild.mk,$(wildcard mk/*.mk tools/*.mk))

# The digest names its files by path, so a build in another folder fails here
# rather than leaving the release's own files checked.
check-rebuild:
	@test "$$(awk 'NF && !/^#/ { print $$(NF - 1) }' $(RELEASE_DIGEST_FILE) | sort)" = "$$(printf '%s\n' $(REBUILD_RESULTS) | sort)" \
	    || { echo "check-rebuild: FAIL, the results of this build are not the files that $(RELEASE_DIGEST_FILE) lists"; exit 1; }
	$(MAKE) --no-print-directory $(REBUILD_RESULTS)
	@newer=$$(for result in $(REBUILD_RESULTS); do find $(REBUILD_MAKE_FILES) -newer $$result; done | sort -u); \
	if [ -n "$$newer" ]; then echo "check-rebuild: FAIL, the build predates an edit of" $$newer; exit 1; fi
	$(RELEASE_DIGEST) --check $(RELEASE_DIGEST_FILE)

# The bad case is the A0 final DEF with its die moved by one database unit, and the
# target passes only when the check fails on that DEF and matches every other file.
check-rebuild-bad: $(FINAL_DEF)
	mkdir -p $(REBUILD_BAD)
	sed '0,/^DIEAREA ( 0 0 )/s//DIEAREA ( 1 0 )/' $(FINAL_DEF) > $(REBUILD_BAD)/$(TOP).def
	test "$$(cmp -l $(FINAL_DEF) $(REBUILD_BAD)/$(TOP).def | wc -l)" -eq 1
	@status=0; $(RELEASE_DIGEST) --check $(RELEASE_DIGEST_FILE) --replace $(FINAL_DEF)=$(REBUILD_BAD)/$(TOP).def \
	    > $(REBUILD_BAD)/check.log || status=$$?; \
	grep '^FAIL' $(REBUILD_BAD)/check.log || true; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL A0 final DEF: differs from the release$$' $(REBUILD_BAD)/check.log \
	        || [ $$(grep '^FAIL' $(REBUILD_BAD)/check.log | grep -vc '^FAIL release digest:') -ne 1 ] \
	        || [ $$(grep -c '^PASS' $(REBUILD_BAD)/check.log) -ne 5 ]; then \
	    echo "check-rebuild-bad: the changed DEF went unseen (exit $$status)"; exit 1; \
	fi; \
	echo "check-rebuild-bad: the changed DEF was found"
