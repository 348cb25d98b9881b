Release 1.4
===========

Release 1.4 is commit 7e15457. Sign-off run 14, ``make signoff`` on a
clean checkout of that commit, passed every check, and the release runs of
the command on its five configurations gave ``SIGNOFF PASS`` (below). Two
earlier runs made no release: run 12 on commit 4e78c63 failed one project
check, and run 13 on commit 60f17d2 was stopped before it ended. The release
adds stepping B1 and grade B1, metal-only respins of the routed B0 layout and
of the grade's routed layout of release
1.2, which correct the allocator fault DR-30 (Yelm-RPE design review):

- The allocator's head offers only itself and passes a live head in a cycle
  of its own, so it moves at most one entry a cycle and a lap takes at least
  1,024 cycles whatever is live (``eco/allocator_step.patch``).
- Each respin moves 24 input pins of the allocator and takes no spare cell
  (``eco/respin_b1.tcl``, ``eco/respin_1g_b1.tcl``, run record of the B1
  respins).
- The bench predicts B1 with ``+stepping=b1``. Its late runs under loss, at
  1 in 10,000, at 1 in 1,500 with ``TIMEOUT`` 240 and with 297 entries held
  live, pass on the B1 RTL at both periods (run record of the B1 bench).
- The workload run now checks expiry behind a full stream of counted
  sub-acknowledgments, which kills a mutant that survived the first sign-off
  runs of B1 in the working build (``event_stall`` held at 0).

A0, B0 and the grade stay as released. ``rtl/``, ``rtl_1g/``,
``constraints/``, the flow settings and B0's patches and scripts are
unchanged since release 1.2, and the rebuild check finds all nine digests of
release 1.2. DR-30 stays open on those three layouts.

Sign-off run 14
---------------

``make signoff`` on a clean checkout of commit 7e15457, cloned beside the
working checkout so that the lock folder was present, with an empty build
folder, on this machine (15 cores, 47 GB). The five sign-off runs go two side
by side at ``-j 7``. It started at 12:56:56 and ended at 15:48:14 (2 hours 51 minutes) with
exit status 0. The release runs below ran beside it from 14:24, so its later
steps took longer than alone. The verdicts, in the order printed (the names
in parentheses are added here):

::

   SIGNOFF PASS yelm_rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS yelm_rpe_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS yelm_rpe_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS yelm_rpe_b1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS yelm_rpe_1g_b1: 30 passed; not applicable: antenna, rebuilt, levels, record
   signoff-scripts: all passed                      (A0)
   signoff-scripts-b0: all passed
   signoff-scripts: all passed                      (the grade)
   signoff-scripts-b1: all passed
   signoff-scripts-1g-b1: all passed
   PASS dropin: abstract equal to A0's (756 pins, 14 obstruction shapes), timing model pins equal in 6 of 6 models   (grade)
   PASS dropin: abstract equal to A0's (756 pins, 14 obstruction shapes), timing model pins equal in 6 of 6 models   (grade B1)
   handoff-bad: every fault was found in the folders of A0, B1, the grade and grade B1
   dropin-check-bad: every fault was found
   spare-map-bad: every fault was found
   PASS release digest: all 9 files match signoff/release_1.2.sha256
   PASS release digest: all 7 files match signoff/release_1.4.sha256
   check-rebuild-bad: the changed A0 final DEF was found
   check-rebuild-bad: the changed grade final DEF was found
   check-rebuild-bad: the changed B1 final DEF was found
   regression: 910 passed, 0 failed, 6 listed misses failed as listed of 916 runs
   PASS watchdogs: every run of 916 needs at most 1/2 of its watchdog
   regress-bad: the regression failed on the B0 bench against the A0 RTL, as it must
   regress-bad: the regression failed on a listed miss that passed, as it must
   regress-bad: the watchdog check failed on a run that needs 600,000 cycles, as it must

Every figure that run 14 recorded equals run 12's: ``runs/signoff.csv`` was
left unchanged by its ``--record`` runs, and its rebuild check found its
layouts equal to the release 1.2 and release 1.4 digests, as run 12's were.
Commit 7e15457 differs from run 12's commit 4e78c63 only in the option names
of the project's layer comparison script (commit 60f17d2) and in the run
records.

The faults check of the two new configurations in run 14, the same as in run
12 (one item a line, shortened):

::

   B1        copy_counted_again      caught by bench:run/test=acks,stepping=b1: BENCH FAIL cycle 3601 (acks): completion of cookie 3c1500000198 while message 69 (node 39) is neither acknowledged nor timed out
   B1        lap_unmatched           the command exited with 2 and printed 'regression: 0 passed, 1 failed'
   B1        event_decrements_twice  caught by bench:run/test=timeouts,stepping=b1: BENCH FAIL cycle 55935 (timeouts): TIMEOUT_COUNT reads 45, expected 44 to 44
   B1        allocator_restored      the command exited with 2 and printed 'regression: 0 passed, 1 failed'
   grade B1  copy_counted_again      caught by bench:run/test=acks,stepping=b1: BENCH FAIL cycle 1258 (acks): completion of cookie 4b990000001c while message 82 (node 119) is neither acknowledged nor timed out
   grade B1  lap_unmatched           the command exited with 2 and printed 'regression: 0 passed, 1 failed'
   grade B1  event_decrements_twice  caught by bench:run/test=timeouts,stepping=b1: BENCH FAIL cycle 57703 (timeouts): TIMEOUT_COUNT reads 36, expected 35 to 35
   grade B1  allocator_restored      the command exited with 2 and printed 'regression: 0 passed, 1 failed'

``allocator_restored`` empties the B1 patch series, so the B1 RTL is the B0
RTL again, and ``make late-acks-b1`` (``make late-acks-1g-b1`` for grade B1)
fails on the head's pace under loss. Its build step is ``make -B b1-rtl``,
because the patch changes a make variable and no file that the patched copy
depends on.

Sign-off runs 12 and 13
-----------------------

Run 12, ``make signoff`` on a clean checkout of commit 4e78c63 in the same
way, started at 08:00:41 and ended at 10:48:59 (2 hours 48 minutes) with
exit status 2. The landing checks ran beside it for its first 45 minutes and
its release runs from 08:53. Its verdicts were those of run 14 but one
project check of B0:

::

   signoff-scripts-b0: failed: compare-layers compare-layers-bad

The layer comparison script had been given new option names for the B1
checks (``--reference``, ``--respin``), and its old names ``--a0`` and
``--b0``, which B0's targets use, were lost, so B0's comparison, its bad case
and the layer comparison of B0's hand-off folder stopped on a usage error.
Commit 60f17d2 restores them; nothing else differs from 4e78c63. B0's
comparison then passed on run 12's build by hand (``PASS layer comparison:
all 20 layers below V1 identical, 12 of 19 layers from V1 up differ``).
4e78c63 is therefore not a release.

Run 13, ``make signoff`` on a clean checkout of commit 60f17d2 in the same
way, started at 10:45:43 and was stopped at 12:37 before it ended. By then it
had given ``SIGNOFF PASS`` on the five configurations
with the same counts as run 12 (29, 29, 29, 30 and 30), and
``signoff-scripts: all passed`` for A0 and the grade and
``signoff-scripts-b0: all passed`` for B0, whose layer comparison and its bad
case now pass. It was then in B1's project checks, and the hand-off, the
rebuild check and the regression were still to come. It is not a completed
run. Commit 7e15457, the commit of run 14, adds to 60f17d2 only the run
records.

B1 and grade B1 beside B0 and the grade
---------------------------------------

All figures from run 14's sign-off reports, which equal run 12's.

.. list-table::
   :header-rows: 1

   * - figure
     - B0
     - B1
     - grade
     - grade B1
   * - setup, func, SS
     - +42.4 ps
     - +42.4 ps
     - +26.8 ps
     - +26.4 ps
   * - setup, shift, SS
     - +769.3 ps
     - +769.3 ps
     - +862.6 ps
     - +862.6 ps
   * - hold, FF, func and shift
     - +2.865 ps
     - +2.865 ps
     - +8.459 ps
     - +8.458 ps
   * - static IR drop, VDD and VSS
     - 1.0661% and 1.1439%
     - 1.0661% and 1.1439%
     - 1.1916% and 1.2846%
     - 1.1916% and 1.2846%
   * - power, typical corner, workload
     - 57.29 mW
     - 57.26 mW
     - 64.87 mW
     - 64.80 mW
   * - wire length
     - 496,827 um
     - 496,819 um
     - 490,707 um
     - 490,699 um
   * - nets rerouted against the start layout
     - 62 (against A0)
     - 20 (against B0)
     -
     - 20 (against the grade)

B1's setup, hold and IR drop equal B0's to the femtosecond and microvolt: no
path that binds them passes the rewired cells, and the grid is untouched.
Grade B1 loses 0.35 ps of setup. Its worst path is still the input
``host_desc_valid`` into the descriptor clock gate, whose input budget the
sign-off counts from the latest clock arrival at a port register. That
arrival moved from ``u_ack_ingress.skid_data[8]`` (0.3770 ns) on the grade to
``u_replica_table.queue_data[207]`` (0.3774 ns) on grade B1, whose clock leaf
runs beside the rerouted allocator nets. Its hold figure moves by 0.001 ps.
Power falls by 0.04 mW on B1 and 0.07 mW on
grade B1: the workload's activity differs, because on B1 each live entry
passed costs a header cycle (the workload's run takes 44,347 ns on B1 against
44,358 ns on B0), and the wiring is 7 to 8 um shorter in all.

Against run 11, A0, B0 and the grade keep their timing, cells and layouts,
but their power rose by 0.10 to 0.11 mW and their IR drop by 0.004 to 0.006
mV, because the workload run that gives the activity now ends with the full
acknowledgment stream of its expiry phase (44,354 ns against 30,646 ns).

Regression
----------

Run 14's regression ran 916 runs at 8 jobs, as run 12's did: 910 passed, and the listed miss
``+test=late_acks +lose=10000`` failed as listed on the A0, B0 and grade RTL
at both periods. 232 of the runs are on the B1 RTL: random and phase over
seeds 1 to 50, the 12 listed runs, the late-acknowledgment run and the three
late runs under loss, at 1.111 and 1.000 ns.

The figures of the B1 late runs are in the run record of the B1 bench. The
mismatch runs (``make sim-b1-mismatch``, run on the working checkout at the
release commit's content, not by ``make signoff``) caught 6 of 6: the B1
expectation under loss and with 297 entries held fails on the B0 RTL at both
periods, and the B0 expectation with 297 entries held fails on the B1 RTL.

Landing checks
--------------

The landing checks passed on commit 7e15457 when it landed on main, in
1,158 s. Before that, ``.ci/run`` on a clean clone of 4e78c63 with ``HOME``
unset, beside run 12:
16 passed, 0 failed, 2,456 s in all (the regression step 1,064 s, the
sign-off's lock, design and bench 447 s, the B1 listed runs 178 s and 54 s).
It keeps every step it had and adds the B1 RTL's listed bench runs at 1.111
and 1.000 ns; its regression holds every B1 late run. It leaves to ``make
signoff`` the layouts of A0 past placement, of B0, the grade past placement,
B1 and grade B1, every proof of a final netlist, the frozen and layer
checks, the full sign-off runs, the hand-off and the rebuild check.

Release runs
------------

``signoff run --release`` on the five configurations of 7e15457, in run 14's
checkout, on run 14's layouts, at ``-j 5``, up to three side by side, beside
run 14 from the start of its grade B1 sign-off run:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - from
     - to
     - wall time
   * - ``yelm_rpe`` (A0)
     - ``SIGNOFF PASS yelm_rpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels``
     - 14:24:09
     - 15:03:57
     - 39 min 48 s
   * - ``yelm_rpe_b0``
     - ``SIGNOFF PASS yelm_rpe_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults``
     - 14:25:09
     - 15:01:31
     - 36 min 22 s
   * - ``yelm_rpe_1g``
     - ``SIGNOFF PASS yelm_rpe_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels``
     - 14:41:42
     - 15:20:11
     - 38 min 29 s
   * - ``yelm_rpe_b1``
     - ``SIGNOFF PASS yelm_rpe_b1: 31 passed; not applicable: antenna, rebuilt, levels``
     - 15:01:45
     - 15:36:31
     - 34 min 46 s
   * - ``yelm_rpe_1g_b1``
     - ``SIGNOFF PASS yelm_rpe_1g_b1: 31 passed; not applicable: antenna, rebuilt, levels``
     - 15:04:16
     - 15:41:26
     - 37 min 10 s

Each release run counts one check more than run 14's run of the same
configuration, the record check, which compares the figures with
``runs/signoff.csv`` as run 14 left it. Each exited with status 0.

The release runs of 4e78c63 on run 12's layouts, in the same way beside run
12 (08:53:23 to 10:46:10), gave the same five verdicts and counts.

Wall time of each step of run 14
--------------------------------

From the modification times of the files that each step writes last. The
build folder was empty at the start. Run 12 took 2 h 48 min 18 s in the same
steps.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - wall time
   * - A0: synthesis, floorplan to routing, ECO stage, GDS
     - 12:56:56
     - 12:59:41
     - 2 min 45 s
   * - B0: the two respin stages and GDS
     - 12:59:41
     - 13:00:22
     - 41 s
   * - the grade: its RTL, synthesis to GDS; B1: RTL, synthesis, respin,
       reference netlist; grade B1: respin and reference netlist; power
       sources
     - 13:00:22
     - 13:05:49
     - 5 min 27 s
   * - sign-off command, A0 and B0 side by side
     - 13:05:49
     - 13:30:27
     - 24 min 38 s
   * - sign-off command, the grade and B1 side by side
     - 13:29:07
     - 14:03:49
     - 34 min 42 s
   * - sign-off command, grade B1 (two release runs beside it from 14:24)
     - 14:01:07
     - 14:41:26
     - 40 min 19 s
   * - project checks of the five layouts and the grade's timing groups
       (up to three release runs beside them)
     - 14:41:26
     - 15:22:55
     - 41 min 29 s
   * - hand-off of the five layouts with spare maps and the drop-in checks,
       their bad cases, the rebuild check of both releases and its bad cases
     - 15:22:55
     - 15:40:30
     - 17 min 35 s
   * - regression (916 runs, 8 at a time), the watchdog check and the bad
       cases
     - 15:40:30
     - 15:48:14
     - 7 min 44 s
   * - total
     - 12:56:56
     - 15:48:14
     - 2 h 51 min 18 s
