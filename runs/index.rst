Runs
====

Every run that decided something, newest last. Setup is at the slow corner
in func mode, with ideal clocks until the clock tree is built, and hold is at
the fast corner once the tree is built. Routed runs are timed by the sign-off
on extracted parasitics. Area is that of the cells and macros, and overflow
counts global-route edges over the adjusted capacity.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - first synthesis, JOIN_ENTRIES 256
     - ``first_synthesis.rst``
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 17,879
   * - trial placement, first revision, S = 202.5 um
     - ``first_synthesis.rst``
     - placement
     - 0 (worst +64)
     - 0
     - -5.4, ideal clocks
     - not run
     - not run
     - 19,674
   * - trial placement, JOIN_ENTRIES 208, S = 199.8 um
     - ``first_synthesis.rst``
     - placement
     - 0 (worst +67)
     - 0
     - -5.4, ideal clocks
     - not run
     - not run
     - not kept
   * - equivalence on a stale netlist
     - ``equivalence_stale_netlist.rst``
     - global placement
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
   * - placement, JOIN_ENTRIES 256, S = 201.15 um
     - ``placement.rst``
     - placement
     - 0 (worst +62)
     - 0
     - -5.5, ideal clocks
     - 2 edges by 1 track
     - not run
     - 19,480
   * - first routed layout, sign-off run 1
     - ``routing.rst``, ``first_signoff.rst``
     - GDS, full sign-off
     - 0 (worst +80)
     - 0
     - +3.1 func FF, -79.9 shift removal
     - none over the real capacity, count not kept
     - 0
     - 20,003
   * - macro clock buffers, port buffers, reset delay, sign-off run 2
     - ``first_signoff.rst``
     - GDS, full sign-off
     - 0 (worst +65)
     - 0
     - +6.0
     - 2 edges by 1 track, within the real capacity
     - 0
     - 19,968
   * - spare grid for the final count, sign-off runs 3 and 4
     - ``routing.rst``, ``first_signoff.rst``
     - GDS, full sign-off, PASS in run 4
     - 0 (worst +20.7)
     - 0
     - +4.3
     - 4 edges by 1 track, within the real capacity
     - 0
     - 19,912
   * - final cell count against JOIN_ENTRIES 160 to 256
     - ``final_cell_count.rst``
     - GDS, no sign-off
     - 0 (worst +20 to +57)
     - 0
     - +10.0 to +10.3
     - not kept
     - not run
     - not kept
   * - clean checkout of a3afc11, ``make signoff``, sign-off run 5
     - ``first_signoff.rst``
     - GDS, full sign-off, PASS
     - 0 (worst +20.7)
     - 0
     - +4.3
     - 4 edges by 1 track, within the real capacity
     - 0
     - 19,912
   * - old flow again at 256 entries, with the B0 hook nets kept
     - ``final_size.rst``
     - GDS, no sign-off
     - 0 (layout tool, worst +39.9)
     - 0
     - +10.0, layout tool
     - not kept
     - not run
     - not kept
   * - delay cells, chains by leaf, both modes repaired, 256 entries
     - ``final_size.rst``
     - GDS, no sign-off
     - 0 (layout tool, worst +24.1)
     - 0
     - +13.0, layout tool
     - not kept
     - not run
     - not kept
   * - routed trials at 192, 208 and 224 entries
     - ``final_cell_count.rst``
     - GDS, no sign-off
     - 0 (layout tool, worst +32 to +47)
     - 0
     - +10.7 to +11.5, layout tool
     - not kept
     - not run
     - not kept
   * - first layout at 208 entries, S = 198.45 um, sign-off run 6a
     - ``final_size.rst``
     - GDS, full sign-off, FAIL
     - 0
     - 0
     - passed
     - none over the real capacity
     - 0
     - not kept
   * - reset bypass kept, test-control slew, sign-off run 6
     - ``final_size.rst``
     - GDS, full sign-off, PASS
     - 0 (worst +42.2)
     - 0
     - +7.9
     - none over the real capacity
     - 0
     - 19,062
   * - clean checkout of 234f3fd, ``make signoff``, sign-off run 7, A0
     - ``final_size.rst``
     - GDS, full sign-off, PASS
     - 0 (worst +42.3)
     - 0
     - +2.9
     - none over the real capacity
     - 0
     - 19,069
   * - the same run, B0 from the frozen A0 database
     - ``b0_respin.rst``
     - GDS, full sign-off, OPEN (frozen: V1 vias counted as M1, no exception listed)
     - 0 (worst +42.4)
     - 0
     - +2.9
     - not run (incremental route of 62 nets)
     - 0
     - 19,069
   * - release runs of d9e6825, both configurations
     - ``release_1.0.rst``
     - release bars: A0 PASS, B0 FAIL on frozen alone
     - 0 (worst +42.3)
     - 0
     - +2.9
     - as run 7
     - 0
     - 19,069
   * - clean checkout of 1496856, ``make signoff``, sign-off run 8, A0
     - ``release_1.1.rst``
     - GDS, full sign-off, PASS; regression 448 of 448
     - 0 (worst +42.3)
     - 0
     - +2.9
     - as run 7 (the same layout)
     - 0
     - 19,069
   * - the same run, B0 from the frozen A0 database
     - ``release_1.1.rst``
     - GDS, full sign-off, PASS (frozen with 58 nets excepted)
     - 0 (worst +42.4)
     - 0
     - +2.9
     - not run (incremental route of 62 nets)
     - 0
     - 19,069
   * - release runs of 1496856, both configurations
     - ``release_1.1.rst``
     - release bars: A0 PASS (29 passed), B0 PASS (30 passed)
     - 0 (worst +42.3)
     - 0
     - +2.9
     - as run 8
     - 0
     - 19,069
   * - released A0 layout timed at 1.000 ns against the grade's constraints
     - ``first_timing_1g.rst``
     - timing of the final A0 database, func, SS
     - -70.8
     - -15,239 (520 endpoints)
     - not timed
     - as run 8
     - 0
     - 19,069
   * - 1.0 GHz grade, pass 1, A0's settings, B0 RTL at 1.000 ns
     - ``grade_first_pass.rst``
     - GDS, full sign-off, FAIL (electrical, record)
     - 0 (worst +18.3)
     - 0
     - +0.3
     - 0
     - 0
     - 19,112
   * - 1.0 GHz grade, pass 2, slew repair, 35 ps tree, BUFx8 macro buffers
     - ``grade_first_pass.rst``
     - GDS, sign-off stopped after its slack check (hold -2.3 ps)
     - 0 (worst +29.9 in the flow)
     - 0
     - -2.3
     - 0
     - 0
     - 19,258
   * - 1.0 GHz grade, pass 3, 40 ps tree within 30 um, ECO hold below 5 ps
     - ``grade_first_pass.rst``
     - GDS, full sign-off, PASS (28 checks)
     - 0 (worst +26.8)
     - 0
     - +8.5
     - 0
     - 0
     - 19,235
   * - clean checkout of 204a0f2, ``make signoff``, sign-off run 9, A0 and B0
     - ``grade_first_pass.rst``
     - GDS, full sign-off, PASS on both; rebuild check equal to release 1.1;
       regression 672 of 672
     - 0 (worst +42.3)
     - 0
     - +2.9
     - as run 8 (the same layouts)
     - 0
     - 19,069
   * - the same run, the 1.0 GHz grade
     - ``grade_first_pass.rst``
     - GDS, full sign-off, PASS (27 checks); layout equal to pass 3
     - 0 (worst +26.8)
     - 0
     - +8.5
     - 0
     - 0
     - 19,235
   * - clean checkout of bf94af6 with the lock folder, ``make signoff``,
       sign-off run 10, A0 and B0
     - ``release_1.2.rst``
     - GDS, full sign-off, PASS (28 and 29 checks); rebuild check equal to
       release 1.1; hand-off of three layouts; regression 672 of 672
     - 0 (worst +42.3)
     - 0
     - +2.9
     - as run 8 (the same layouts)
     - 0
     - 19,069
   * - the same run, the 1.0 GHz grade
     - ``release_1.2.rst``
     - GDS, full sign-off, PASS (28 checks, the die goal among them);
       drop-in check equal to A0
     - 0 (worst +26.8)
     - 0
     - +8.5
     - 0
     - 0
     - 19,235
   * - release runs of bf94af6, three configurations
     - ``release_1.2.rst``
     - release bars: A0 PASS (29 passed), B0 PASS (30 passed), grade PASS
       (29 passed)
     - 0 (worst +26.8 grade, +42.3 A0)
     - 0
     - +2.9 (A0, B0), +8.5 (grade)
     - as run 10
     - 0
     - 19,069 (A0, B0), 19,235 (grade)
   * - clean checkout of dc30aa9 with the lock folder, ``make signoff``,
       sign-off run 11, A0 and B0
     - ``release_1.3.rst``
     - GDS, full sign-off, PASS (29 and 29 checks); rebuild check of all
       three equal to release 1.2; regression 678 passed, 6 listed misses
       failing as listed
     - 0 (worst +42.3)
     - 0
     - +2.9
     - as run 8 (the same layouts)
     - 0
     - 19,069
   * - the same run, the 1.0 GHz grade
     - ``release_1.3.rst``
     - GDS, full sign-off, PASS (29 checks, the faults check among them);
       drop-in check equal to A0
     - 0 (worst +26.8)
     - 0
     - +8.5
     - 0
     - 0
     - 19,235
   * - release runs of dc30aa9, three configurations
     - ``release_1.3.rst``
     - release bars: A0 PASS (30 passed), B0 PASS (30 passed), grade PASS
       (30 passed)
     - 0 (worst +26.8 grade, +42.3 A0)
     - 0
     - +2.9 (A0, B0), +8.5 (grade)
     - as run 11
     - 0
     - 19,069 (A0, B0), 19,235 (grade)
   * - B1 and grade B1 respins on the release 1.2 B0 and grade databases,
       24 pins each, no spare
     - ``b1_respin.rst``
     - GDS, flow's timer: worst of each layout unchanged, +68.0 and +66.4
       through the changed cells
     - 0 (worst +40.3 B1, +11.4 grade B1)
     - 0
     - +6.0 (B1), +9.7 (grade B1)
     - not run (incremental route of 20 nets each)
     - 0
     - 19,069 (B1), 19,235 (grade B1)
   * - bench on B1: late runs under loss at both periods, 916-run regression
     - ``b1_bench.rst``
     - RTL: shortest lap 1,024 cycles in every B1 late run, listed misses
       on A0, B0 and the grade as before
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
   * - sign-off run 12 (``make signoff``, clean checkout of 4e78c63), five
       configurations
     - ``release_1.4.rst``
     - GDS, full sign-off, PASS: A0 29, B0 29, grade 29, B1 30, grade B1 30
       checks; ``make signoff`` failed on B0's layer comparison, a usage
       error of the project's script (fixed in 60f17d2)
     - 0 (worst +42.3 A0, +42.4 B0 and B1, +26.8 grade, +26.4 grade B1)
     - 0
     - +2.9 (A0, B0, B1), +8.5 (grade, grade B1)
     - as run 8 (A0, B0), as the grade's release (grade); 20 nets rerouted
       (B1, grade B1)
     - 0
     - 19,069 (A0, B0, B1), 19,235 (grade, grade B1)
   * - release runs of 4e78c63, five configurations
     - ``release_1.4.rst``
     - release bars: A0 PASS (30), B0 PASS (30), grade PASS (30), B1 PASS (31), grade B1 PASS (31)
     - as run 12
     - 0
     - as run 12
     - as run 12
     - 0
     - as run 12
   * - sign-off run 13 (``make signoff``, clean checkout of 60f17d2)
     - ``release_1.4.rst``
     - stopped before its end: five sign-off runs PASS with run 12's counts,
       project checks of A0, B0 and the grade passed; no release
     - as run 12
     - 0
     - as run 12
     - as run 12
     - 0
     - as run 12
   * - sign-off run 14 (``make signoff``, clean checkout of 7e15457,
       release 1.4), five configurations
     - ``release_1.4.rst``
     - GDS, full sign-off, PASS: A0 29, B0 29, grade 29, B1 30, grade B1 30
       checks; every project check, the hand-off, the rebuild check and the
       regression passed; figures equal to run 12's
     - 0 (as run 12)
     - 0
     - as run 12
     - as run 12
     - 0
     - as run 12
   * - release runs of 7e15457 (release 1.4), five configurations
     - ``release_1.4.rst``
     - release bars: A0 PASS (30), B0 PASS (30), grade PASS (30), B1 PASS (31), grade B1 PASS (31)
     - as run 14
     - 0
     - as run 14
     - as run 14
     - 0
     - as run 14
   * - C0 pass 1 (A0's tree settings, commit b6e93a6), sign-off power,
       slack and electrical
     - ``c0_layout.rst``
     - GDS; power 53.33 mW; one macro input missed hold
     - 0 (worst +31.8)
     - 0
     - -0.13 at FF
     - 0
     - not run
     - 17,067 at synthesis
   * - C0 tree trials at placement, six buffer lists
     - ``c0_layout.rst``
     - clock tree; flow's power estimate 11.0 to 11.6 mW of cells
     - 0 (worst +20.5 to +48.1)
     - 0
     - not judged
     - not run
     - not run
     - as pass 1
   * - C0 passes 2 and 3 (smaller tree, hold and slew repair)
     - ``c0_layout.rst``
     - GDS, full sign-off of pass 3: all but the unwritten faults; the
       project's clock tree check failed (68.4 ps at 13 macro buffer inputs)
     - 0 (worst +31.9)
     - 0
     - +14.8 at FF
     - 0
     - 0
     - as pass 1
   * - C0 macro clock buffer trials, three full layouts
     - ``c0_layout.rst``
     - GDS; one of three passes the clock tree check
     - 0 (flow, worst +18.8 to +24.7)
     - 0
     - flow, +7.9 to +17.5
     - 0
     - not run
     - as pass 1
   * - C0 sign-off (pass 4, commit 6c52d25), ``--record``
     - ``release_1.5.rst``
     - GDS, full sign-off, PASS: 29 checks; power 52.74 mW
     - 0 (worst +27.3)
     - 0
     - +5.9 at FF
     - 0
     - 0
     - 17,067 at synthesis
   * - sign-off run 15 (``make signoff``, clean checkout of b69f933,
       release 1.5), six configurations
     - ``release_1.5.rst``
     - GDS, full sign-off, PASS: A0 29, B0 29, grade 29, B1 30, grade B1 30,
       C0 29 checks; every project check, C0's unit proofs, the hand-off, the
       rebuild check of releases 1.2, 1.4 and 1.5 and the regression passed;
       figures equal to run 14's and to C0's sign-off
     - 0 (as run 14 and C0's sign-off)
     - 0
     - as run 14 and C0's sign-off
     - as run 14 and C0's sign-off
     - 0
     - as run 14 and C0's sign-off
   * - release runs of b69f933 (release 1.5), six configurations
     - ``release_1.5.rst``
     - release bars: A0 PASS (30), B0 PASS (30), grade PASS (30), B1 PASS (31),
       grade B1 PASS (31), C0 PASS (30)
     - as run 15
     - 0
     - as run 15
     - as run 15
     - 0
     - as run 15
   * - the locked bench on the RTL of 856be27, ``+test=backpressure``
     - ``completion_order.rst``
     - bench: the completion test under load fails at 1.111 and 1.000 ns
       (tag 207 not done in 5,000 cycles, 1,784 completions taken)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - C0 and grade, first layout passes of the rotating backlog search
     - ``completion_order.rst``
     - GDS; both fail the clock tree check (C0 404 ps and 65.5 ps, the grade
       433 ps, 58 ps of skew and 77.7 ps)
     - 0 (flow, C0 +37.7, grade +28.5)
     - 0
     - flow, C0 +16.3, grade +16.4
     - 0
     - 0
     - C0 17,099, grade 17,243 at synthesis
   * - grade clock tree trials, four passes to the ECO stage
     - ``completion_order.rst``
     - ECO stage and the clock tree check; one of four meets the 400 ps
       insertion target
     - 0 (flow, worst +1.3 to +22.9)
     - 0
     - flow, +7.2 to +17.1
     - 0
     - not run
     - as the grade's first pass
   * - sign-off run 16, the command on the six layouts of commit 1bb6ce0
       in one build folder
     - ``completion_order.rst``
     - GDS, full sign-off, PASS: A0 29, B0 29, grade 29, B1 30, grade B1
       30, C0 29 checks; every project check, C0's unit proofs, the
       hand-off and the regression passed, and a clean checkout rebuilt the
       six layouts to the digests of ``signoff/layouts.sha256``
     - 0 (worst A0 +65.3, B0 and B1 +65.9, grade +22.9 ps, grade B1
       +22.9 ps, C0 +47.1)
     - 0
     - A0, B0 and B1 +1.9, grade +4.7 ps, grade B1 +4.7 ps, C0 +6.2 at FF
     - 0
     - 0
     - A0 17,233, C0 17,099, grade 17,243 at synthesis
   * - the join tracker alone at JOIN_ENTRIES 8, directed simulation of
       tag 0 on the RTL of 665d4f8
     - ``completion_order.rst``
     - simulation: tag 0 passed by 8 others while it waited, 7 from the
       backlog and 1 without waiting
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
