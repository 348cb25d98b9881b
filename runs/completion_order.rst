The completion order on every layout
=====================================

The join tracker passed done writes that wait for the completion unit lowest
tag first, and the host ingress gives each new write the lowest free tag.
Under completion backpressure a high tag therefore waited for as long as new
writes kept taking the low ones (Yelm-RPE design review, DR-37). The
completion test under load of ``+test=backpressure`` shows it on the RTL of
commit 856be27, at 1.111 ns:

::

   BENCH FAIL cycle 49900 (backpressure): write tag 207 acknowledged at cycle 29900 did not complete within 5,000 cycles while 1784 other completions were taken

The tracker now starts its search after the tag that it loaded last and
wraps (commit 665d4f8). The pointer is the backlog's own tag register, so no
flop is added. C0's patch of the tracker clocks the waiting group of the
entry that the backlog takes. A search of the other selections of the RTL
(the timeout pointer's bank reads, the bank holding queues, the turns of
responses and miss requests on ``cfg_out``, the held context write) found
none that can pass a waiting request while new ones arrive. The synthesized
A0 netlist grows from 40,106 to 40,608 cells.

Bench
-----

The locked bench passes every listed run on the A0, B0, grade, B1 and C0
RTL at 1.111 and 1.000 ns, and ``make regress`` gives 1,142 passed, 0 failed
and the 6 listed misses failing as listed, of 1,148 runs. The completion
test under load:

.. list-table::
   :header-rows: 1

   * - RTL
     - 1.111 ns
     - 1.000 ns
   * - A0
     - tag 207 after 1,683 cycles, 153 completions ahead
     - 1,747 cycles, 152
   * - B0, the grade, B1 and C0
     - 1,506 cycles, 141
     - 1,556 cycles, 146

Bound at the ports
------------------

The interface manual first gave JOIN_ENTRIES + 3 as the most completions
ahead of a done write: the four that the completion unit can hold and the
JOIN_ENTRIES - 1 waiting writes that the tracker can pass. That count starts
when the write's entry is done, which no port shows, and it leaves out the
completions that the tracker passes between the acceptance of the last
sub-acknowledgment and that update. A legal sequence without holds has four
completions in the unit at the acceptance (edge A), one passed at A + 2, the
entry done at A + 3 behind a taken backlog register, and then JOIN_ENTRIES - 1
passed from the backlog, 212 in all against the 211 stated.

The bound now counts from the acceptance. The longest path from it to the
tracker's update, read from the RTL of commit 665d4f8:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - edge, no holds
     - edge, longest
   * - word accepted, into A-IN or into the skid
     - A
     - A
   * - word ahead leaves A-IN (it was held once before A, at most twice in all)
     - none
     - A + 2
   * - word leaves A-IN for A-RD (held at most twice: a waiting timeout event,
       then a forced pointer read)
     - A + 1
     - A + 5
   * - A-MAT decrement in the tracker's register
     - A + 2
     - A + 6
   * - entry done, or waiting behind the backlog register
     - A + 3
     - A + 7

The completion unit takes a completion only while it holds three or fewer,
so at most 3 + 7 = 10 completions are in it or passed to it by edge A + 7.
After that at most JOIN_ENTRIES - 1 waiting writes go ahead in tag order.
One more can pass without waiting, in the cycle after the entry began to
wait with the backlog register empty, because a done entry then goes
straight to the completion unit. The bound at the ports is therefore
JOIN_ENTRIES + 10 (218). Writes that end with a timeout are left out, since
a timeout shows at the ports only as the completion.

The backlog register takes tag 0 whenever no entry waits, so the last two
terms reach JOIN_ENTRIES together only for tag 0. For every other tag the
bound is JOIN_ENTRIES + 9. A directed simulation of the tracker alone with
JOIN_ENTRIES = 8 (the simulator, on the RTL of commit 665d4f8, kept outside
the repository) shows the case. Tag 0 waits from cycle 27, tag 7 passes
without waiting at that edge, and tags 1 to 7 then pass from the backlog:

::

   cycle 27: handoff tag 7, waiting[0] 1
   cycle 42: handoff tag 1, waiting[0] 1
   ...
   cycle 48: handoff tag 7, waiting[0] 1
   cycle 49: handoff tag 0, waiting[0] 0

That is JOIN_ENTRIES others, one more than the specification's tracker
bound as it was worded. The specification (Join tracker) now gives
JOIN_ENTRIES - 1 other waiting entries and at most one entry more that
passes without waiting, and DR-37 counts waiting writes. Neither the 7-cycle
path nor the port bound was measured at the ports. The completion test under
load gives 141 to 153 completions ahead, within it.

Layouts
-------

Every layout was built again from the changed RTL in one build folder, and
all six were then signed off. A clean checkout of the final commit rebuilds
them to the netlists and DEF whose digests ``signoff/layouts.sha256`` records.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - layout
     - how it was built
   * - A0
     - ``make gds``, unchanged flow and settings
   * - B0
     - the two respin scripts on the new A0 database: 16 and 11 spare cells
       (at most 30 each), no cell added, removed, resized or moved, 58 nets
       in the frozen exception, M1 and every layer below it identical to A0
   * - the grade
     - ``make gds-1g``, with the clock tree change below
   * - B1 and grade B1
     - the allocator respin on the new B0 and grade databases. The four pin
       tables name the cells of the new netlists, 24 input pins in the same
       roles as before. No spare cell is taken, 17 nets lose or gain a pin on
       each, and the router rewires one more on B1 and two on grade B1, with
       0 router DRC items. The
       frozen exceptions hold 18 nets each. Both layouts and both reference
       netlists are proven equal to the B1 RTL. One inverter on each is left
       driving no load, ``rebuffer3963`` on B1 and ``_45213_`` on grade B1,
       because every pin on its output moved.
   * - C0
     - ``make gds-c0``, with the clock tree change below

Clock trees of C0 and the grade
-------------------------------

The first passes of C0 and the grade failed the project's clock tree check
at SS:

::

   FAIL clk at slow: 10989 register and 24 macro clock pins, insertion 349 to 404 ps (mean 375), skew 54 ps, macros 375 to 404 ps; limits: skew 55 ps, insertion 400 ps
   FAIL clock-tree slew func slow: 13781 pins, worst 65.5 ps at clkbuf_macro_u_egress_fifo.g_slice[3].u_store.g_64x64.u_macro_rclk/A (BUFx12f_ASAP7_75t_R), 28 over 60 ps
   FAIL clk at slow: 11000 register and 24 macro clock pins, insertion 375 to 433 ps (mean 392), skew 58 ps, macros 383 to 429 ps; limits: skew 55 ps, insertion 400 ps
   FAIL clock-tree slew func slow: 13362 pins, worst 77.7 ps at clkbuf_macro_u_egress_fifo.g_slice[3].u_store.g_64x64.u_macro_wclk/A (BUFx12f_ASAP7_75t_R), 12 over 60 ps

The macro clock buffers join the input nets of leaf buffers after the tree is
built, so the tree builder sized the drivers of those nets without them. On
C0 one BUFx6f fed six leaves and four egress FIFO macro buffers, and on the
grade one BUFx4 fed two leaves and three macro buffers. Each driver of a
macro buffer's input net now takes the macro buffer's master, BUFx12f
(``clock_macro_feed_buffer``, set in C0's and the grade's settings alone, so
that A0's layout is unchanged). That mended C0 (19 drivers resized). On the
grade (15 drivers) it mended the slew, but the latest gated banks
(``u_completion.hold_data``, the bank holding queues, the acknowledgment
skid) stayed at 410 ps. Three trials of the grade's tree followed, each to
the ECO stage and the clock tree check:

.. list-table::
   :header-rows: 1

   * - tree buffers, aim
     - insertion at SS
     - skew at SS
     - worst slew
     - setup, flow's timer
   * - BUFx4 to BUFx12f, 40 ps (resized drivers)
     - 365 to 410 ps
     - 45 ps
     - 54.9 ps
     - +22.9 ps
   * - BUFx8 and BUFx12f, 40 ps
     - 361 to 402 ps
     - 40 ps
     - 55.5 ps
     - +11.2 ps
   * - BUFx4 to BUFx12f, 45 ps
     - 357 to 401 ps
     - 43 ps
     - 56.0 ps
     - +1.3 ps
   * - BUFx8 and BUFx12f, 45 ps (taken)
     - 351 to 395 ps
     - 44 ps
     - 54.3 ps
     - +19.8 ps

The grade's B1 table then named the ready cell by the name that the repair
after the new tree gives it (``remap7434``), and the other 23 rows stood.

Equivalence
-----------

The project's B0 layout proof ran out of its search share at 623 s while two
sign-off runs shared the machine, and passed in about 250 s with a larger
budget. The proofs' wall-time budget is now 1,800 s.

Sign-off
--------

Sign-off run 16 is the command on each of the six layouts in that build
folder at ``-j 7``, mostly two side by side. A first grade B1 run that went
beside two others lost a routing tile to the machine's memory (openroad
exited with -9) and was run again beside the grade's as B0's ended. A first B0 run,
started before B0's synthesized netlist existed, and the runs on the
grade's earlier trees were stopped. The verdicts:

::

   SIGNOFF PASS yelm_rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS yelm_rpe_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS yelm_rpe_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS yelm_rpe_b1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS yelm_rpe_1g_b1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS yelm_rpe_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's checks passed on the same layouts: the routed, clock tree,
scan shift and four-state checks of every layout, the spare, frozen-exception
and layer checks of B0, B1 and grade B1 with their bad cases, the B0, B1 and
grade B1 proofs, C0's unit proofs (6 of 6) and their 9 planted cases, the
hand-off of all six folders with the drop-in check of the grade, grade B1
and C0 against A0 (756 pins, 14 blockage shapes, pins of 6 of 6 models), the
hand-off, drop-in and spare-map bad cases, and the bad cases of the rebuild
check. A clean checkout of commit 88280c3 rebuilt all six layouts:

::

   PASS digest: all 19 files match signoff/layouts.sha256

Before and after, from run 15 (release 1.5) and run 16:

.. list-table::
   :header-rows: 1

   * - layout
     - setup, SS (ps)
     - hold, FF (ps)
     - power (mW)
     - placed cells
     - clock insertion, SS (ps)
   * - A0
     - +42.3 / +65.3
     - +2.9 / +1.9
     - 57.34 / 57.88
     - 49,697 / 50,502
     - 286 to 329 / 311 to 351
   * - B0
     - +42.4 / +65.9
     - +2.9 / +1.9
     - 57.29 / 57.83
     - 49,697 / 50,502
     - as A0
   * - B1
     - +42.4 / +65.9
     - +2.9 / +1.9
     - 57.26 / 57.80
     - 49,697 / 50,502
     - as A0
   * - the grade (1.000 ns)
     - +26.8 / +22.9 ps
     - +8.5 / +4.7 ps
     - 64.87 / 64.25
     - 49,968 / 50,510
     - 357 to 394 / 351 to 395
   * - grade B1 (1.000 ns)
     - +26.4 / +22.9 ps
     - +8.5 / +4.7 ps
     - 64.80 / 64.19
     - 49,968 / 50,510
     - as the grade
   * - C0
     - +27.3 / +47.1
     - +5.9 / +6.2
     - 52.74 / 53.25
     - 49,397 / 50,522
     - 342 to 391 / 350 to 397

The rotating search costs about 0.5 mW on the 900 MHz layouts. C0 stays
2.25 mW under its goal of 55.5 mW.

Not run
-------

``make signoff`` was not run in one piece on a clean checkout after the
change. Its steps were run one by one in the build folder above, and the
layouts were rebuilt from a clean checkout by ``make check-rebuild``. The
landing checks (``.ci/run``, HOME unset) passed 22 of 22 on a clean checkout
of commit 88280c3 in 45 min 24 s, while the grade and grade B1 sign-off runs
shared the machine. The sign-off of lock, design, bench, coverage and mutants
alone took 1,810 s. The room check
of the allocator respins (``make b1-room``) was run on the B0 layout and on
the grade's layout before its final clock tree, not on the final grade
layout. No release run of the command was made.
