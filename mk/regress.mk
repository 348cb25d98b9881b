# Many-seed regression: the random and phase runs on the A0 RTL, the B0 RTL and
# the RTL of speed grade yelm_rpe_1g, over REGRESS_SEEDS at each period of
# REGRESS_PERIODS, and every run that design.json (A0 RTL), design_b0.json (B0 RTL)
# and design_1g.json (the grade's RTL) list, at the same periods.
# On the B0 RTL and the grade's RTL the bench runs as +stepping=b0, which fills every
# entry with the epoch that EPOCH holds unless a case means to miss; the A0 bench
# fills entries with other epochs, so sim-b0-mismatch shows it failing on the B0 RTL.
# The grade's bench is rebuilt from build/1g/rtl after make rtl-1g, so it carries
# whatever patches rtl_1g holds at the time.
REGRESS_DIR = $(BUILD)/regress
REGRESS_SEEDS ?= 1-50
REGRESS_PERIODS ?= 1.111,1.000
REGRESS_JOBS ?= 8
REGRESS_RUNS = \
    --random a0:random:$(REGRESS_SEEDS) --random a0:phase:$(REGRESS_SEEDS) \
    --random b0:random:$(REGRESS_SEEDS):+stepping=b0 --random b0:phase:$(REGRESS_SEEDS):+stepping=b0 \
    --random 1g:random:$(REGRESS_SEEDS):+stepping=b0 --random 1g:phase:$(REGRESS_SEEDS):+stepping=b0 \
    --listed a0:design.json --listed b0:design_b0.json --listed 1g:design_1g.json

.PHONY: regress regress-bad

regress: sim-build sim-b0-build sim-1g-build
	$(PYTHON) scripts/regress.py --binary a0=$(SIM_BINARY) --binary b0=$(SIM_B0_BINARY) --binary 1g=$(SIM_1G_BINARY) \
	    $(REGRESS_RUNS) \
	    --periods $(REGRESS_PERIODS) --jobs $(REGRESS_JOBS) --out $(REGRESS_DIR) > $(REGRESS_DIR).log 2>&1; \
	    status=$$?; grep -E ' FAIL |^regression:|^regress:' $(REGRESS_DIR).log | tail -40; \
	    grep -E ' RTL .* passed, ' $(REGRESS_DIR).log; exit $$status

# The regression must fail when the B0 bench meets the A0 RTL, whose hits ignore EPOCH.
regress-bad: sim-build
	@$(PYTHON) scripts/regress.py --binary b0=$(SIM_BINARY) --random b0:random:4-5:+stepping=b0 \
	    --periods 1.111 --jobs 2 --out $(REGRESS_DIR)_bad > $(REGRESS_DIR)_bad.log 2>&1; \
	    status=$$?; tail -1 $(REGRESS_DIR)_bad.log; \
	    if [ $$status -ne 0 ] && grep -q '^regression: 0 passed, 2 failed' $(REGRESS_DIR)_bad.log; then \
	        echo "regress-bad: the regression failed on the B0 bench against the A0 RTL, as it must"; \
	    else echo "regress-bad: the regression did not fail on the B0 bench against the A0 RTL"; exit 1; fi
