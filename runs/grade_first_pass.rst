First full pass of the 1.0 GHz grade
====================================

The grade ``yelm_rpe_1g`` was taken from the B0 RTL through synthesis,
floorplan, placement, scan, spares, clock tree, routing, the ECO stage and
GDS with its own constraints (clk at 1.000 ns) and settings, and its layout
was signed off in both modes by ``signoff run signoff/yelm_rpe_1g.toml``.
The grade has no RTL patch of its own. Three passes were made. The first
used A0's flow settings unchanged. The second and third changed only the
grade's settings file, each from the reports of the pass before, and the
third is the layout of the grade's RTL freeze. Placement is the same in all
three, because the settings that changed act from the clock tree on.

Synthesis and placement
-----------------------

Synthesis at 1.000 ns gives 40,049 cells and 17,213 um2 of cells and macros
(6,068 um2 of standard cells, A0 6,043 um2). At A0's S of 198.45 um that is
53.4% over the L, and the next step of S (199.80 um) would give 52.7%. The
grade keeps A0's outline, so that it drops into the same place in the chip.
The die is 39,382 um2.

Placed timing at SS, with the scan flops, the clock gates, OCV and the
uncertainty in and ideal clocks, met setup at the first placement, so no RTL
change was needed to reach it:

::

   tns max 0.00
   wns max 0.00
   worst slack max 50.68
   worst slack min -5.44
   worst slack max 36.56        (on a trial global route)

The SLVT share at placement is 4.9% (2,186 of 45,044 cells), and the 84
spare clusters (1,176 cells, 2.6% at placement) leave every free row within
14.3 um of one.

Pass 1: A0's settings
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS (ps)
     - hold, FF (ps)
     - other
   * - clock tree
     - +27.8
     - +10.1
     - insertion 289 to 332 ps at SS, skew 43 ps
   * - global route
     - +14.4
     - not timed
     - no overflow
   * - detailed route and ECO
     - +21.3
     - +0.3
     - 0 DRC and router violations, no ECO repair
   * - sign-off, func and shift
     - +18.3 (func SS)
     - +0.3 (FF, both modes)
     - shift setup +862.5 ps

The sign-off run ended in ``SIGNOFF FAIL yelm_rpe_1g (not signed off): 27
passed; failed: electrical, record``. The record check failed only because
that run was made without ``--record``. The electrical check failed on slew:

::

   fail slew/func/SS: 8 pins over; worst hold8923/Y 0.4079 ns (at most 0.32),
        hold8925/Y 0.4073 ns (at most 0.32)

The eight pins are HB1xp67 delay cells that hold repair put on the address
of way 3 of the map cache. Each drives the address pins of both the tag and
the data macro of the way, on a net about 40 um long. The project's
clock-tree check failed too: 70.2 ps of slew at SS against 60 ps, on 32 pins,
all at the inputs of leaf and macro clock buffers. The macro clock buffers
(BUFx12f) are hung on the nets one level above the leaves after the tree is
built, and one of those nets ran 42 um from its driver to five leaves and
two macro buffers. The other figures of that run: IR drop 1.19% on VDD and
1.28% on VSS, 63.6 mW at the typical corner and 1.0 GHz (46.9 mW of it the
macros), DRC clean, 49,522 placed cells, SLVT 4.6%.

Pass 2 and pass 3: the grade's settings
---------------------------------------

Pass 2 added slew repair after hold repair and in the ECO stage, built the
tree to 35 ps, limited the distance between tree cells to 30 um and used
BUFx8 macro clock buffers. Its electrical check passed and the clock slew
fell to 59.5 ps, but the BUFx8 buffers clocked the macros late (insertion up
to 419 ps, skew 68 ps, against 400 and 55), and the sign-off found one hold
miss that the flow's own extraction had read as +1.0 ps:

::

   fail hold/func/FF: -0.002328 ns (at least 0), u_map_cache.data_wdata_q[46]$_DFF_P_/QN
        to u_map_cache.g_way[3].u_data.g_256x128.u_macro/wd_in[46]; 1 of 23577 endpoints miss

Trials of the tree's slew aim (35, 40 and 45 ps) and distance (30 and 45 um)
with BUFx12f macro buffers then gave:

.. list-table::
   :header-rows: 1

   * - slew aim, distance
     - insertion at SS
     - skew at SS
     - worst clock slew at SS
   * - 45 ps, none (pass 1)
     - 289 to 332 ps
     - 43 ps
     - 70.2 ps
   * - 45 ps, 30 um
     - 315 to 371 ps
     - 56 ps
     - 72.6 ps
   * - 35 ps, 30 um
     - 352 to 401 ps
     - 49 ps
     - 59.8 ps
   * - 35 ps, 45 um
     - 374 to 426 ps
     - 52 ps
     - 69.2 ps
   * - 40 ps, 30 um (pass 3)
     - 357 to 394 ps
     - 36 ps
     - 55.0 ps

Pass 3 keeps BUFx12f macro buffers, builds the tree to 40 ps with at most
30 um between its cells, repairs slew after hold repair and in the ECO stage,
and has the ECO stage repair hold below 5 ps rather than below 0. These are
the grade's settings in ``flow/settings_1g.tcl``. The shared flow scripts
take them as settings that A0 and B0 do not set.

Pass 3 results
--------------

Sign-off of pass 3 (``signoff run signoff/yelm_rpe_1g.toml --record``, both
modes):

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS yelm_rpe_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - pass 1
     - pass 3
   * - verdict
     - FAIL (electrical, record)
     - PASS, 28 checks
   * - setup, func, SS / TT / FF
     - +18.3 / +123.2 / +176.8 ps
     - +26.8 / +127.6 / +177.2 ps
   * - setup, shift, SS
     - +862.5 ps
     - +862.6 ps
   * - hold, SS / TT / FF (func and shift alike)
     - +34.1 / +20.5 / +0.3 ps
     - +34.5 / +20.6 / +8.5 ps
   * - worst slew at SS, data
     - 408 ps (8 over 320 ps)
     - 283 ps
   * - clock insertion and skew at SS
     - 289 to 332 ps, 43 ps
     - 357 to 394 ps, 36 ps
   * - clock-tree slew at SS (project check)
     - 70.2 ps (32 pins over 60 ps)
     - 55.0 ps
   * - port registers from the mean arrival, SS
     - not read
     - 15.3 ps
   * - static IR drop, VDD / VSS
     - 1.19% / 1.28%
     - 1.19% / 1.28% (8.99 mV)
   * - power, typical corner, workload at 1.0 GHz
     - 63.6 mW (46.9 mW macros)
     - 64.8 mW (46.9 mW macros)
   * - placed cells
     - 49,522
     - 49,968
   * - SLVT share
     - 4.6%
     - 8.9%
   * - utilization of the L, routed
     - not read
     - 59.7%
   * - DRC and router
     - 0 and 0
     - 0 and 0
   * - die
     - 39,382 um2
     - 39,382 um2

The project's own checks of pass 3 pass (``make signoff-scripts-1g``): the
routed floorplan and scan targets, the clock tree at every corner and mode,
the scan shift through all 16 chains on the final netlist, and the four-state
reset check on the RTL and on the final netlist. The bench, coverage (100% of
lines, 99.7% of branches) and mutants (30 of 30 and 20 of 20) ran in the same
sign-off on the grade's RTL, and the regression passes 224 of 224 runs on it.
Static IR drop and power rest on the macros' typical views and the
specification's macro power, so they are estimates. The kit has no antenna
rules, so no antenna check ran.

.. image:: layout_1g.png

The grade's RTL freeze is declared on this pass: no report of it called for
an RTL change.

Sign-off run 9, ``make signoff`` on a clean checkout of commit 204a0f2,
rebuilt the grade to a final DEF equal byte for byte to pass 3's, and gave
the same figures:

::

   SIGNOFF PASS yelm_rpe_1g: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS clk at slow: 10990 register and 24 macro clock pins, insertion 357 to 394 ps (mean 378), skew 36 ps
   PASS clock-tree slew func slow: 13246 pins, worst 55.0 ps
   PASS SLVT share: 8.9% of 49968 cells (RVT 42180, LVT 3339, SLVT 4449), limit 28%
   signoff-scripts: all passed

The lock check had nothing to compare in that checkout, which holds no lock
folder; it passed in the pass 3 run.

The first timing's groups in the grade
--------------------------------------

``make timing-groups-1g`` times the grade's final layout (pass 3) on its own
extraction and reads the slack at every endpoint that failed in the first
timing (``first_timing_1g.rst``), whatever its start point is now. Every
group is met:

.. list-table::
   :header-rows: 1

   * - group
     - A0 layout at 1.000 ns
     - grade, pass 3
   * - replica-table bank to the timeout event slots
     - -70.8 ps
     - +100.8 ps
   * - ``host_cpl_ready`` to the completion queue
     - -70.2 ps
     - +31.3 ps
   * - ``u_extent_splitter.active`` to ``current_remaining``
     - -54.2 ps
     - +100.2 ps
   * - ``cfg_in_valid`` to the configuration packet
     - -46.4 ps
     - +59.5 ps
   * - return path, ``read_id`` to ``decrement_select``, ``window`` and
       ``phase``
     - -40.2 ps
     - +56.8 ps
   * - tracker loop, ``decrement_select`` to ``waiting``, the entry words and
       the completion
     - -37.7 ps
     - +109.2 ps
   * - ``compare_extent`` to ``remap_q``
     - -37.2 ps
     - +76.7 ps
   * - allocator head
     - -30.3 ps
     - +75.5 ps
   * - timeout pointer, ``window`` to ``phase``
     - -28.7 ps
     - +77.6 ps
   * - ``build_q`` to ``header_q``
     - -27.8 ps
     - +79.0 ps
   * - ``in_data`` to ``read_live_early`` and ``ack_read_intact``
     - -21.6 ps
     - +70.8 ps
   * - ``cfg_out_ready`` to ``cfg_out_data``
     - -18.0 ps
     - +36.2 ps

What closed them is synthesis, placement and repair at the grade's own
period, not a change of logic. Synthesis at 1.000 ns maps the deep paths
to faster cells, and the repair puts SLVT where a path needs it. The worst
path into the tracker's ``decrement_select`` now runs through 26 cells, 25 of
them SLVT, with +67.3 ps from ``read_id`` (+56.8 ps from the holding queue's
address). The path from a bank macro into the event slots has 13 SLVT cells
of 18 and +107.3 ps. The event counters need no SLVT at all (+171.1 ps).
SLVT is 8.9% of the cells against the limit of 28%, so the return path
keeps its pipeline, as the review of the grade's plan asks, and the pipeline
model's depth is unchanged. ``make model`` was run again during this pass,
with the models as they stand since A0, and its five runs pass:

::

   messages: PASS, 2940601 states, 21979201 rules fired, 91 s
   pipeline: PASS, 1489009 states, 14103457 rules fired, 186 s
   pipeline_read_first: PASS, 566233 states, 3825017 rules fired, 64 s
   pipeline_full_ring: PASS, 1860881 states, 8704973 rules fired, 203 s
   pipeline_liveness: PASS, 229369 states, 2411053 rules fired, 57 s
