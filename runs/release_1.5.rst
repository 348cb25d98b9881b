Release 1.5
===========

Release 1.5 adds stepping C0, a new layout of the 900 MHz block with B1's
function that draws less power (Yelm-RPE specification, Stepping C0). It is
not cut yet: no commit is named release 1.5, because ``make signoff`` on a
clean checkout with all six configurations and the release runs of the
command have not run. This record holds what has run so far.

C0 gates 3,309 flops that B1 clocks in every cycle behind 141 new clock
gates, each with ``scan_en`` as its test enable (``c0/``, run record Power
plan of stepping C0), and is laid out anew in A0's outline with its own
settings and a downsizing stage after routing (run record Layout of stepping
C0). Each changed unit is proven equal to B1's (run record Unit proofs of
stepping C0). A0, B0, B1, the grade and grade B1 stay as released.

Sign-off of C0
--------------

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

B1's figures come from sign-off run 14 (release 1.4).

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

Rebuild check
-------------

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

The hand-off's bad cases do not yet touch C0's folder. The sign-off command
itself did not run on that clone; it ran on the working build (above).

What remains for the release
----------------------------

- ``make signoff`` on a clean checkout of the release commit, with the lock
  folder beside it, with all six configurations, their project checks and
  proofs, the hand-off, the rebuild check of releases 1.2, 1.4 and 1.5, and
  the regression. ``signoff/release_1.5.sha256`` holds C0's synthesized
  netlist, final netlist and final DEF as the working build made them.
- ``signoff run --release`` on the six configurations.
- The README then names release 1.5 and its commit.

Landing checks
--------------

``.ci/run`` on a clean clone of commit 5c23df4 with HOME unset, alone on the
machine: 21 passed, 0 failed, 1,290 s of steps (21 min 29 s of wall time),
over the 20 minute aim. The C0 steps took 256 s (flow through placement 43 s,
equivalence 28 s, early sign-off 126 s, floorplan check 7 s, listed bench
runs 52 s), and the regression of 1,148 runs, C0's 232 among them, took
370 s at 12 jobs. The checks route nothing and leave C0's layout, sign-off,
proofs and hand-off to ``make signoff``.
