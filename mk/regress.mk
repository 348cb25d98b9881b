# Many-seed regression: the random and phase runs on the A0 RTL, the B0 RTL, the
# RTL of speed grade yelm_rpe_1g, the B1 RTL and the C0 RTL, over REGRESS_SEEDS at each
# period of REGRESS_PERIODS, every run that design.json (A0 RTL), design_b0.json (B0
# RTL), design_1g.json (the grade's RTL), design_b1.json (B1 RTL) and design_c0.json
# (C0 RTL) list, and the late-acknowledgment runs, which are too long for the
# sign-off's list, at the same periods. The grade B1 is the B1 RTL at 1.000 ns, and
# design_1g_b1.json lists the runs of design_b1.json. C0 is a 900 MHz stepping with
# B1's function, so it runs B1's runs with +stepping=b1, at both periods like the rest.
# On the B0 RTL and the grade's RTL the bench runs as +stepping=b0, which fills every
# entry with the epoch that EPOCH holds unless a case means to miss; the A0 bench
# fills entries with other epochs, so sim-b0-mismatch shows it failing on the B0 RTL.
# The grade's bench is rebuilt from build/1g/rtl after make rtl-1g, so it carries
# whatever patches rtl_1g holds at the time, and C0's is rebuilt from build/c0/rtl
# after make c0-rtl.
REGRESS_DIR = $(BUILD)/regress
REGRESS_SEEDS ?= 1-50
REGRESS_PERIODS ?= 1.111,1.000
REGRESS_JOBS ?= 8
REGRESS_RUNS = \
    --random a0:random:$(REGRESS_SEEDS) --random a0:phase:$(REGRESS_SEEDS) \
    --random b0:random:$(REGRESS_SEEDS):+stepping=b0 --random b0:phase:$(REGRESS_SEEDS):+stepping=b0 \
    --random 1g:random:$(REGRESS_SEEDS):+stepping=b0 --random 1g:phase:$(REGRESS_SEEDS):+stepping=b0 \
    --listed a0:design.json --listed b0:design_b0.json --listed 1g:design_1g.json \
    --random a0:late_acks:1 --random b0:late_acks:1:+stepping=b0 --random 1g:late_acks:1:+stepping=b0 \
    --random b1:random:$(REGRESS_SEEDS):+stepping=b1 --random b1:phase:$(REGRESS_SEEDS):+stepping=b1 \
    --listed b1:design_b1.json $(foreach run,$(REGRESS_B1_LATE),--random b1:late_acks:1:$(run)) \
    --random c0:random:$(REGRESS_SEEDS):+stepping=b1 --random c0:phase:$(REGRESS_SEEDS):+stepping=b1 \
    --listed c0:design_c0.json $(foreach run,$(REGRESS_B1_LATE),--random c0:late_acks:1:$(run))

# On B1 and C0 the late run also runs with acknowledgments lost: one in 10,000, one in
# 1,500 at the largest TIMEOUT (the most that leaves the join tracker write tags, derived
# in the B1 bench record), and every acknowledgment of three writes of 99 messages,
# which holds 297 entries live across the laps of the late copies.
REGRESS_B1_LATE = +stepping=b1 +stepping=b1,+lose=10000 +stepping=b1,+lose=1500,+timeout=240 +stepping=b1,+hold=3

# Listed misses: the late-acknowledgment run with one acknowledgment in 10,000 lost. The
# head passes the lost messages' live entries two a cycle, so 512 laps take less than
# the bound and a copy inside the bound is counted against a new message.
REGRESS_MISSES = \
    --miss a0:late_acks:1:+lose=10000 --miss b0:late_acks:1:+stepping=b0,+lose=10000 \
    --miss 1g:late_acks:1:+stepping=b0,+lose=10000 --miss-says 'inside the bound'

.PHONY: regress regress-bad late-acks late-acks-1g late-acks-b1 late-acks-1g-b1

regress: sim-build sim-b0-build sim-1g-build sim-b1-build sim-c0-build
	$(PYTHON) scripts/regress.py --binary a0=$(SIM_BINARY) --binary b0=$(SIM_B0_BINARY) --binary 1g=$(SIM_1G_BINARY) \
	    --binary b1=$(SIM_B1_BINARY) --binary c0=$(SIM_C0_BINARY) \
	    $(REGRESS_RUNS) $(REGRESS_MISSES) --first late_acks --first timeouts \
	    --periods $(REGRESS_PERIODS) --jobs $(REGRESS_JOBS) --out $(REGRESS_DIR) > $(REGRESS_DIR).log 2>&1; \
	    status=$$?; grep -E ' FAIL |^regression:|^regress:' $(REGRESS_DIR).log | tail -40; \
	    grep -E ' RTL .* passed, ' $(REGRESS_DIR).log; \
	    $(PYTHON) scripts/watchdog_needs.py --bench tb/yelm_rpe_tb.sv --regress $(REGRESS_DIR) || status=1; exit $$status

# The regression must fail when the B0 bench meets the A0 RTL, whose hits ignore EPOCH.
regress-bad: sim-build
	@$(PYTHON) scripts/regress.py --binary b0=$(SIM_BINARY) --random b0:random:4-5:+stepping=b0 \
	    --periods 1.111 --jobs 2 --out $(REGRESS_DIR)_bad > $(REGRESS_DIR)_bad.log 2>&1; \
	    status=$$?; tail -1 $(REGRESS_DIR)_bad.log; \
	    if [ $$status -ne 0 ] && grep -q '^regression: 0 passed, 2 failed' $(REGRESS_DIR)_bad.log; then \
	        echo "regress-bad: the regression failed on the B0 bench against the A0 RTL, as it must"; \
	    else echo "regress-bad: the regression did not fail on the B0 bench against the A0 RTL"; exit 1; fi
	@$(PYTHON) scripts/regress.py --binary a0=$(SIM_BINARY) --miss a0:fills:1 --miss-says 'inside the bound' \
	    --periods 1.111 --jobs 1 --out $(REGRESS_DIR)_bad_miss > $(REGRESS_DIR)_bad_miss.log 2>&1; \
	    status=$$?; tail -1 $(REGRESS_DIR)_bad_miss.log; \
	    if [ $$status -ne 0 ] && grep -q 'FAIL .* listed miss passed' $(REGRESS_DIR)_bad_miss.log; then \
	        echo "regress-bad: the regression failed on a listed miss that passed, as it must"; \
	    else echo "regress-bad: the regression did not fail on a listed miss that passed"; exit 1; fi
	@rm -rf $(REGRESS_DIR)_bad_watchdog; mkdir -p $(REGRESS_DIR)_bad_watchdog
	@printf '%s\n' '# one run that needs more than half its watchdog' \
	    'a0 RTL  1.000 ns  listed in design.json: +test=timeouts    pass   20.0 s' > $(REGRESS_DIR)_bad_watchdog/report.txt
	@echo 'run timeouts, stepping a0: 600000 cycles, 1 headers, 1 acknowledgments, 1 completions, 1 resets' \
	    > $(REGRESS_DIR)_bad_watchdog/run_0000.log
	@status=0; $(PYTHON) scripts/watchdog_needs.py --bench tb/yelm_rpe_tb.sv --regress $(REGRESS_DIR)_bad_watchdog \
	    > $(REGRESS_DIR)_bad_watchdog.log 2>&1 || status=$$?; tail -1 $(REGRESS_DIR)_bad_watchdog.log; \
	    if [ $$status -eq 1 ] && grep -q '^timeouts .*FAIL, under 2 times' $(REGRESS_DIR)_bad_watchdog.log; then \
	        echo "regress-bad: the watchdog check failed on a run that needs 600,000 cycles, as it must"; \
	    else echo "regress-bad: the watchdog check did not fail on a run that needs 600,000 cycles"; exit 1; fi

# the late-acknowledgment run alone at 1.000 ns, on the A0 RTL and on the grade's RTL
late-acks: sim-build
	@$(PYTHON) scripts/regress.py --binary a0=$(SIM_BINARY) --random a0:late_acks:1 \
	    --periods 1.000 --jobs 1 --out $(REGRESS_DIR)_late_acks > $(REGRESS_DIR)_late_acks.log 2>&1; \
	    status=$$?; tail -1 $(REGRESS_DIR)_late_acks.log; exit $$status

late-acks-1g: sim-1g-build
	@$(PYTHON) scripts/regress.py --binary 1g=$(SIM_1G_BINARY) --random 1g:late_acks:1:+stepping=b0 \
	    --periods 1.000 --jobs 1 --out $(REGRESS_DIR)_late_acks_1g > $(REGRESS_DIR)_late_acks_1g.log 2>&1; \
	    status=$$?; tail -1 $(REGRESS_DIR)_late_acks_1g.log; exit $$status

# the late run with one acknowledgment in 10,000 lost, alone on the B1 RTL at 1.111 ns
# and, as the grade B1, at 1.000 ns
late-acks-b1: sim-b1-build
	@$(PYTHON) scripts/regress.py --binary b1=$(SIM_B1_BINARY) --random b1:late_acks:1:+stepping=b1,+lose=10000 \
	    --periods 1.111 --jobs 1 --out $(REGRESS_DIR)_late_acks_b1 > $(REGRESS_DIR)_late_acks_b1.log 2>&1; \
	    status=$$?; tail -1 $(REGRESS_DIR)_late_acks_b1.log; exit $$status

late-acks-1g-b1: sim-b1-build
	@$(PYTHON) scripts/regress.py --binary b1=$(SIM_B1_BINARY) --random b1:late_acks:1:+stepping=b1,+lose=10000 \
	    --periods 1.000 --jobs 1 --out $(REGRESS_DIR)_late_acks_1g_b1 > $(REGRESS_DIR)_late_acks_1g_b1.log 2>&1; \
	    status=$$?; tail -1 $(REGRESS_DIR)_late_acks_1g_b1.log; exit $$status
