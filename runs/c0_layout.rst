Layout of stepping C0
=====================

C0 is the C0 RTL laid out anew by ``make gds-c0`` in A0's outline, with A0's
floorplan, pins, power grid and constraints and its own settings
(``flow/settings_c0.tcl``). Its synthesis gives 39,061 cells and 17,067 um2
with the macros (a fresh synthesis of B1's RTL gives 39,475 cells and
17,091 um2), for a utilization at synthesis of 53.0% of A0's L-shaped core of
32,229 um2 (A0 53.3%). The final layout fills 58.9% of it (7,836 um2 of cells
and 11,144 um2 of macros).

The layout took four passes. Each was judged by the sign-off's power, slack
and electrical checks, or by the whole sign-off, and by the project's clock
tree check.

.. list-table:: Passes
   :header-rows: 1
   :widths: 8 40 18 34

   * - pass
     - settings
     - power (mW)
     - result
   * - 1
     - A0's settings (tree of BUFx4 to BUFx12f at a 45 ps aim)
     - 53.33
     - one macro input missed hold at FF by 0.13 ps (sign-off; the flow
       read +1.7 ps)
   * - 2
     - tree of BUFx3 to BUFx6f at a 55 ps aim, hold repaired below 5 ps in
       the ECO stage
     - 52.76
     - two hold cells at a macro's data pins reached 0.42 ns of slew at SS
   * - 3
     - slew repaired after hold and in the ECO stage
     - 52.76
     - the sign-off passed but for the faults that were not yet written;
       the project's clock tree check failed, 13 macro clock buffer inputs
       up to 68.4 ps at SS and a skew of 52 ps
   * - 4
     - each macro clock buffer placed a quarter of the way from its leaf
       buffer to the macro
     - 52.74
     - every check passes

Clock tree
----------

Gating moves 3,309 flops behind 141 new gates, so the tree above the gates
reaches 1,459 clock pins instead of B1's 4,637. Its power fell far less than
its pins: 3.60 mW in B1 and 3.00 mW in pass 1, because the ungated flops,
the gates and the macros are spread over the whole core and the tree's wires
still span it. The tree's buffers were then chosen at placement, by the
flow's power estimate (``make power-estimate-c0``) on the activity of pass 1,
from the database of pass 1 before the tree:

.. list-table:: Tree trials at placement (flow's estimate, mW)
   :header-rows: 1

   * - buffers, aim
     - clock power
     - total
     - worst setup after the tree (ps)
   * - BUFx4, BUFx8, BUFx12f, 45 ps (A0's)
     - 4.34
     - 11.6
     - +48.1
   * - BUFx2 to BUFx5, 50 ps
     - 4.16
     - 11.5
     - +35.8
   * - BUFx3, BUFx4, BUFx6f, 50 ps
     - 3.91
     - 11.3
     - +40.2
   * - BUFx2 to BUFx4, 55 ps, BUFx8 macro buffers
     - 3.65
     - 11.0
     - +20.5
   * - BUFx3, BUFx4, BUFx6f, 55 ps
     - 3.79
     - 11.1
     - +44.9
   * - BUFx4, BUFx6f, 55 ps
     - 3.73
     - 11.1
     - +31.3
   * - BUFx3 to BUFx8, 50 ps
     - 4.16
     - 11.4
     - +44.4

BUFx3 to BUFx6f at 55 ps was taken: 0.55 mW below A0's list for the best
setup of the trials. Smaller buffers mean more of them (954 tree buffers in
C0 against 638 in B1), so "fewer and smaller" could not both be had, and
power decided. The sign-off measured 0.52 mW less in the tree from pass 1 to
pass 4. The leaves carry no non-default rule; only the upper levels of the
tree do, as in A0.

Pass 3 showed the cost on the macros. The flow hangs each macro's clock pin
on a buffer fed from the input net of the nearest leaf buffer, and with most
registers behind gates C0's leaves lie farther from the macros than A0's, so
those input nets ran long. Three full layouts were tried against it:

.. list-table:: Macro clock buffer trials (full layouts)
   :header-rows: 1
   :widths: 40 30 30

   * - change
     - worst clock slew at SS
     - skew at SS
   * - none (pass 3)
     - 68.4 ps, 13 pins over 60
     - 52 ps
   * - macro buffers spread over more nets (60 um for each buffer already
       on a net, against 20)
     - 71.9 ps, 26 pins over
     - 67 ps
   * - gates counted as leaf sinks, so that a macro finds a leaf nearby
     - 56.9 ps
     - 123 ps, some macros clocked at 284 ps, ahead of every register
   * - macro buffer a quarter of the way from its leaf buffer to the macro
     - 56.6 ps
     - 48 ps

The last was taken (``clock_macro_buffer_reach`` in C0's settings). The
tree script reads the setting only where a layout sets it, and A0's tree
database, built again with the changed script, is equal to A0's byte for
byte.

.. list-table:: Clock tree of C0 (``make check-clock-tree-c0``) beside B1
   :header-rows: 1

   * - corner
     - B1 insertion (ps)
     - B1 skew (ps)
     - C0 insertion (ps)
     - C0 skew (ps)
   * - SS
     - 286 to 329
     - 43
     - 342 to 391
     - 48
   * - TT
     - 200 to 231
     - 31
     - 229 to 271
     - 42
   * - FF
     - 151 to 179
     - 28
     - 167 to 206
     - 39

The smaller buffers make the tree 56 to 62 ps later at SS, within the 400 ps
target, and the worst clock slew is 56.6 ps at SS against the 60 ps limit.

Hold cells
----------

.. list-table:: Hold cells by the endpoint that they delay (``scripts/hold_cells.py``)
   :header-rows: 1

   * - cause
     - A0 (and B1)
     - C0
   * - scan links
     - 555
     - 895
   * - macro inputs
     - 1,398
     - 1,770
   * - functional paths
     - 1,336
     - 1,354
   * - reset
     - 2
     - 0
   * - output ports
     - 4
     - 39
   * - total
     - 3,295
     - 4,058

The macro inputs keep their hold cells: no clock plan was tried that clocks
the macros early, and C0's tree puts the macros 365 to 391 ps late at SS,
at the late end of the registers' 342 to 391 ps. ``scripts/hold_crossings.py``
traces both ends of every hold path to the gate or port that clocks it. Of
C0's 4,058, 340 lie on paths with one of the 141 new gates at an end (183 on
scan links, 157 on functional paths), the cost of the new leaf crossings;
146 of them are charged to the three gates of the configuration's fill data,
whose words feed the map cache's write port. Pass 1, measured the same way
as a trial placement of the gate groups, had 187 scan-link hold cells at new
gates. A further 989 lie across leaves of A0's gates and the free tree. The
hold cells draw 0.24 mW in all (B1 0.19 mW), so the extra 763 cost about
0.05 mW. The scan chains were not reordered by clock leaf, which is the
lever left for the scan links.

Downsizing
----------

A stage that only C0 runs (``flow/power_recovery.tcl``) downsizes cells off
the critical paths on the routed database, with its extracted wires, down to
20 ps of setup slack at SS, and routes the changed nets again before the ECO
stage. In pass 4 it resized 2,722 cells (1,841 down, 634 to another Vt) and
took setup from +47.4 to +21.4 ps in the flow's timing; the flow's estimate
of the logic fell from 3.35 to 3.29 mW. On a trial layout of the B1 RTL it
gave 0.09 mW for 30 ps of setup. SLVT cells are 1.4% of the final cells
(669 of 49,397, LVT 2,184), against the 28% limit.

Worst paths
-----------

The sign-off's worst setup path at SS is in
``build/signoff/c0/timing/func/SS/setup.rpt`` and its worst hold path at FF
in ``hold.rpt``; the record of release 1.5 quotes them.
