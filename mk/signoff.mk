SIGNOFF_CONFIG = signoff/yelm_rpe.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS ?= 8

.PHONY: ci-install signoff-ci

# tools that the landing checks use; the machine image carries the EDA tools
ci-install:
	@for tool in python3 verilator yosys openroad signoff $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

signoff-ci: $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(CI_JOBS) --out $(BUILD)/signoff/ci
