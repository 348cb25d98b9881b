Testbench on stepping B1
========================

Stepping B1 takes the B0 RTL and ``eco/allocator_step.patch``, whose head
offers only itself and passes a live head in a cycle of its own with
``table_alloc_ready`` low. The head then moves at most one entry a cycle, and
a lap takes at least 1,024 cycles whatever is live (Yelm-RPE interface
manual, Stepping B1; design review, DR-30). Each live entry passed costs one
header cycle while a header waits. Grade B1 is the same RTL at 1.000 ns. The
bench predicts B1 with ``+stepping=b1``, which is B0 in every rule but the
pace of the head. The figures below come from the regression of this change
(``make regress``, 916 runs) and from ``make sim-b1``, ``make sim-b1-1g`` and
``make sim-b1-mismatch``.

Cause and fix
-------------

The late run of release 1.3 sent a held copy of the last lap before the bound
or of the lap wrap only when the head took the copy's entry in the lap that
the copy waited for. On B1 an entry held by a lost message is passed in that
lap and not taken, so the copy was never sent. The release bench under
``+lose=10000`` on the B1 RTL at 1.000 ns ended with these lines:

.. code-block:: text

   BENCH FAIL cycle 600865 (late_acks): late copies: 1 not sent, 0 acknowledgments still held
   BENCH FAIL cycle 630866 (late_acks): not quiet after 30000 cycles: 17 writes open, 0 reads open, 0 acks queued, desc queue 0

The second line is a fault of its own. The run waited 30,000 cycles for the
last lost messages, which time out 200 us after their header, so the run
under loss could not pass on any RTL. On A0, B0 and the grade it never got
that far, because the copies are counted inside the bound first.

Under ``+stepping=b1`` the bench now marks every entry that lies between two
consecutive headers as passed, with its lap. A copy whose entry is passed in
the lap that it waits for is sent as the entry is passed and must be dropped,
since the entry is live with the lost message's lap. A lost message that
takes a copy's entry takes the copy too. Once the copies are done, a run with
lost messages writes ``TIMEOUT`` 1 so that the messages still live expire
within a few microseconds. The bench also measures the head from the ports:
a header must come exactly one cycle after the one before plus one cycle for
each live entry passed between them, every lap must take at least 1,024
cycles, and a copy counted at the lap wrap must come at least 512 x 1,024
cycles after its header. The predictions of A0, B0 and the grade are
unchanged, and their listed miss fails as before.

One check of the release bench could never fail. A copy of the last lap
before the bound whose entry was not taken in that lap was sent at the bound
in the same cycle as its check, which tested for a later cycle. The check now
fails at the bound on every stepping.

Loss rate
---------

A lost message holds its write's tag until it expires, which is at most
``TIMEOUT`` + 3 us after its header in normal operation (interface manual,
Replica timeouts), so T = 243 us at the largest ``TIMEOUT`` of 240. With no
entry live the builder sends f headers a microsecond (900.09 at 1.111 ns,
1,000 at 1.000 ns). With N entries live it sends f x (1,024 - N) / 1,024,
since each costs a header cycle on every lap. Losing one message in R
therefore keeps

  N = a x (1,024 - N) / 1,024, that is N = a / (1 + a / 1,024), with a = f x T / R

messages live. The late run's writes carry 3 or 6 messages, so two lost
messages seldom share a write, and each holds one tag. The writes in progress
without loss are at most 48 (plain late run, B0 and B1 RTL at 1.000 ns), which
leaves 160 of the 208 tags (JOIN_ENTRIES) for lost messages.

.. list-table::
   :header-rows: 1

   * - one lost in
     - a at 1.111 / 1.000 ns
     - N at 1.111 / 1.000 ns
     - tags with 48 in flight
   * - 1,000
     - 219 / 243
     - 180 / 196
     - 228 / 244, over 208
   * - 1,272
     - 172 / 191
     - 147 / 161
     - 195 / 209
   * - 1,500
     - 146 / 162
     - 128 / 140
     - 176 / 188

At 1 in 1,000 the tags run out and descriptor intake stalls, so such a run
measures the join tracker and not the allocator. The mean reaches the tags at
about 1 in 1,272 at 1.000 ns. The number of lost messages live varies by
about its square root (12 at N = 140), so 1 in 1,500 is taken as the highest
rate, with 20 tags to spare at 1.000 ns. The run is ``+test=late_acks
+stepping=b1 +lose=1500 +timeout=240``. It prints the most writes in
progress at once (accepted less completed), and fails when they reach 208:

.. code-block:: text

   write tags: at most 169 of 208 in use, 140 of them by writes waiting for a lost acknowledgment   (1.000 ns)
   write tags: at most 156 of 208 in use, 127 of them by writes waiting for a lost acknowledgment   (1.111 ns)

The count of lost messages starts from none and reaches its steady state
after 243 us, about half the run, so the average N over the run (111.4 and
103.9) lies below the steady state of the table.

Entries held live
-----------------

``+hold=3`` sends three writes of 33 extents six laps before the bound and
loses all 297 of their sub-acknowledgments, so 297 entries are live in every
lap in which the copies are sent while the writes hold three tags. The run
fails unless three or more laps pass at least 200 live entries.

.. code-block:: text

   laps with at least 200 entries live: 10, N = 297 to 297, headers per 1,000 cycles 709.96, (1,024 - N) / 1,024 gives 709.96, worst lap 0.00 apart   (1.000 ns)
   laps with at least 200 entries live: 8, N = 297 to 297, headers per 1,000 cycles 709.96, (1,024 - N) / 1,024 gives 709.96, worst lap 0.00 apart    (1.111 ns)

Results
-------

Every late run on the B1 RTL passes at both periods. The copies at the bound
and just inside it are dropped, and the copies of the lap wrap are counted
against the new message at 512 laps of exactly 1,024 cycles. Shortest and
longest lap are measured while descriptors are fed, from the third lap on.

.. list-table::
   :header-rows: 1

   * - run (``+test=late_acks +stepping=b1``)
     - period (ns)
     - shortest lap (cycles)
     - live entries passed, header cycles lost
     - headers per 1,000 cycles, measured / (1,024 - N) / 1,024
     - copies passed live (last lap, wrap)
     - copies counted at the wrap
     - write tags at most
     - cycles
     - wall time (s)
   * - plain
     - 1.111
     - 1,024
     - 0, 0
     - 1,000.00 / 1,000.00
     - 0, 0
     - 48
     - 46
     - 526,661
     - 28.7
   * - plain
     - 1.000
     - 1,024
     - 0, 0
     - 1,000.00 / 1,000.00
     - 0, 0
     - 48
     - 48
     - 526,670
     - 27.4
   * - ``+lose=10000``
     - 1.111
     - 1,024
     - 7,478, 7,478
     - 985.71 / 985.71 (N = 14.63)
     - 0, 0
     - 48
     - 53
     - 528,206
     - 31.0
   * - ``+lose=10000``
     - 1.000
     - 1,024
     - 8,103, 8,103
     - 984.52 / 984.52 (N = 15.86)
     - 0, 1
     - 47
     - 55
     - 528,116
     - 31.0
   * - ``+lose=1500 +timeout=240``
     - 1.111
     - 1,024
     - 53,092, 53,092
     - 898.54 / 898.54 (N = 103.90)
     - 4, 4
     - 44
     - 156
     - 528,193
     - 38.5
   * - ``+lose=1500 +timeout=240``
     - 1.000
     - 1,024
     - 56,934, 56,934
     - 891.19 / 891.19 (N = 111.42)
     - 6, 3
     - 45
     - 169
     - 528,207
     - 39.5
   * - ``+hold=3``
     - 1.111
     - 1,024
     - 2,673, 2,673
     - 994.89 / 994.89 (N = 5.23)
     - 13, 13
     - 35
     - 37
     - 527,327
     - 30.2
   * - ``+hold=3``
     - 1.000
     - 1,024
     - 3,267, 3,267
     - 993.76 / 993.76 (N = 6.39)
     - 14, 13
     - 35
     - 37
     - 528,599
     - 32.0

In every run no entry was passed at no header cycle and no header cycle was
lost with no entry passed. The copies of each run are sent at these ages
after their header:

.. list-table::
   :header-rows: 1

   * - period (ns)
     - at the bound (us)
     - last lap before the bound (us)
     - lap wrap, counted (us)
     - 512 x 1,024 cycles (us)
   * - 1.111
     - 580.0
     - 579.1 (579.1 to 579.4 with ``+hold=3``)
     - 582.5
     - 582.5
   * - 1.000
     - 520.0
     - 519.2 (519.2 to 519.5 with ``+hold=3``)
     - 524.3
     - 524.3

With ``+hold=3`` the copies whose entry is passed are sent as it is passed,
up to 0.3 us later than the others. The header-based line ``ring: 512 laps
in 524447 cycles`` of the ``+hold=3`` runs counts from the first header of
each lap, which comes late when the lap starts with held entries. The lap
measured from the head at entry 0 is 1,024 cycles in each of them.

The ``+lose=10000`` run at 1.111 ns met no clash between a copy and a lost
message, and the one at 1.000 ns met one. The rule that predicts such a
copy is carried by the other two runs, with 8 and 9 clashes at 1 in 1,500
and 26 and 27 with 297 entries held.

The twelve runs of ``design_b1.json`` pass at 1.111 ns (``make sim-b1``,
24 s) and those of ``design_1g_b1.json`` at 1.000 ns (``make sim-b1-1g``,
24 s), with the throughput and latency of B0:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - B1, 1.111 ns
     - grade B1, 1.000 ns
   * - descriptor to first header (cycles)
     - 12
     - 9
     - 9
   * - last sub-acknowledgment to completion (cycles)
     - 6
     - 5
     - 5
   * - headers per 1,000 cycles
     - 1,000
     - 1,000
     - 1,000
   * - sub-acknowledgments per 1,000 cycles
     - 1,000
     - 1,000
     - 1,000

The workload's one lost sub-acknowledgment now costs one header cycle on
each lap in which its entry is live, 5 cycles in 6,753 at 1.111 ns and 7 in
8,545 at 1.000 ns, against none on B0. The run allows one cycle per 1,000
and two more.

Mismatch and faults
-------------------

``make sim-b1-mismatch`` passes, with all six runs caught (39 s):

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - first failure at 1.111 ns
     - first failure at 1.000 ns
   * - ``+stepping=b1 +lose=10000``
     - B0
     - cycle 11908, header of entry 784 1 cycle after the one before, with
       1 live entry passed between them
     - cycle 11898, the same
   * - ``+stepping=b1 +hold=3``
     - B0
     - cycle 518249, header of entry 162 149 cycles after the one before,
       with 297 live entries passed between them
     - cycle 516181, header of entry 152, the same
   * - ``+stepping=b0 +hold=3``
     - B1
     - cycle 523188, entry 20 not taken in the last lap before the bound
     - cycle 521126, the same

The A0, B0 and grade listed miss is unchanged: ``+test=late_acks +lose=10000``
counts a copy against a new message 574.2 us after its header at 1.111 ns and
516.1 us after it at 1.000 ns on all three RTLs.

Each planted fault was applied to a copy of the project, whose B1 RTL was
made by ``make b1-rtl``, and each was caught at both periods:

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
     - result
   * - ``allocator_restored``
     - ``make late-acks-b1``, ``make late-acks-1g-b1``
     - ``regression: 0 passed, 1 failed``, from cycle 11877 (1.111 ns) and
       11892 (1.000 ns): a live entry passed at no header cycle
   * - ``lap_unmatched``
     - ``make late-acks-b1``, ``make late-acks-1g-b1``
     - ``regression: 0 passed, 1 failed``, a completion while a message is
       open, at the bound
   * - ``copy_counted_again``
     - ``make sim-b1``, ``make sim-b1-1g``
     - 7 and 6 of the 12 runs fail
   * - ``event_decrements_twice``
     - ``make sim-b1``, ``make sim-b1-1g``
     - 2 and 1 of the 12 runs fail

Regression
----------

``make regress`` ran 916 runs at 8 jobs: 910 passed, and the 6 listed misses
failed as listed. The watchdog check passed, with the late runs at 528,599
cycles of their 1,400,000. The whole target took 8 min 4 s on a shared
machine (load average up to 19 on 15 cores): 1 min 55 s for the four bench
builds and 6 min 8 s for the runs. ``make regress-bad`` still fails on each
of its three bad cases.

Surviving mutant
----------------

The sign-off's mutant check on the two B1 configurations passed with one
survivor:

.. code-block:: text

   survivor 24 (all): build/b1/rtl/rpe_replica_table.sv:466: '|(slot_valid & slot_waited)' stuck at 0, in the logic of u_replica_table.event_stall

With the term at 0, a timeout event that has waited a cycle no longer holds
A-IN, so it reaches A-MAT only in a cycle in which no sub-acknowledgment there
could match. Under a stream of counted sub-acknowledgments it then waits as
long as the stream lasts, and a message can expire later than ``TIMEOUT + 6``
us after its header (interface manual, Replica timeouts). No run kept a match
in every cycle for long. The workload's stream leaves a cycle without one
whenever B1 passes the lost message's entry, and the DR-16 phase of
``timeouts`` sends one write every 5 to 6 cycles.

The ``workload`` run now ends with three lost messages behind 13 us of
sub-acknowledgments accepted and counted in every cycle, sent in order behind
a backlog that covers B1's lost header cycles (Yelm-RPE testbench, Timeouts
behind a full acknowledgment stream). The lost messages complete 2.62 to 3.86
us after their header on every RTL, against the bound of 8 us at ``TIMEOUT``
2, with ``ack_ready`` low in 3 cycles of the stream. The mutation was made by
hand in copies of the B1 and A0 RTL, and the run fails on both at both
periods and passes on the RTL as released:

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - RTL
     - period (ns)
     - first failure in the new phase
   * - B1
     - 1.111
     - ``cycle 32944 (workload): completion of cookie 5cc900001710 overdue``,
       then at cycle 35550 ``lost message of cookie 5cc900001710 not expired
       8 us after its header``
   * - B1
     - 1.000
     - ``cycle 36480``, the same for cookie ebbf000019c0, not expired at
       cycle 39394
   * - A0
     - 1.111
     - ``cycle 37584``, the same for cookie 325200001af4, not expired at
       cycle 40197
   * - A0
     - 1.000
     - ``cycle 36336``, the same for cookie 731c00001993, not expired at
       cycle 39255

On the A0 copy at 1.111 ns the earlier lost sub-acknowledgment of the run
already fails at cycle 28656. On B1 the run now takes 39,916 cycles and
2.2 s (``make sim-b1``), and on grade B1 43,016 cycles and 1.8 s (``make
sim-b1-1g``), well inside its watchdog of 120,000 cycles and the sign-off's
40 s. ``make regress`` again gives 910 passes and the 6 listed misses, with
the workload at most 43,016 cycles, and the sign-off's bench check on the B1
configuration passes 16 of 16 items. The mutant check itself was not run
again.

Not checked
-----------

The sign-off's own bench, gate-level, coverage and mutant checks were not run
on ``design_b1.json`` or ``design_1g_b1.json``. Only the make targets above ran
their bench runs in the simulator on the B1 RTL. The B1 late runs use one
seed each.
