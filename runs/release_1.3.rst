Release 1.3
===========

Release 1.3 is commit dc30aa9. It closes the bench's gaps on late and
duplicate sub-acknowledgments (Yelm-RPE design review, DR-23, DR-24 and
DR-26) on A0, B0 and the 1.0 GHz grade, with every layout unchanged:

- ``+test=acks`` ends with duplicates sent exactly 1 and exactly 2 cycles
  after the first copy was accepted, 1,100 messages at each gap.
- ``+test=timeouts`` measures the offset between an acknowledgment and the
  timeout event of its own message from the ports and fails unless each
  offset from -4 to +4 is reached twice.
- ``+test=late_acks``, in ``make regress``, keeps the ring at full rate for
  more than 512 laps and sends held copies at the bound, just inside it and
  at the lap wrap.
- Every run's watchdog is at least twice its need, and ``make regress``
  checks it.
- Three planted faults of the acknowledgment match stand in the A0 and grade
  configurations.
- The rebuild check compares A0, B0 and the grade with release 1.2.

The late-acknowledgment run also found a fault of the design, which stays
open (DR-30, below). ``rtl/``, ``eco/``, ``rtl_1g/``, ``constraints/`` and
``flow/`` are unchanged since release 1.2 (bf94af6), which the rebuild check
confirms byte for byte.

Sign-off run 11
---------------

``make signoff`` on a clean checkout of commit dc30aa9, cloned beside the
working checkout so that the lock folder was present, on this machine (15
cores, 47 GB), with the command at ``-j 8``. It started at 01:44:35 and ended
at 03:28:35 (1 hour 44 minutes) with exit status 0. The verdicts, as they
came out (the names in parentheses are added here):

::

   SIGNOFF PASS yelm_rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS yelm_rpe_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS yelm_rpe_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff-scripts: all passed                      (A0)
   signoff-scripts-b0: all passed
   signoff-scripts: all passed                      (the grade)
   PASS dropin: abstract equal to A0's (756 pins, 14 obstruction shapes), timing model pins equal in 6 of 6 models
   handoff-bad: every fault was found in the folders of A0 and the grade
   dropin-check-bad: every fault was found
   spare-map-bad: every fault was found
   PASS release digest: all 9 files match signoff/release_1.2.sha256
   check-rebuild-bad: the changed A0 final DEF was found
   check-rebuild-bad: the changed grade final DEF was found
   regression: 678 passed, 0 failed, 6 listed misses failed as listed of 684 runs
   PASS watchdogs: every run of 684 needs at most 1/2 of its watchdog
   regress-bad: the regression failed on the B0 bench against the A0 RTL, as it must
   regress-bad: the regression failed on a listed miss that passed, as it must
   regress-bad: the watchdog check failed on a run that needs 600,000 cycles, as it must

The sign-off's faults check, from the reports of A0 and the grade (one item a
line, shortened):

::

   A0     copy_counted_again      caught by bench:run/test=acks: BENCH FAIL cycle 2405 (acks): completion of cookie 3a26000000d6 while message 622 (node 96) is neither acknowledged nor timed out
   A0     lap_unmatched           the command exited with 2 and printed 'regression: 0 passed, 1 failed'
   A0     event_decrements_twice  caught by bench:run/test=timeouts: BENCH FAIL cycle 55921 (timeouts): TIMEOUT_COUNT reads 42, expected 41 to 41
   grade  copy_counted_again      caught by bench:run/test=acks,stepping=b0: BENCH FAIL cycle 1258 (acks): completion of cookie 4b990000001c while message 82 (node 119) is neither acknowledged nor timed out
   grade  lap_unmatched           the command exited with 2 and printed 'regression: 0 passed, 1 failed'
   grade  event_decrements_twice  caught by bench:run/test=timeouts,stepping=b0: BENCH FAIL cycle 57703 (timeouts): TIMEOUT_COUNT reads 36, expected 35 to 35

``copy_counted_again`` is caught by the random duplicates at the start of
``+test=acks``, before its new phase. The new phase alone catches it too:
``+test=acks +part=duplicates`` on a copy of the A0 RTL with the patch
applied, built by hand, failed at cycle 1,267 at 1.000 ns (``completion of
cookie 63c80000000c while message 28 (node 10) is neither acknowledged nor
timed out``) and at 1.111 ns likewise. ``lap_unmatched`` passes every listed
run, ``+test=acks`` included, and only the late-acknowledgment run catches
it: with the lap left out, a copy sent in the last lap before the bound is
counted against the entry's new message (``completion of cookie 09790001c37d
while message 20 (node 5) is neither acknowledged nor timed out`` at cycle
520,072 at 1.000 ns). ``event_decrements_twice`` is caught by the
counter reads after each message of the timeout sweep.

Wall time of each step of run 11, from the modification times of the files
that each step writes last (the log has no time stamps). The build folder was
empty at the start.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - wall time
   * - A0: synthesis, floorplan to routing, ECO stage, GDS
     - 01:44:35
     - 01:47:22
     - 2 min 47 s
   * - B0: the two respin stages and GDS; B0 RTL and netlist
     - 01:47:22
     - 01:48:06
     - 44 s
   * - the grade: its RTL, synthesis to GDS, and the power sources
     - 01:48:06
     - 01:52:24
     - 4 min 18 s
   * - sign-off command, A0
     - 01:52:24
     - 02:18:16
     - 25 min 52 s
   * - sign-off command, B0
     - 02:18:16
     - 02:39:41
     - 21 min 25 s
   * - sign-off command, the grade
     - 02:39:41
     - 03:03:53
     - 24 min 12 s
   * - project checks of A0, B0 and the grade, and the grade's timing groups
     - 03:03:53
     - 03:15:59
     - 12 min 6 s
   * - hand-off of A0, B0 and the grade, with spare maps and the drop-in
       check
     - 03:15:59
     - 03:22:28
     - 6 min 29 s
   * - bad cases of the hand-off, the drop-in check and the spare maps, the
       rebuild check of all three against release 1.2 and its bad cases
     - 03:22:28
     - 03:23:02
     - 34 s
   * - regression (684 runs, 8 at a time), the watchdog check and the bad
       cases
     - 03:23:02
     - 03:28:35
     - 5 min 33 s
   * - total
     - 01:44:35
     - 03:28:35
     - 1 h 44 min 0 s

The landing checks (``.ci/run``) ran on another clean clone of the same
commit with HOME unset from 01:45 to 02:03, beside run 11's first steps, and
passed 14 of 14 in 1,056 s.

Run 11 against run 10
---------------------

Every figure of the README's table is the same in run 11 as in run 10:

- The rebuild check found the synthesized netlists, final netlists and final
  DEF of A0, B0 and the grade equal to those of release 1.2, byte for byte.
- The three reports hold 100, 105 and 100 figures, and every one equals run
  10's except ``rtl_simulation_s``, the bench's wall time in the command
  (19.9 to 20.2 s on A0, 21.0 to 24.0 s on B0, 23.4 to 24.5 s on the grade),
  which rose with the longer ``acks`` and ``timeouts`` runs. It is not a
  recorded figure, and each run of the command rewrote ``runs/signoff.csv``
  (``--record``) with no change.
- Coverage is 100% of lines and 99.687% of branches on all three, as in run
  10. The one branch not covered is the test-mode arm of the reset selection
  in ``rpe_reset_sync`` (line 24), because every bench run holds
  ``test_mode`` at 0, as the sign-off's functional runs require. The scan
  shift of the final netlists (``make scan-shift``) drives that arm.
- Mutants: 30 of 30 and 20 of 20 on all three, as in run 10.
- The project's checks gave the same lines as in run 10 (clock insertion,
  skew and slew, SLVT, spares, IR drop, port registers, B0's unchanged cells
  and taken spares).

The check counts differ only where the faults check now has entries: A0 and
the grade have 29 passed against 28 in run 10, where faults was not
applicable. B0 has no ``[[fault]]`` and stays at 29. The lock now holds two
files (the two limits files), against five in run 10, and passed on all
three (``0 of 2 locked files are missing or changed``).

Bench figures
-------------

The bench is deterministic, and these figures are the same in every run of
``make regress`` since the bench of release 1.3 was written, run 11's among
them.

.. list-table::
   :header-rows: 1

   * - run
     - A0, B0 and grade RTL, at 1.111 and 1.000 ns
   * - ``+test=acks``, duplicates
     - 1,100 copies exactly 1 cycle after the first and 1,100 exactly 2
       cycles after it, 275 in each bank, entries 1,023 and 0 among them at
       both gaps
   * - ``+test=timeouts``, meeting
     - every offset from -4 to +4 reached twice in 18 messages; acknowledged
       up to 0 and timed out from +1
   * - ``+test=late_acks``
     - 48 copies at the bound (520.0 us, 580.0 us), 48 on a live entry of a
       later lap (519.2 us, 579.1 us), none counted; 48 at the lap wrap
       (524.3 us, 582.5 us), all counted against the new message; 512 laps
       in 524,288 cycles

Cycles and wall time of the late-acknowledgment runs in run 11's regression
(8 runs at a time on 15 cores):

.. list-table::
   :header-rows: 1

   * - RTL
     - period
     - cycles
     - wall time
   * - A0
     - 1.111 ns
     - 526,664
     - 22.8 s
   * - A0
     - 1.000 ns
     - 526,685
     - 25.5 s
   * - B0
     - 1.111 ns
     - 526,661
     - 30.7 s
   * - B0
     - 1.000 ns
     - 526,670
     - 24.2 s
   * - grade
     - 1.111 ns
     - 526,661
     - 22.7 s
   * - grade
     - 1.000 ns
     - 526,670
     - 28.0 s

Each run's need against its watchdog, from run 11's regression
(``scripts/watchdog_needs.py``; the most cycles over the A0, B0 and grade
RTL at both periods):

.. list-table::
   :header-rows: 1

   * - run
     - watchdog (cycles)
     - most cycles
     - ratio
   * - ``acks``
     - 200,000
     - 45,473
     - 4.40
   * - ``backpressure``
     - 200,000
     - 49,406
     - 4.05
   * - ``config``
     - 200,000
     - 22,107
     - 9.05
   * - ``fills``
     - 200,000
     - 5,824
     - 34.34
   * - ``late_acks``
     - 1,400,000
     - 526,685
     - 2.66
   * - ``phase``
     - 260,000
     - 107,241
     - 2.42
   * - ``random``
     - 300,000
     - 119,412
     - 2.51
   * - ``ref_resets``
     - 200,000
     - 53,814
     - 3.72
   * - ``resets``
     - 200,000
     - 14,323
     - 13.96
   * - ``review``
     - 200,000
     - 7,526
     - 26.57
   * - ``timeouts``
     - 1,000,000
     - 360,169
     - 2.78
   * - ``workload``
     - 120,000
     - 29,374
     - 4.09

Before this release ``+test=timeouts`` had 320,000 cycles against a need of
315,293, and ``+test=random`` 200,000 against 119,412 (run 10's regression
against the bench of release 1.2, read by the same script).

Listed miss
-----------

``+test=late_acks +lose=10000`` loses one sub-acknowledgment in 10,000. The
lost messages stay live until they time out (``TIMEOUT`` 200), and the
allocator passes each of them on every lap in the same cycle as it takes the
next entry, so a lap takes fewer than 1,024 cycles. The copies of the lap
wrap group were then counted against a new message inside the bound, on all
three RTLs:

::

   a0 RTL  1.111 ns  late_acks seed 1 +lose=10000   miss   BENCH FAIL cycle 517696 (late_acks): copy for entry 13 lap 0 counted against a new message 574.2 us after its header, inside the bound
   a0 RTL  1.000 ns  late_acks seed 1 +lose=10000   miss   BENCH FAIL cycle 516986 (late_acks): copy for entry 13 lap 0 counted against a new message 516.1 us after its header, inside the bound

B0 and the grade gave the same lines. With one loss in 2,000 (run by hand)
the copies were counted 489.6 us (1.000 ns) and 545.9 us (1.111 ns) after
their header. The cause is in the RTL: ``rpe_replica_table`` offers the entry
after a live head in the same cycle, while the specification (Ring and lap)
and the interface manual (Sub-acknowledgment) take the head to move at most
one entry a cycle. The design is not changed in this release (DR-30), the
integration notes give the bound a chip can rely on meanwhile, and the run
stays in ``make regress`` as a listed miss.

Release runs
------------

The release bars were then run on each configuration in the clean checkout
of run 11, on its layouts:

::

   signoff run signoff/yelm_rpe.toml --release -j 4 --out build/signoff/release_a0
   signoff run signoff/yelm_rpe_b0.toml --release -j 4 --out build/signoff/release_b0
   signoff run signoff/yelm_rpe_1g.toml --release -j 8 --out build/signoff/release_1g

The verdicts, as they came out:

::

   SIGNOFF PASS yelm_rpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS yelm_rpe_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS yelm_rpe_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each passed the lock check (``0 of 2 locked files are missing or changed``),
the record check against ``runs/signoff.csv`` (19 of 19 figures as recorded,
for instance A0 setup 0.042294 ns, hold 0.002863 ns and 57.241 mW, the grade
0.026755 ns, 0.008459 ns and 64.757 mW), the goals (``die_area_um2 39382 (at
most 39383)`` on all three, B0 with 0 cells added, removed, resized or
moved), the mutant check with 30 of 30 and 20 of 20, and, on A0 and the
grade, the faults check with 3 of 3. B0's frozen check reported 0 changes of
placement, base layers, pins, outline and M1. Against release 1.2 the counts
rose by one on A0 and the grade (29 to 30), for the faults check, and stayed
at 30 on B0.

.. list-table::
   :header-rows: 1

   * - release run
     - from
     - to
     - wall time
   * - A0, ``-j 4``, beside B0's
     - 03:34:35
     - 04:12:24
     - 37 min 49 s
   * - B0, ``-j 4``, beside A0's
     - 03:34:35
     - 04:10:21
     - 35 min 46 s
   * - the grade, ``-j 8``, alone
     - 04:12:24
     - 04:41:16
     - 28 min 52 s

Open, and not judged by any check
---------------------------------

- DR-30: the 520 us and 580 us bounds on a late sub-acknowledgment fail
  while messages stay live for a lap, as the listed miss shows. The RTL is
  unchanged.
- The timeout meeting is judged from the ports. Where the acknowledgment
  wins, the event's cycle is the bench's prediction, which is checked on
  every message that times out but not on those that are acknowledged.
- The kit has no antenna rules and no device-level LVS deck, so neither
  antennas nor devices are checked.
- Macro timing, power and IR drop rest on the macros' typical-only views and
  on the specification's macro power, and are estimates.
- The grade's timing-group figures come from the flow's timer, not from the
  sign-off's.
- Hold is met with +2.9 ps at FF on A0 and B0 and +8.5 ps on the grade.
