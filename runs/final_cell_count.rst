Final cell count against JOIN_ENTRIES
=====================================

JOIN_ENTRIES was set to 256 from the placed count, which came to about 49,000
cells before the clock tree (``first_synthesis.rst``). The routed layout of
sign-off run 4 holds 55,645 cells, 11% over the estimate of about 50,000,
because hold repair added 5,929 buffers where the plan counted about 4,000,
most of them on scan-chain links into the SDFH scan inputs, which need 66 ps
of hold at SS.

Trials
------

The whole flow was run to GDS at three other values on the layout flow of
``first_signoff.rst``, with ``make gds FLOW_DIR=build/trial_jN
PARAMETERS=JOIN_ENTRIES=N``. Cells are counted in the final DEF without taps,
fill, decap and macros, spares included, as the sign-off counts them. Slacks
are the layout tool's own after the ECO stage, at SS for setup and FF for
hold.

.. list-table::
   :header-rows: 1

   * - JOIN_ENTRIES
     - S (um)
     - synthesized cells
     - final cells
     - setup (ps)
     - hold (ps)
     - spare check
   * - 160
     - 201.15
     - 37,188
     - 49,131
     - +35.8
     - +10.1
     - not run
   * - 176
     - 201.15
     - 38,351
     - 49,889
     - +20.0
     - +10.1
     - not run
   * - 192
     - 201.15
     - 39,224
     - 51,599
     - +33.3
     - +10.2
     - not run
   * - 176
     - 197.1
     - 38,351
     - 50,570
     - +56.5
     - +10.0
     - spread 15.8 um, over 15 um
   * - 176, 3.4% spares
     - 197.1
     - 38,351
     - 51,519
     - +32.7
     - +10.3
     - 3.37% at placement, over 3%
   * - 256 (sign-off run 4)
     - 201.15
     - 43,058
     - 55,645
     - +14.3
     - +10.3
     - pass

176 entries bring the final count nearest 50,000, and S = 197.1 um then gives
53.1% over the L at synthesis. At that size the spare grid misses its spread.
Bank 3 of the replica table covers one grid site at the top of the north-west
block, the site moves west of the macro, and the free rows east of it are
left 15.8 um from the nearest cluster. More clusters close the gap but put
3.37% of the instances at placement into spares, before the hold and clock
buffers arrive, and the floorplan check holds that stage to 3%.

First decision
--------------

The design stayed at 256 entries and S = 201.15 um, which signed off, and the
final count was listed as open in ``signoff/pending``.

Trials after the hold repair was mended
---------------------------------------

Hold repair was then mended at its causes (``final_size.rst``): delay cells
for hold, chains ordered by clock leaf after the tree, and both modes
repaired from their own constraints. At 256 entries the routed count fell
from 55,833 to 53,076. The spare sites were also spread again from the
farthest free-row point, so that no S leaves a gap over 15 um. The whole flow
was then run to GDS at each size, on a copy of the checkout with S set in
``flow/settings.tcl`` and ``make gds PARAMETERS=JOIN_ENTRIES=N``. S is the
multiple of 1.35 um that brings the utilization over the L at synthesis
nearest 53%. Slacks are the layout tool's own after the ECO stage, setup at
SS and hold at FF over both modes.

.. list-table::
   :header-rows: 1

   * - JOIN_ENTRIES
     - S (um)
     - utilization at synthesis
     - synthesized cells
     - final cells
     - hold cells
     - setup (ps)
     - hold (ps)
     - spare spread (um)
   * - 192
     - 198.45
     - 52.9%
     - 39,236
     - 49,613
     - 3,875
     - +46.9
     - +10.7
     - 14.2
   * - 208
     - 198.45
     - 53.3%
     - 40,250
     - 50,064
     - 3,409
     - +32.2
     - +11.4
     - 13.6
   * - 224
     - 199.80
     - 53.1%
     - 41,202
     - 50,822
     - 3,071
     - +39.6
     - +11.5
     - 13.8

208 entries give the count nearest 50,000, 0.1% over it. The counts do not
rise evenly with the size, because the hold cells vary by several hundred
from one layout to the next, about as much as 16 entries cost. At 192 entries
the floorplan check first failed on one scan chain, because setup repair had
put a CKINVDCx16 on the link to a ``scan_out`` buffer and the check followed
only buffers and plain inverters. The chain tracer now follows every buffer,
inverter and delay cell, and the same layout passes.

Decision
--------

JOIN_ENTRIES is 208 and S is 198.45 um. The specification's size derivation,
the interface manual and the reference model's default follow.
