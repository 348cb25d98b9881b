Release 1.2
===========

Release 1.2 is commit bf94af6. It adds the 1.0 GHz grade ``yelm_rpe_1g`` to
the released steppings A0 and B0: the grade held to A0's outline by its
locked die goal, hand-off views of the grade beside those of A0 and B0, a
spare-cell map in every hand-off folder, the drop-in check of the grade's
abstract and timing-model pins against A0's, and the integration notes'
section on taking the grade in A0's place. The grade's RTL (frozen at
4dc40ac, the B0 RTL with no patch of its own) and its layout are unchanged
since sign-off run 9, and so are the A0 and B0 RTL, constraints, flow and
respin scripts since release 1.1.

Sign-off run 10
---------------

``make signoff`` on a clean checkout of commit bf94af6, cloned beside the
working checkout so that the lock folder was present, on this machine (15
cores, 47 GB), with the command at ``-j 8``. It started at 21:24:06 and ended
at 23:09:42 (1 hour 46 minutes) with exit status 0. The verdicts, as they
came out (the names in parentheses are added here):

::

   SIGNOFF PASS yelm_rpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS yelm_rpe_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS yelm_rpe_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-scripts: all passed                      (A0)
   signoff-scripts-b0: all passed
   signoff-scripts: all passed                      (the grade)
   PASS dropin: abstract equal to A0's (756 pins, 14 obstruction shapes), timing model pins equal in 6 of 6 models
   handoff-bad: every fault was found in the folders of A0 and the grade
   dropin-check-bad: every fault was found
   spare-map-bad: every fault was found
   PASS release digest: all 6 files match signoff/release_1.1.sha256
   check-rebuild-bad: the changed DEF was found
   regression: 672 passed, 0 failed of 672 runs
   regress-bad: the regression failed on the B0 bench against the A0 RTL, as it must

The grade's run held its outline against the locked die goal, with every
other goal and check passing (items of the goals and lock checks, from its
report, one a line):

::

   goals  bench_replica_per_kcycle          1000 (at least 1000)
   goals  bench_ack_per_kcycle              1000 (at least 1000)
   goals  bench_hit_latency_cycles          9 (at most 12)
   goals  bench_completion_latency_cycles   5 (at most 6)
   goals  die_area_um2                      39382 (at most 39383)
   lock   files                             0 of 5 locked files are missing or changed

A first run of the command on the grade with the locked die goal, in the
working checkout at commit 5ce86be on run 9's layouts, had already given
``SIGNOFF PASS yelm_rpe_1g: 28 passed`` with ``die_area_um2 39382 (at most
39383)``, in 27 minutes. During that run a make call in the same checkout
ran the grade's flow again, which rewrote the final layout with content
equal byte for byte to the one being checked. Its output folder was in the build cache, which was
lost when the machine was restarted, so the excerpt above is from run 10.

Wall time of each step of run 10, from the time stamps of its log. Synthesis
and layout reuse nothing from an earlier run: the build folder was empty.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - wall time
   * - A0: synthesis, floorplan to routing, ECO stage, GDS
     - 21:24:06
     - 21:27:42
     - 3 min 36 s
   * - B0: the two respin stages and GDS; B0 RTL and netlist
     - 21:27:42
     - 21:28:33
     - 51 s
   * - the grade: its RTL, synthesis to GDS
     - 21:28:33
     - 21:32:18
     - 3 min 45 s
   * - power sources of the three layouts
     - 21:32:18
     - 21:32:23
     - 5 s
   * - sign-off command, A0
     - 21:32:23
     - 21:55:40
     - 23 min 17 s
   * - sign-off command, B0
     - 21:55:40
     - 22:15:56
     - 20 min 16 s
   * - sign-off command, the grade
     - 22:15:56
     - 22:43:13
     - 27 min 17 s
   * - project checks, A0
     - 22:43:13
     - 22:45:18
     - 2 min 5 s
   * - project checks, B0 (the GDS layer comparison and the frozen
       exception with their bad cases, equivalence, scan, four-state reset)
     - 22:45:18
     - 22:54:47
     - 9 min 29 s
   * - project checks, the grade
     - 22:54:47
     - 22:57:07
     - 2 min 20 s
   * - timing groups of the grade's first timing
     - 22:57:07
     - 22:57:17
     - 10 s
   * - hand-off of A0, B0 and the grade, with spare maps and the drop-in
       check
     - 22:57:17
     - 23:04:23
     - 7 min 6 s
   * - bad cases of the hand-off, the drop-in check and the spare maps
     - 23:04:23
     - 23:04:43
     - 20 s
   * - rebuild check of A0 and B0 against release 1.1, and its bad case
     - 23:04:43
     - 23:04:48
     - 5 s
   * - regression (672 runs, 8 at a time) and its bad case
     - 23:04:48
     - 23:09:42
     - 4 min 54 s
   * - total
     - 21:24:06
     - 23:09:42
     - 1 h 45 min 36 s

Of the hand-off's 7 minutes, B0's spare map took 4: it checks every used
cell against the respin scripts' lists. Run 9 took 70 minutes in all; its
steps were not timed one by one, so the 36 minutes between the two runs
cannot be assigned to a step. The three runs of the sign-off command make
up 71 minutes of run 10.

Run 10 against run 9
--------------------

Every figure of the README's table is the same in run 10 as in run 9 (and,
for A0 and B0, as in run 8 of release 1.1):

- The rebuild check found A0's and B0's synthesized netlists, final netlists
  and final DEF equal to those of release 1.1, byte for byte.
- Each run of the command wrote its 17 recorded figures to
  ``runs/signoff.csv`` (``--record``), and the file came out unchanged:
  cell area, die and core area, wire length, setup and hold slack, power,
  the bench's latencies and rates and the synthesized cell count of all
  three configurations are equal to run 9's.
- The project's checks gave the same lines as in run 9: A0 insertion 286 to
  329 ps at SS with 43 ps of skew, worst clock slew 53.4 ps; the grade 357
  to 394 ps with 36 ps, worst clock slew 55.0 ps, SLVT 8.9% of 49,968 cells,
  1,176 spare cells in 84 clusters within 14.3 um; B0 with no cell added,
  removed, resized or moved and 16 and 11 spares taken. The grade's timing
  groups gave the slack listed in ``grade_first_pass.rst`` at every group.
- IR drop 1.07% VDD and 1.14% VSS (A0 and B0) and 1.19% VDD and 1.28% VSS
  (grade); port registers within 17.6, 17.5 and 15.3 ps of the mean arrival.

The only differences are the check counts: 28, 29 and 28 passed, against
27, 28 and 27 in run 9. Run 9's checkout had no lock folder beside it, so
its lock check had nothing to compare and was not counted; in run 10 the
lock check passed on all three (``0 of 5 locked files are missing or
changed``), the grade's die goal among them. No figure of the design
changed.

Release runs
------------

The release bars were then run on each configuration in the clean checkout
of run 10, on its layouts:

::

   signoff run signoff/yelm_rpe.toml --release -j 4 --out build/signoff/release_a0
   signoff run signoff/yelm_rpe_b0.toml --release -j 4 --out build/signoff/release_b0
   signoff run signoff/yelm_rpe_1g.toml --release -j 8 --out build/signoff/release_1g

The verdicts, as they came out:

::

   SIGNOFF PASS yelm_rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS yelm_rpe_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS yelm_rpe_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each passed the lock check (``0 of 5 locked files are missing or changed``,
``0 pending rows are not on the locked list``), the record check against
``runs/signoff.csv`` (every recorded figure measured again and equal to run
10's, which are run 9's), and the mutant check with 30 of 30 and 20 of 20.
B0's frozen check passed with its listed exception (``layer/M1: frozen.except
allows 58 changes``); placement, the layers below M1, the pins and the
outline show 0 changes.The grade's release run passed its die goal again (``die_area_um2 39382
(at most 39383)``) and its record check with every figure as recorded, for
instance setup 0.026755 ns, hold 0.008459 ns and 64.757 mW.

.. list-table::
   :header-rows: 1

   * - release run
     - from
     - to
     - wall time
   * - A0, ``-j 4``, beside B0's
     - 23:12:45
     - 23:50:01
     - 37 min 16 s
   * - B0, ``-j 4``, beside A0's
     - 23:12:45
     - 23:50:59
     - 38 min 14 s
   * - the grade, ``-j 8``, alone
     - 23:52:31
     - 00:16:25
     - 23 min 54 s

A0's and B0's release runs shared the machine's 15 cores, so each took
longer than its run in run 10 at ``-j 8`` (23 and 20 minutes).

Open, and not judged by any check
---------------------------------

- The grade's bench gaps (``doc/design_review.rst``, DR-23 and DR-24): no run
  delivers a sub-acknowledgment hundreds of microseconds late, so the
  interface's 520 us bound and the lap alias after 524 us rest on the
  documents alone, and no run aims a duplicate at a gap of one or two
  cycles, though the random runs make such gaps.
- ``+test=timeouts`` uses 315,256 of its 320,000 watchdog cycles at
  1.000 ns (DR-26), so a change that adds latency to the timeout path could
  trip it.
- The kit has no antenna rules and no device-level LVS deck, so neither
  antennas nor devices are checked.
- Macro timing, power and IR drop rest on the macros' typical-only views and
  on the specification's macro power, and are estimates.
- The timing-group figures of the grade (``make timing-groups-1g``) come
  from the flow's timer on the grade's own extraction, not from the
  sign-off's.
