A0 at its final size
====================

Sign-off run 5 passed at 256 join entries with 55,645 routed cells, 5,929 of
them hold buffers, against the plan's estimate of about 50,000 cells and
about 4,000 hold buffers. This record follows the hold cells to their causes,
the fixes, the final size and the spare rule that it needed.

Hold cells by cause
-------------------

The old flow was run again on the RTL of this pass at 256 entries
(``build/base``), and its clock-tree stage was stopped before repair to
report every scan link, from the QN pin of one flop to the SI pin of the
next, at FF and SS in func mode. Hold does not depend on the period, and the
same links in shift mode gave the same figures. Every link is a plain wire,
so the check is the launch flop's clock-to-QN against the capture flop's
SI hold time, the 8 ps hold uncertainty and the clock skew between the two
flops after reconvergence pessimism is taken off.

.. list-table::
   :header-rows: 1

   * - links at the tree, FF
     - old flow, 256 entries
     - this flow, 208 entries
   * - links
     - 11,707
     - 10,987
   * - hold slack under 0
     - 95
     - 19
   * - hold slack 0 to 10 ps (the repair margin)
     - 1,228
     - 129
   * - mean clock-to-QN
     - 44.4 ps
     - 44.3 ps
   * - mean SI hold time
     - 5.1 ps
     - 5.0 ps
   * - mean wire from QN to SI
     - 0.2 ps
     - 0.2 ps
   * - mean skew, capture less launch
     - 7.7 ps
     - 1.6 ps
   * - mean skew of the links under 0
     - 28.9 ps
     - 29.6 ps

At SS no link missed (clock-to-QN 96 ps, skew 15 ps on average). The scan
input's own hold time and the wire are a few picoseconds. What puts a link
under the margin is skew: a chain stitched along a serpentine before the tree
crossed from one leaf, or one clock-gate group, to the next at about one link
in six, and such a link carries 20 to 30 ps of skew. Each link under the
margin got a cell, and the routed layout had 2,361 links with one to three
BUFx2 or BUFx4.

Two causes made the count larger than it needed to be. The flow's dont-use
list, the platform's ``*x1p*`` and ``*xp*``, also barred the kit's delay cells
HB1xp67 to HB4xp67, so hold repair strung BUFx2 together. And only func mode
was repaired, with a fixed chain of six BUFx2 in front of each reset
synchronizer standing in for shift-mode removal.

The fixes, all in the layout flow:

- Every dont-use pattern has its reason (``mk/flow.mk``), and hold repair
  frees the four delay cells for its own step only (``repair_hold`` in
  ``flow/setup.tcl``).
- After the tree, each chain keeps its flops and ends, and its flops are
  grouped by the leaf clock net that drives them (``restitch_scan_chains`` in
  ``flow/scan.tcl``). In the final layout 9,837 of 10,987 links join flops of
  one leaf.
  Spare flops stay where the spare grid put them and join their leaf's
  group, so none is moved to a chain's end.
- From the tree on, every stage times func and shift at SS and FF as four
  scenes and repairs hold and removal in both modes from their own
  constraints. Shift-mode removal at the reset synchronizers is repaired like
  any other endpoint, and the fixed reset delay is gone.

Tightening the tree's own skew limit did not help. With ``-max_skew`` of 20
and 40 ps the tree stage inserted 1,758 and 1,592 hold cells, against 1,533
with the default, because the spread that the timer sees comes mostly from
the 5% derate on the unshared part of the tree and from the clock gates.

Hold cells in the routed layout, by the endpoint that each delays
(``scripts/hold_cells.py`` on the final netlist):

.. list-table::
   :header-rows: 1

   * - class
     - old flow, 256 entries
     - this flow, 256 entries
     - this flow, 208 entries, first layout
     - final A0, sign-off run 7
   * - scan links
     - 2,646
     - 493
     - 463
     - 555
   * - macro inputs
     - 1,805
     - 1,407
     - 1,266
     - 1,398
   * - functional paths
     - 1,188
     - 938
     - 825
     - 1,336
   * - reset
     - 12 (the fixed delay)
     - 2
     - 2
     - 2
   * - output ports
     - 25
     - 83
     - 182
     - 4
   * - all
     - 5,676
     - 2,923
     - 2,738
     - 3,295
   * - final cells
     - 55,833
     - 53,076
     - 49,948
     - 49,715

The final layout carries more hold cells than the first one at 208 entries,
because the later fixes (a kept reset bypass, slew repair on the test-control
nets, and the ECO stage timed on its real extraction) moved the placement and
the tree, and hold repair at the tree and at global routing pads every
endpoint under its 10 ps margin.

The macro inputs keep most of the remaining cells, because every macro
input needs 50 ps of hold at each corner. The old flow's count of 5,664 hold
cells differs from the 5,929 of run 5 because this pass keeps three nets of
the configuration block by name (Stepping B0), which moved the placement.

Final size
----------

``final_cell_count.rst`` has the routed trials at 192, 208 and 224 entries.
JOIN_ENTRIES is 208 and S is 198.45 um, which gives 53.3% over the L at
synthesis. The final layout of sign-off run 7 holds 49,697 placed cells by
the sign-off's count, 0.6% under 50,000, with 1,316 spares (2.65%).

Spare sites
-----------

At 176 entries and S = 197.1 um the old site rule left a free row 15.8 um
from the nearest cluster, because a site pushed off a macro to the nearest
free rows left the rows on the macro's other side bare. A first fix moved
each displaced site to the side of its macro whose local gap was smallest,
judged on every fourth row. It gave 18.1 to 18.9 um at 208 to 240 entries,
because the local judgement missed gaps further away, and it was dropped.

The rule now places the grid as before, then moves the site nearest to the
free-row point farthest from any site a share of the way toward it, while
that shortens the largest gap, on the same points that the floorplan check
samples. Where a point stays beyond 14.5 um a site is added, within 3% of
the instances. The floorplan check was run on the placed layout:

.. list-table::
   :header-rows: 1

   * - JOIN_ENTRIES
     - S (um)
     - clusters
     - largest gap before spreading (um)
     - spare spread by the check (um)
   * - 176
     - 197.1
     - 84
     - 14.7
     - 14.2
   * - 192
     - 198.45
     - 84
     - 16.1
     - 14.2
   * - 208
     - 198.45
     - 94
     - 15.2
     - 13.6
   * - 224
     - 199.80
     - 94
     - 16.5
     - 13.7

No site had to be added in these trials. The check is seen to fail on a copy
of the placed layout whose spare flops in a 40 um square of the south band
were moved onto one point (``make check-floorplan-bad``: 19.3 um).

Sign-off at the final size
--------------------------

Run 6a, ``make signoff`` on the first layout at 208 entries, failed four
checks and the bench:

::

   fail slew/func/SS: 40 pins over; worst u_map_cache.set_extent[35]$_DFF_P_/SE 0.4225 ns (at most 0.32)
   fail reset/rst_n: rst_n to u_ack_ingress.ack_read_valid: stage 1 of 2 (u_ack_ingress.ack_read_valid) must feed one flip-flop of its own clock and nothing else, and feeds u_ack_ingress.ack_read_intact, u_ack_ingress.ack_read_valid, u_ack_ingress.ack_ready and 1078 more
   fail run/test=backpressure: BENCH FAIL cycle 25160 (backpressure): 4 of 212 writes done while host_cpl_ready was low never completed
   fail drop/VDD: 3.5349 % (at most 3), 24.7 mV at u_egress_fifo.g_slice[2].u_store.g_64x64.u_macro
   fail drop/VSS: 3.8341 % (at most 3), 26.8 mV at u_egress_fifo.g_slice[3].u_store.g_64x64.u_macro

Coverage, mutants and the gate-level runs failed on the same bench run.

- ``scan_en`` is constant in both modes, and a constant net shows repair no
  slew, so its tree of small buffers from placement stayed. ``repair_design``
  now runs with the test controls' case analysis lifted
  (``repair_design_with_controls``), and the electrical check passes.
- Synthesis had merged the reset bypass of ``rpe_reset_sync`` into the logic
  behind it, where ``test_mode`` no longer held ``rst_n`` off the registers
  in func mode. The selection is now a kept net.
- The bench's backpressure run assumed 256 write tags when it held
  acknowledgments back. It now takes the count that it measures.
- The IR analysis counted every macro twice (``power_figures.rst``), which
  the smaller die turned into a miss. The configuration now names the
  macros' views without their placeholder power.

Run 6, ``make signoff`` on the rebuilt layout of commit d2cdd1d, ended in
``SIGNOFF PASS yelm_rpe: 28 passed``, and the project's own checks passed on
the same layout:

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
   * - setup, func, SS
     - +42.2 ps (shift +769.3 ps)
   * - hold, FF, both modes
     - +7.9 ps
   * - IR drop
     - 1.14% (8.0 mV)
   * - power, TT, workload
     - 57.2 mW, 42.1 mW of it the macros
   * - placed cells
     - 49,744 (the sign-off's count), 2.8% SLVT
   * - clock at SS
     - insertion 286 to 329 ps, skew 43 ps, worst clock-tree slew 53.4 ps
   * - spares
     - 1,316 (2.65%), every free row within 13.5 um of a cluster
   * - DRC, router
     - 0 and 0
