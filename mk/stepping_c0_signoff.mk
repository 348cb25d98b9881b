# Stepping C0's own checks: the layout scripts of every flow (routed layers, clock
# tree, scan shift, four-state reset), the unit proofs against B1 and their planted
# cases.
SIGNOFF_C0_OUT = $(BUILD)/signoff/c0
SIGNOFF_C0_CHECKS = signoff-scripts-c0 c0-proofs c0-proofs-bad

.PHONY: signoff-checks-c0

signoff-checks-c0:
	@failed=""; for target in $(SIGNOFF_C0_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks-c0: failed:$$failed"; exit 1; fi; \
	echo "signoff-checks-c0: all passed"
