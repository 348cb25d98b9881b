Release 1.5
===========

Release 1.5 is commit b69f933. Sign-off run 15, ``make signoff`` on a clean
checkout of that commit, passed every check, and the release runs of the
command on its six configurations gave ``SIGNOFF PASS`` (below). The release
adds stepping C0, a new layout of the 900 MHz block with B1's function that
draws less power (Yelm-RPE specification, Stepping C0).

C0 gates 3,309 flops that B1 clocks in every cycle behind 141 new clock
gates, each with ``scan_en`` as its test enable (``c0/``, run record Power
plan of stepping C0), and is laid out anew in A0's outline with its own
settings and a downsizing stage after routing (run record Layout of stepping
C0). Each changed unit is proven equal to B1's (run record Unit proofs of
stepping C0). A0, B0, B1, the grade and grade B1 stay as released: the
rebuild check of run 15 finds them equal to the digests of releases 1.2 and
1.4.

Sign-off run 15
---------------

``make signoff`` on a clean checkout of commit b69f933, cloned beside the
working checkout so that the lock folder was present, with an empty build
folder, on this machine (15 cores, 47 GB). The six sign-off runs go two side
by side at ``-j 7``. It started at 22:08:50 and ended at 01:04:59 (2 hours
56 minutes) with exit status 0. The landing checks of commit add7c2e ran
beside its project checks from 23:43 to 00:02. The verdicts, in the order
printed (the names in parentheses are added here):

::

   SIGNOFF PASS yelm_rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS yelm_rpe_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS yelm_rpe_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS yelm_rpe_b1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS yelm_rpe_1g_b1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS yelm_rpe_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff-scripts: all passed                      (A0)
   signoff-scripts-b0: all passed
   signoff-scripts: all passed                      (the grade)
   signoff-scripts-b1: all passed
   signoff-scripts-1g-b1: all passed
   c0-proofs: all 6 units PASS
   c0-proofs-bad: all 9 planted cases fail as they must
   signoff-checks-c0: all passed
   520 failing endpoints in 27 groups, TNS -15238.9 ps     (the grade's timing groups)
   PASS dropin: abstract equal to A0's (756 pins, 14 obstruction shapes), timing model pins equal in 6 of 6 models   (C0)
   PASS dropin: abstract equal to A0's (756 pins, 14 obstruction shapes), timing model pins equal in 6 of 6 models   (grade)
   PASS dropin: abstract equal to A0's (756 pins, 14 obstruction shapes), timing model pins equal in 6 of 6 models   (grade B1)
   handoff-bad: every fault was found in the folders of A0, B1, the grade and grade B1
   dropin-check-bad: every fault was found
   spare-map-bad: every fault was found
   PASS release digest: all 9 files match signoff/release_1.2.sha256
   PASS release digest: all 7 files match signoff/release_1.4.sha256
   PASS release digest: all 3 files match signoff/release_1.5.sha256
   check-rebuild-bad: the changed A0 final DEF was found
   check-rebuild-bad: the changed grade final DEF was found
   check-rebuild-bad: the changed B1 final DEF was found
   check-rebuild-bad: the changed C0 final DEF was found
   regression: 1142 passed, 0 failed, 6 listed misses failed as listed of 1148 runs
   PASS watchdogs: every run of 1148 needs at most 1/2 of its watchdog
   regress-bad: the regression failed on the B0 bench against the A0 RTL, as it must
   regress-bad: the regression failed on a listed miss that passed, as it must
   regress-bad: the watchdog check failed on a run that needs 600,000 cycles, as it must

Every figure that run 15 recorded equals the earlier runs': ``runs/signoff.csv``
was left unchanged by its ``--record`` runs, so the five released layouts
give run 14's figures and C0 gives those of its first sign-off on the working
build of 6c52d25 (below). The rebuild check found C0's synthesized netlist,
final netlist and final DEF equal to the digests that the working build
wrote, and the hand-off manifests name commit b69f933 with a clean tree.

Release runs
------------

``signoff run --release`` on the six configurations of b69f933, in run 15's
checkout, on run 15's layouts, at ``-j 5``, up to three side by side, after
run 15 had exited 0. Each started when a slot came free:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - from
     - to
     - wall time
   * - ``yelm_rpe`` (A0)
     - ``SIGNOFF PASS yelm_rpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels``
     - 01:05:13
     - 02:02:54
     - 57 min 41 s
   * - ``yelm_rpe_b0``
     - ``SIGNOFF PASS yelm_rpe_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults``
     - 01:06:13
     - 01:59:19
     - 53 min 6 s
   * - ``yelm_rpe_1g``
     - ``SIGNOFF PASS yelm_rpe_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels``
     - 01:07:13
     - 02:08:43
     - 61 min 30 s
   * - ``yelm_rpe_b1``
     - ``SIGNOFF PASS yelm_rpe_b1: 31 passed; not applicable: antenna, rebuilt, levels``
     - 01:59:19
     - 03:01:39
     - 62 min 20 s
   * - ``yelm_rpe_1g_b1``
     - ``SIGNOFF PASS yelm_rpe_1g_b1: 31 passed; not applicable: antenna, rebuilt, levels``
     - 02:02:54
     - 03:06:21
     - 63 min 27 s
   * - ``yelm_rpe_c0``
     - ``SIGNOFF PASS yelm_rpe_c0: 30 passed; not applicable: frozen, antenna, rebuilt, levels``
     - 02:08:43
     - 03:09:17
     - 60 min 34 s

Each release run counts one check more than run 15's run of the same
configuration, the record check, which compares the figures with
``runs/signoff.csv`` as run 15 left it (19 of 19 items for C0). Each exited
with status 0. Three runs side by side at ``-j 5`` took 53 to 63 minutes
each, against 35 to 40 for the five release runs of release 1.4, which ran
partly beside the last steps of run 14.

Wall time of each step of run 15
--------------------------------

From the time stamp of each line that ``make signoff`` printed. The build
folder was empty at the start.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - wall time
   * - A0: synthesis, floorplan to routing, ECO stage, GDS
     - 22:08:50
     - 22:11:36
     - 2 min 46 s
   * - B0: the two respin stages and GDS
     - 22:11:36
     - 22:12:20
     - 44 s
   * - the grade: its RTL, synthesis to GDS
     - 22:12:20
     - 22:16:55
     - 4 min 35 s
   * - B1: RTL, synthesis, respin, reference netlist; grade B1: respin and
       reference netlist
     - 22:16:55
     - 22:18:29
     - 1 min 34 s
   * - C0: RTL, synthesis to routing, downsizing stage, ECO stage, GDS
     - 22:18:29
     - 22:22:50
     - 4 min 21 s
   * - power sources of the six layouts
     - 22:22:50
     - 22:23:25
     - 35 s
   * - sign-off command, A0 and B0 side by side
     - 22:23:25
     - 22:47:42
     - 24 min 17 s (B0 22 min 44 s)
   * - sign-off command, the grade and B1 side by side
     - 22:47:48
     - 23:16:00
     - 28 min 12 s (B1 26 min 21 s)
   * - sign-off command, grade B1 and C0 side by side
     - 23:16:07
     - 23:42:43
     - 26 min 36 s (grade B1 25 min 42 s)
   * - project checks of the six layouts, C0's unit proofs and their
       planted cases, the grade's timing groups (the landing checks beside
       them from 23:43 to 00:02)
     - 23:42:51
     - 00:23:28
     - 40 min 37 s
   * - hand-off of the six layouts with spare maps and the three drop-in
       checks
     - 00:23:28
     - 00:49:49
     - 26 min 21 s
   * - bad cases of the hand-off, the drop-in check and the spare map
     - 00:49:49
     - 00:50:48
     - 59 s
   * - rebuild check of releases 1.2, 1.4 and 1.5 and its bad cases
     - 00:50:48
     - 00:51:55
     - 1 min 7 s
   * - regression (1,148 runs, 8 at a time, with the bench builds), the
       watchdog check and the bad cases
     - 00:51:55
     - 01:04:59
     - 13 min 4 s
   * - total
     - 22:08:50
     - 01:04:59
     - 2 h 56 min 9 s

The sign-off runs' own times are the modification times of their reports.

First sign-off of C0
--------------------

``signoff run signoff/yelm_rpe_c0.toml --record -j 7`` on the working build
of commit 6c52d25, whose C0 layout ``make gds-c0`` built, with the lock
folder beside the checkout:

::

   PASS  power        4 of 4 items passed, 710 s
   PASS  faults       5 of 5 items passed, 182 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_hit_latency_cycles=9 bench_completion_latency_cycles=5 bench_replica_per_kcycle=1000 bench_ack_per_kcycle=1000 synth_cells=39042 die_area_um2=39382 core_area_um2=38530 cell_area_um2=7836.4 wire_length_um=4.9677e+05 power_mw=52.736 period_ns=1.111 setup_slack_ns=0.027347 hold_slack_ns=0.005852 timed_endpoints=48233 exceptions=8 excepted_endpoints=18 max_delays_ns=1
   SIGNOFF PASS yelm_rpe_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

It ran from 19:56:45 to 20:25:02 (28 min 17 s), beside the landing checks on a
clean clone of the same commit. Every check passed: the 12 listed bench runs
on the C0 RTL, coverage (100% of lines, 283 of 284 branches), mutants (30 of
30, 20 of 20), the five faults (the three acknowledgment-match faults,
``allocator_restored`` by the late run under loss, and
``c0_enable_drops_load`` by the unit proof of the host ingress), equivalence
with the fresh synthesis and with the RTL, timing in both modes, power with
the goal met, IR drop, routing, DRC and LVS. The earlier passes of the layout
are in the run record Layout of stepping C0.

C0 beside B1
------------

B1's figures come from run 14, and C0's from its first sign-off and the
project's checks of that layout. Run 15 rebuilt both layouts byte for byte
and its sign-off recorded the same figures for both.

.. list-table::
   :header-rows: 1

   * - figure
     - B1
     - C0
   * - power, typical corner, workload
     - 57.26 mW
     - 52.74 mW (goal at most 55.5 mW)
   * - standard cells, macros
     - 15.16 mW, 42.10 mW
     - 10.63 mW, 42.11 mW
   * - clock, sequential, combinational (the command's groups)
     - 4.64, 7.17, 3.35 mW
     - 3.63, 3.82, 3.18 mW
   * - setup, func, SS
     - +42.4 ps
     - +27.3 ps
   * - hold, FF, func and shift
     - +2.9 ps
     - +5.9 ps
   * - setup, shift, SS
     - +769.3 ps
     - +861.4 ps
   * - static IR drop
     - 1.07% VDD, 1.14% VSS (8.0 mV)
     - 1.04% VDD (7.3 mV), 1.13% VSS (7.9 mV)
   * - SLVT share
     - 2.8%
     - 1.4% (669 SLVT, 2,184 LVT of 49,397 cells)
   * - synthesized cells, placed cells
     - 40,451, 49,697
     - 39,042, 49,397
   * - hold cells
     - 3,295
     - 4,058
   * - clock insertion, all sinks, SS
     - 286 to 329 ps
     - 342 to 391 ps
   * - clock skew, all sinks, SS / TT / FF
     - 43 / 31 / 28 ps
     - 48 / 42 / 39 ps
   * - mean ``clk`` arrival at the port registers, SS
     - 285.6 ps
     - 337.8 ps
   * - port registers from the mean arrival
     - 17.5 ps
     - 21.5 ps
   * - wire length, vias
     - 496,819 um, 569,662
     - 496,772 um, 560,232
   * - workload energy
     - 2,539 nJ over 44,347 ns
     - 2,339 nJ over 44,347 ns

The power by class and by unit, and each lever's measured gain beside its
expected gain, are in the run record Power plan of stepping C0 (Measured
gains). The hold cells by cause and the clock tree trials are in the run
record Layout of stepping C0.

Worst paths of C0, from the sign-off's reports
(``build/signoff/c0/timing/MODE/CORNER``):

::

   func/SS/setup.rpt | Startpoint: cfg_out_ready (input port clocked by clk)
                     | Endpoint: u_config.cfg_out_data[28]$_DFF_P_ | 0.0273 slack (MET)
   func/FF/hold.rpt  | Startpoint: u_map_cache.data_wdata_q[52]$_DFF_P_
                     | Endpoint: u_map_cache.g_way[1].u_data.g_256x128.u_macro | 0.0059 slack (MET)
   shift/FF/hold.rpt | the same path, 0.0059 slack (MET)

The worst setup path is the configuration port's ready into the gated
output word, within the port's 500 ps budget. The worst hold path is a map
cache write data bit into a data macro, among the macro inputs that keep
their hold cells.

Configuration of C0 beside B1's
-------------------------------

``signoff/yelm_rpe_c0.toml`` differs from ``signoff/yelm_rpe_b1.toml`` in
these lines, and in nothing else above the generated ``[power]`` section,
whose sources are the same straps as B1's:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - line
     - reason
   * - ``include`` names ``yelm_rpe_c0.limits.toml``
     - C0's locked limits: A0's with the power goal of at most 55.5 mW
   * - ``design`` names ``design_c0.json``
     - B1's design file on the C0 RTL, with B1's bench runs, plusargs and
       seeds, the workload run among them over its whole length
   * - ``files.synth`` is C0's fresh synthesis
     - C0 is a new layout of its own RTL. B1 compares with a reference
       netlist made by pin moves, which a new layout does not need
   * - ``files.def`` and ``files.gds`` are C0's
     - the layout under sign-off
   * - no ``[frozen]`` table
     - C0 is a new mask set with no start layout to freeze against
   * - no ``cells_added``, ``cells_removed``, ``cells_resized`` and
       ``cells_moved`` goals
     - those goals hold a metal-only respin to its start; a new layout has
       none
   * - the faults build ``make c0-rtl`` (``make -B c0-rtl`` for
       ``allocator_restored``) and the late runs use ``make late-acks-c0``
     - the planted faults are caught on the C0 RTL, which make builds from
       the patched B1 RTL
   * - the fault ``c0_enable_drops_load``
     - a gate enable of C0 that drops one load case, caught by the unit
       proof of the host ingress against B1

The macro views, the crossings, the allowances, the modes and the inserted
scan ports are B1's.

Rebuild check before the release
--------------------------------

``make check-rebuild`` on a clean clone of commit 716b4f7, with an empty
build folder, rebuilt every released layout and C0 and took 11 min 42 s:

::

   PASS release digest: all 9 files match signoff/release_1.2.sha256
   PASS release digest: all 7 files match signoff/release_1.4.sha256
   PASS release digest: all 3 files match signoff/release_1.5.sha256

So the flow files that C0 changed and that A0 and the grade also read
(``mk/flow.mk`` and ``flow/clock_tree.tcl``) leave the five released layouts
as they were, and C0's layout builds again to the same netlists and DEF.

On the same clone, the later steps of ``make signoff`` that involve C0 were
then run one by one, in 24 min 57 s, and each exited 0:

::

   signoff-checks-c0: all passed        (routed layout, clock tree, scan shift, four-state, unit proofs)
   c0-proofs: all 6 units PASS
   c0-proofs-bad: all 9 planted cases fail as they must
   PASS dropin: abstract equal to A0's (756 pins, 14 obstruction shapes), timing model pins equal in 6 of 6 models   (grade, grade B1 and C0)
   handoff-bad: every fault was found in the folders of A0, B1, the grade and grade B1
   dropin-check-bad: every fault was found
   spare-map-bad: every fault was found
   FAIL C0 final DEF: differs from the release                (check-rebuild-bad, as it must)

The hand-off's bad cases do not touch C0's folder, in run 15 either. The
sign-off command itself did not run on that clone; it ran on the working
build (above).

Landing checks
--------------

``.ci/run`` on a clean clone of commit add7c2e with HOME unset, beside the
project checks of run 15, passed 22 steps and failed none, from 23:43:08 to
00:01:48 (18 min 40 s). From add7c2e on, the sign-off of lock, design, bench,
coverage and mutants (745 s) runs beside the flow, equivalence, early
sign-off, floorplan and listed bench steps of A0, the grade and C0, and is
joined before the regression (365 s at 12 jobs). Commit add7c2e follows the
release commit and changes only ``.ci/run``, which ``make signoff`` does not
read.

A second run, on a clean clone of commit 37adef3 (the records of the
release) with HOME unset and nothing else of the project running, also
passed 22 steps and failed none, but took 27 min 8 s (03:09:50 to 03:36:58),
over the 20 minute aim. Every step up to the listed bench runs took 1.5 to
2.2 times as long as in the first run (the sign-off of lock, design and
bench 1,216 s, its mutants 460 s against 224 s), and the cause was not
found. The landing checks' time therefore stays an open item.

Before that, on a clean clone of commit 5c23df4 alone on the machine, the
steps ran one after another: 21 passed, 0 failed, 1,290 s of steps (21 min 29
s of wall time), over the 20 minute aim. The C0 steps took 256 s (flow
through placement 43 s, equivalence 28 s, early sign-off 126 s, floorplan
check 7 s, listed bench runs 52 s), and the regression of 1,148 runs, C0's
232 among them, took 370 s at 12 jobs. The checks route nothing and leave
C0's layout, sign-off, proofs and hand-off to ``make signoff``.
