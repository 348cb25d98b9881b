# Unit proofs of stepping C0 against B1: every changed unit proven equal to B1's,
# cycle by cycle at its outputs with its registers matched, by k-induction on smtbmc
# with z3 (Unit proofs of stepping C0). The top, whose change is the scan_en wiring,
# is checked token for token instead.
C0_PROOF_DIR = $(BUILD)/c0_proof
C0_PROOF_UNIT_LIST = formal/c0/units.toml
C0_PROOF_UNITS := $(shell sed -n 's/^\[unit\.rpe_\([a-z_]*\)\]$$/\1/p' $(C0_PROOF_UNIT_LIST))
C0_PROOF_JOBS ?= 4
C0_PROOF = $(PYTHON) formal/c0/unit_proof.py --units $(C0_PROOF_UNIT_LIST) --b1 $(B1_DIR)/rtl
C0_CHANGED_UNITS = $(PYTHON) formal/c0/changed_units.py --units $(C0_PROOF_UNIT_LIST) --b1 $(B1_DIR)/rtl

.PHONY: c0-proofs c0-proofs-bad $(addprefix c0-proof-,$(C0_PROOF_UNITS))

# The C0 RTL is made first by a make call of its own, as its rules are read after
# these. Each proof writes its summary line to its own log, and the lines are printed
# in unit order once all proofs have ended.
c0-proofs:
	@$(MAKE) --no-print-directory c0-rtl
	@mkdir -p $(C0_PROOF_DIR)
	@rm -f $(addprefix $(C0_PROOF_DIR)/rpe_,$(addsuffix .log,$(C0_PROOF_UNITS)))
	@status=0; $(C0_CHANGED_UNITS) --c0 $(C0_DIR)/rtl || status=1; \
	printf '%s\n' $(C0_PROOF_UNITS) | xargs -P $(C0_PROOF_JOBS) -I{} sh -c \
	    '$(C0_PROOF) --c0 $(C0_DIR)/rtl --unit rpe_{} --out $(C0_PROOF_DIR)/rpe_{} > $(C0_PROOF_DIR)/rpe_{}.log 2>&1' \
	    || status=1; \
	for unit in $(C0_PROOF_UNITS); do cat $(C0_PROOF_DIR)/rpe_$$unit.log; done; \
	if [ $$status -ne 0 ]; then echo "c0-proofs: FAIL"; exit 1; fi; \
	echo "c0-proofs: all $(words $(C0_PROOF_UNITS)) units PASS"

$(addprefix c0-proof-,$(C0_PROOF_UNITS)): c0-proof-%:
	@$(MAKE) --no-print-directory c0-rtl
	@mkdir -p $(C0_PROOF_DIR)
	@$(C0_PROOF) --c0 $(C0_DIR)/rtl --unit rpe_$* --out $(C0_PROOF_DIR)/rpe_$*

# Planted cases, each on its own copy of the C0 RTL (formal/c0/faults): a gate enable
# of each unit that drops one load case must end in a counterexample, a register
# renamed in C0 must stop its proof, and a changed unit without a proof or a top
# changed beyond the scan_en wiring must fail the check of the changed units.
c0-proofs-bad:
	@$(MAKE) --no-print-directory c0-rtl
	@$(PYTHON) formal/c0/planted_cases.py --c0 $(C0_DIR)/rtl --b1 $(B1_DIR)/rtl --units $(C0_PROOF_UNIT_LIST) \
	    --out $(C0_PROOF_DIR)/bad --jobs $(C0_PROOF_JOBS)
