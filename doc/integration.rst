Yelm-RPE integration notes
==========================

``yelm_rpe`` is delivered to the chip as one flat hard block in ASAP7, with
its GDS, LEF abstract, Liberty, netlist, SPEF and SDC. Steppings A0, B0
and B1 share the outline, the pins and the power grid, and differ only in V1
and the layers above it. The block contains 19 SRAM macros with abstract and
typical-only views, and draws nothing above M7.

The outline, pins, straps and scan chains below were read from the final
DEF of the A0 layout of commit 1bb6ce0, built by ``make gds`` at
S = 198.45 um and 208 join entries. Timing, power and IR figures come from
sign-off run 16, the sign-off command on the six layouts of commit 1bb6ce0
(run record The completion order on every layout).

Outline
-------

The block is a square of side S without its north-east corner, 0.4S by 0.4S,
where the transport engine's retransmit buffer is placed. S is set as
``side`` in ``flow/settings.tcl`` and appears in the final DEF as
``DIEAREA ( 0 0 ) ( S S )``. It is 198.45 um at present and can change when
the cell count is revised, so the chip should take it from these two files and
not from this table. Coordinates are in um from the south-west corner of the
die.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - vertex, counterclockwise
     - coordinates
     - at S = 198.45 um
   * - south-west corner
     - (0, 0)
     - (0, 0)
   * - south-east corner
     - (S, 0)
     - (198.45, 0)
   * - east edge, foot of the notch
     - (S, 0.6S)
     - (198.45, 119.07)
   * - inside corner of the notch
     - (0.6S, 0.6S)
     - (119.07, 119.07)
   * - north edge, foot of the notch
     - (0.6S, S)
     - (119.07, 198.45)
   * - north-west corner
     - (0, S)
     - (0, 198.45)

The die area that the sign-off reports is the bounding square, 39,382 um2 at
S = 198.45 um. The notch, from (0.6S, 0.6S) to (S, S), carries a placement
blockage and an obstruction on every routing and cut layer in the block's
database. It holds no cell, wire or power strap of the
block. The standard-cell rows keep 1.08 um from the die edges and from both
edges of the notch.

Pins
----

Every signal pin is a rectangle 0.024 um wide and 0.48 um long on M4 or M5,
with its centre on a routing track (0.012 um plus a multiple of 0.048 um).
Pins on the west edge and on the east-facing edge of the notch are on M4, and
pins on the south edge and the north-facing edge of the notch are on M5. The
die's north and east edges carry no pins. The pins on the two notch edges
stand 0.1 um inside the L, so their outer ends lie at 0.6S - 0.1.

Each group is spread evenly over its span by ``flow/pins.tcl``, in the order
valid, ready or credit, then the data bits from bit 0 upward. Bit 0 is at the
south end of a vertical edge and at the west end of a horizontal one. The
table was read from the PINS section of the final DEF. The spans scale with
S, and the coordinates are pin centres at S = 198.45 um.

.. list-table::
   :header-rows: 1
   :widths: 24 12 8 20 24 12

   * - ports, in order
     - edge
     - layer
     - span
     - first and last pin
     - pins
   * - ``host_desc_valid``, ``host_desc_ready``, ``host_desc_data``
     - west
     - M4
     - y 0.06S to 0.54S
     - y 12.252 to 106.812
     - 130
   * - ``host_cpl_valid``, ``host_cpl_ready``, ``host_cpl_data``
     - west
     - M4
     - y 0.62S to 0.96S
     - y 123.564 to 189.996
     - 66
   * - ``rep_valid``, ``rep_credit``, ``rep_data``
     - notch, facing north
     - M5
     - x 0.6S + 1 to S - 1, y 0.6S - 0.34
     - x 120.204 to 197.292, y 118.73
     - 258
   * - ``ack_valid``, ``ack_ready``, ``ack_data``
     - notch, facing east
     - M4
     - y 0.6S + 1 to S - 1, x 0.6S - 0.34
     - y 120.348 to 197.148, x 118.73
     - 130
   * - ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_data``
     - south
     - M5
     - x 0.10S to 0.36S
     - x 20.220 to 71.052
     - 66
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - south
     - M5
     - x 0.38S to 0.47S
     - x 75.900 to 92.796
     - 18
   * - ``clk``, ``rst_n``, ``ref_clk``, ``ref_rst_n``
     - south
     - M5
     - x 0.48S to 0.52S
     - x 96.252, 98.220, 100.236, 102.204
     - 4
   * - ``scan_out``
     - south
     - M5
     - x 0.53S to 0.62S
     - x 105.756 to 122.460
     - 16
   * - ``cfg_out_valid``, ``cfg_out_ready``, ``cfg_out_data``
     - south
     - M5
     - x 0.64S to 0.90S
     - x 127.404 to 178.236
     - 66

Power grid
----------

The block's grid ends on M7, whose straps are its supply pins. The chip
feeds it with its own M8 straps, which run east to west across the block.

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 14 38

   * - layer
     - direction
     - use
     - width (um)
     - pitch
   * - M1, M2
     - east to west
     - follow-pin rails
     - 0.018
     - one rail per row edge
   * - M5
     - north to south
     - straps, also across every macro
     - 0.12
     - 5.4 um per VDD and VSS pair, 2.7 um over the macros
   * - M6
     - east to west
     - straps
     - 0.288
     - 5.4 um per pair
   * - M7
     - north to south
     - straps and supply pins
     - 0.544
     - 10.8 um per pair

There are 18 VDD and 18 VSS straps on M7. Their centre lines are at:

::

   VSS   x = 3.08 + 10.8 k    k = 0 to 17
   VDD   x = 4.04 + 10.8 k    k = 0 to 17

The eleven pairs west of the notch (k = 0 to 10, up to x = 112.04) run from
y = 1.071 to 197.379, and the seven pairs under the notch (k = 11 to 17) run
from y = 1.071 to 118.998. The centre lines follow from the offset and pitch
in ``flow/power.tcl`` and stay where they are when S changes, while the number
of pairs and the strap ends follow S.

The chip's M8 grid must cross the M7 straps with VDD and VSS straps at a
pitch of 20 um or less for each net, and connect with V7 vias to every M7
strap of the same net that it crosses. Static IR drop in the block is judged
with supply sources at those crossings only. The sign-off took M8 straps
1.6 um wide, VDD at y = 5 + 20n and VSS at y = 15 + 20n, which gives 152
crossings for each net at S = 198.45 um and gave 158 at 201.15 um
(``scripts/power_sources.py``, whose constants are changed to the chip's
positions once these are fixed). The block's 3% per rail is its own share of
the chip's drop, and the chip's drop down to the M8 straps adds to it. Run 16
measured 1.07% on VDD (7.47 mV) and 1.15% on VSS (8.05 mV), worst at the
egress FIFO macros under the notch, with each macro at the specification's
2 mW (3 mW for a 256 x 128).

The block draws 57.9 mW at the typical corner on the workload in run 16, of
which 42.1 mW is the macros at the specification's figures and 15.8 mW the
standard cells. The macros' own Liberty views carry placeholder power, which
the analysis leaves out (run record Power figures of the sign-off).

The chip may route its own straps and signals on M8 and M9 over the whole
block, since the block draws nothing above M7.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - port
     - frequency, length
     - requirement
   * - ``clk``
     - 900 MHz (1.111 ns), 100 MHz in shift
     - driven with the slew of a ``BUFx4_ASAP7_75t_R``
   * - ``ref_clk``
     - 100 MHz, asynchronous to ``clk``
     - driven with the slew of a ``BUFx4_ASAP7_75t_R``
   * - ``rst_n``
     - at least 4 ``clk`` cycles low
     - asserted asynchronously while ``clk`` runs, released through the
       block's two-stage synchronizer
   * - ``ref_rst_n``
     - at least 4 ``ref_clk`` cycles low (40 ns)
     - asserted asynchronously while ``ref_clk`` runs, released through its
       own synchronizer

The chip's clock tree must balance each neighbour's port registers against
the block's port registers, which sit at the mean clock arrival inside the
block. Run 16 measured that arrival from each clock pin as follows:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 304 ps
     - 215 ps
     - 165 ps
   * - ``ref_clk``
     - 39 ps
     - 27 ps
     - 20 ps

Every port register is within 17.7 ps of that arrival (limit 5% of the
period), and the insertion delay over all sinks, macros included, is 311 to
351 ps at SS (``make check-clock-tree``).

The two resets need no order between them. Each may be asserted alone, and
at power-up both are asserted while both clocks run, each for at least its
own length. After ``rst_n`` is released the block clears its tag valid bits
and sequence numbers for 256 ``clk`` cycles, and every ready and valid output
stays low until then. The transport engine shares ``rst_n`` and must return
its credits after it (Yelm-RPE interface manual, Resets). In ``func`` mode
each reset input is bounded to 1.0 ns from its pin to the clear pins of its
synchronizer, so the chip's reset net needs no timing to the block's clocks.

Port budgets
------------

Budgets are the delays outside the block, given as input and output delays
against the mean clock arrival at the block's port registers, with a minimum
of 0. Every port is registered at the pin inside the block, which keeps the
period less the budget and the 33 ps setup uncertainty (470 ps for the host
ports, 630 ps for the replica and acknowledgment ports and 580 ps for the
configuration ports).

A neighbour must deliver each input within the budget at the slow corner and
hold it for at least 0 ps after the edge at the fast corner. It must capture
each output within the budget, its own setup and the chip's wire included,
and meet its own hold with its own path, because the block only guarantees
that an output does not change before the edge. Inputs are timed as driven by
a ``BUFx2_ASAP7_75t_R``, and every output is timed into 8 fF, which must
cover the chip's wire and the neighbour's pin.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - ports
     - neighbour
     - func
     - shift
   * - ``host_desc_``, ``host_cpl_``
     - queue manager, across the die
     - 610 ps
     - 3,000 ps
   * - ``rep_``, ``ack_``
     - transport engine, in the notch
     - 445 ps
     - 3,000 ps
   * - ``cfg_in_``, ``cfg_out_``
     - control fabric
     - 500 ps
     - 3,000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - tester, against ``clk``
     - 333 ps
     - 3,000 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - tester, against ``ref_clk``
     - 3,000 ps
     - 3,000 ps
   * - ``rst_n``, ``ref_rst_n``
     - reset source, tester in shift
     - 1.0 ns inside the block, no clock
     - 3,000 ps, each against its own clock

In the shift mode every budget is 30% of the 10 ns period.

Scan and test mode
------------------

``scan_en`` and ``test_mode`` must be held at 0 in functional operation. In
shift, both are 1 and both clocks run at 100 MHz. ``test_mode`` bypasses the
two reset synchronizers, so the tester drives ``rst_n`` and ``ref_rst_n`` on
the clock. The macros are not scanned, and their contents are lost across a
shift. The reset synchronizers and the tick synchronizer stay off the chains.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - chains
     - clock
     - length
   * - 0 to 14
     - ``clk``
     - 733 flops each, 10,995 in all, spare flops included
   * - 15
     - ``ref_clk``
     - 8 flops

The flops are ``SDFH`` cells whose scan path runs through the inverting QN
output, so each chain inverts at every flop, and the pattern at ``scan_out``
is the one shifted in, inverted when the chain length is odd. Chain ``n`` runs
from ``scan_in[n]`` to ``scan_out[n]``. The lengths change with the cell
count. Run 16 shifted through all 16 chains on the final netlists of A0 and
B0 (``make scan-shift`` and ``make scan-shift-b0``).

Stepping B0
-----------

B0 is a metal-only respin of the routed A0 database. Cells, front-end layers
and M1 are identical to A0, and V1 and the layers above may differ.
``make compare-layers`` checks this on the two GDS files. It fails when any
layer differs other than V1 to V9 and M2 to M9 as the kit's layer map names
them, so a layer that the map does not name must also be identical. The
outline, pins, power grid and port budgets are those of A0. Software sees
the two changes of the interface manual's section Stepping B0, and nothing
else:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - what
     - A0
     - B0
   * - ``EPOCH`` register
     - stored and read back, otherwise unused
     - a hit whose entry epoch differs from ``EPOCH[7:0]`` becomes a miss, with
       a miss request, ``MISS_COUNT``, ``STATUS.MISS`` and the completion's
       ``miss`` bit
   * - ``STATUS`` bit 2
     - reads 0
     - RESIDUE, set by a sub-acknowledgment that fails the residue check and
       cleared by writing 1
   * - ``ID`` register
     - 0x59525045
     - 0x59525045

Software written for A0 runs on B0 when it writes ``EPOCH`` with the epoch
of the entries that it fills. The ``ID`` register does not tell the
steppings apart.

1.0 GHz grade
-------------

The grade ``yelm_rpe_1g`` is a separate hard block, with the top module
``yelm_rpe``, for chips that clock the DPU core at 1.0 GHz. Its views are
built in ``build/1g/`` by ``make gds-1g``. It keeps the outline, notch and pin
edges of A0 at S = 198.45 um, so it takes the same place in the chip, and its
die is the bounding square, 39,382 um2. Signal routing uses M2 to M7, and the
block draws nothing above M7. Static IR drop is held to 3% per rail with each
SRAM at 2.23 mW (3.34 mW for a 256 x 128). The grade's clock tree is built
anew, so the clock arrivals measured for A0 under Clocks and resets do not
apply.

.. list-table::
   :header-rows: 1

   * - port
     - frequency
   * - ``clk``
     - 1.0 GHz (1.000 ns), 100 MHz in shift
   * - ``ref_clk``
     - 100 MHz, asynchronous to ``clk``

The port budgets of A0 are kept in picoseconds, because the neighbours are
unchanged, and the block keeps less of the shorter period:

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - ports
     - neighbour
     - func
     - inside the block, less 33 ps
   * - ``host_desc_``, ``host_cpl_``
     - queue manager
     - 610 ps
     - 357 ps
   * - ``rep_``, ``ack_``
     - transport engine
     - 445 ps
     - 522 ps
   * - ``cfg_in_``, ``cfg_out_``
     - control fabric
     - 500 ps
     - 467 ps

The scan ports keep 30% of the period. Resets, test mode and the 16 scan
chains are handled as in A0. Software sees the function of Stepping B0, and
the ``ID`` register does not tell the grade from A0 or B0. The limits on late
sub-acknowledgments and on the reuse of a GENERATION value fall to 520 us
(Yelm-RPE interface manual, 1.0 GHz grade).

Taking the grade in A0's place
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's abstract is equal to A0's: the same macro, size and origin, the
same blockages, and every pin with the same direction, use, layer and shapes,
the supply pins included. ``make dropin-check`` compares the two LEF files and
the pins of the two sets of timing models, and fails on any difference. A chip
that placed A0 therefore keeps the block's position, its pin access, its M8
straps and the supply sources, and changes only what the table below lists.
The clock figures come from ``make check-clock-tree``,
``make check-clock-tree-1g`` and the hand-off constraints on the layouts of
sign-off run 16, and the power and IR figures from that run. The mean
arrivals are those written in the comments of the hand-off constraints, from
the layout flow's timer. The sign-off command's port-skew check reads up to
1.3 ps more for ``clk`` and up to 0.6 ps more for ``ref_clk`` from its own
timer (A0 304.0 / 215.0 / 165.4 ps, grade 350.2 / 247.6 / 189.8 ps).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - A0 and B0
     - grade
     - what the chip changes
   * - ``clk``
     - 1.111 ns
     - 1.000 ns
     - the clock period, with the neighbours' port budgets kept in
       picoseconds (table above)
   * - mean ``clk`` arrival at the port registers, SS / TT / FF
     - 302.7 / 214.0 / 164.5 ps
     - 349.1 / 246.5 / 188.8 ps
     - the neighbours' port registers are balanced 46.4 / 32.5 / 24.3 ps
       later
   * - ``clk`` insertion delay over all sinks, SS / TT / FF
     - 311 to 351 / 217 to 249 / 165 to 193 ps
     - 351 to 395 / 248 to 280 / 190 to 215 ps
     - the chip's clock balance moves by the difference
   * - ``clk`` skew over all sinks, SS / TT / FF
     - 40 / 32 / 29 ps
     - 44 / 32 / 25 ps
     - nothing
   * - mean ``ref_clk`` arrival, SS / TT / FF
     - 38.0 / 26.2 / 19.9 ps
     - 43.1 / 29.7 / 22.5 ps
     - nothing beyond 5.1 ps
   * - power, typical corner, workload
     - 57.9 mW at 900 MHz, 42.1 mW of it the macros
     - 64.3 mW at 1.0 GHz, 46.9 mW of it the macros
     - the supply budget, 6.4 mW more
   * - static IR drop, same M8 straps and sources
     - 1.07% VDD, 1.15% VSS
     - 1.19% VDD (8.32 mV), 1.28% VSS (8.97 mV)
     - nothing, the block's share stays within 3% per rail
   * - timing models and constraints
     - ``build/handoff/a0`` (or ``b0``)
     - ``build/handoff/1g``
     - the Liberty and stand-alone SDC of each mode and corner
   * - hit and completion latency
     - 9 and 5 ``clk`` cycles
     - 9 and 5 ``clk`` cycles
     - nothing, so each latency is 10% shorter in time
   * - late sub-acknowledgments and GENERATION reuse
     - 580 us
     - 520 us
     - the transport engine's and software's bound
   * - function
     - A0, or B0
     - B0
     - software of Stepping B0

The timing models of the two blocks differ arc by arc, because the grade's
tree is later and its logic was sized for the shorter period. The drop-in
report lists the largest differences of each model. Its figures are the
largest entry of each arc's table, at the largest load and slew of the
table, so they overstate what the chip sees at the budgets' 8 fF. The
chip's timing must read the grade's models and constraints, never A0's.

Every hand-off folder holds ``spare_map.json``, the map of the layout's spare
cells: each cluster with its position and cells, each cell free or used, and
each spare flop with its clock leaf and its place in its scan chain. The
grade has 94 clusters (1,316 cells, none used), as A0 and B0 have, and B0
uses 27 of its cells. A metal-only change of the grade starts from its own
map.

Late sub-acknowledgments while messages wait for their timeout
--------------------------------------------------------------

The bounds of 580 us (A0 and B0) and 520 us (the grade) on a late
sub-acknowledgment assume that each lap of the replica table ring takes
1,024 cycles. Their allocator passes a live entry and takes the entry after
it in the same cycle, so every message that is still live when the head comes
round shortens that lap by one cycle. A lost sub-acknowledgment keeps its
message live until it times out, and the head passes it on every lap until
then. 512 laps therefore take at least 512 x (1,024 - N) cycles, where N is
the most messages that stay live for longer than a lap. With N = 100 that is
473 us at 1.000 ns and 526 us at 1.111 ns.

The late-acknowledgment run of the bench shows it (``+test=late_acks
+lose=10000``, a listed miss of ``make regress``): with one sub-acknowledgment
in 10,000 lost and ``TIMEOUT`` at 200, a copy was counted against a new
message in its entry 516.1 us after its header at 1.000 ns and 574.2 us after
it at 1.111 ns. The allocator of A0, B0 and the grade is unchanged and still
carries this fault (Yelm-RPE design review, DR-30). A chip that uses one of
them, and whose transport engine can deliver a copy close to the bound,
should hold it to 512 x (1,024 - N) cycles, with N taken from its loss rate
and ``TIMEOUT``, or lower ``TIMEOUT`` so that fewer messages stay live for a
lap. B1 and grade B1 keep the full bound (Stepping B1 and grade B1).

Stepping B1 and grade B1
------------------------

B1 is a metal-only respin of the routed B0 database, and grade B1 of the
grade's routed database. Each moves 24 input pins in the replica table's
allocator and takes no spare cell, so its cells, front-end layers and M1 are
those of its start layout. The outline, pins, power grid, port budgets and
delivered views of B1 are those of B0, and those of grade B1 are the grade's.
Grade B1 therefore takes A0's place in a chip as the grade does (Taking the
grade in A0's place).
Software sees the function of B0, or of the grade, with the allocator rule of
the interface manual (Stepping B1).

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - layout
     - ``clk``
     - latest delivery of a sub-acknowledgment
   * - A0, B0
     - 1.111 ns
     - 580 us while no message stays live for a lap, and otherwise
       512 x (1,024 - N) cycles (Late sub-acknowledgments while messages
       wait for their timeout)
   * - grade
     - 1.000 ns
     - 520 us while no message stays live for a lap, and otherwise
       512 x (1,024 - N) cycles
   * - B1
     - 1.111 ns
     - 580 us, whatever is live
   * - grade B1
     - 1.000 ns
     - 520 us, whatever is live

The rule on reusing a GENERATION value does not depend on the allocator and
stays as stated for each layout.

The ``ID`` register reads 0x59525045 on A0, B0, B1, the grade and grade B1.
The block has no register that shows its stepping, and B1 adds none. A chip
that must know which bound applies tells B1 from B0, and grade B1 from the
grade, by its own revision identification, outside this block.

On B1 and grade B1 each live entry that the allocator passes costs one header
cycle while a header is waiting. B0 and the grade pass a single live entry at
no cost, so a chip that loses sub-acknowledgments sees slightly fewer headers
per cycle on B1. In the late run with one
sub-acknowledgment in 10,000 lost, the bench counted 7,478 live entries
passed at 1.111 ns and 8,103 at 1.000 ns over about 515 laps, each costing
one header cycle, for 985.7 and 984.5 headers per 1,000 cycles against 1,000
with nothing lost. With 297 entries held live, headers fell to 709.96 per
1,000 cycles, which is 1,000 x (1,024 - 297) / 1,024 (run record of the B1
bench).

The timing figures of Clocks and resets and of Taking the grade in A0's place
are those of the start layouts. In sign-off run 16 B1 has the setup, hold
and IR drop of B0, which are +65.9 ps at SS and +1.9 ps at FF in func and
shift, and 1.07% of VDD and 1.15% of VSS. Its power is 57.80 mW against
B0's 57.83 mW. Grade B1 has the grade's setup (+22.9 ps at SS), hold
(+4.7 ps at FF) and IR drop (1.19% of VDD and 1.28% of VSS), and its power
is 64.19 mW against the grade's 64.25 mW.

Taking C0 in B1's place
~~~~~~~~~~~~~~~~~~~~~~~

Stepping C0 is a new layout of the 900 MHz block whose function is B1's,
with the clock gates of the specification (Stepping C0). It keeps A0's
outline, pins, blockages, power grid and port budgets, and its abstract and
timing-model pins equal A0's (``make dropin-check-c0``), so it takes B1's
place as the grade takes A0's (Taking the grade in A0's place). Every port
behaves as on B1, cycle for cycle. Software written for B1 runs on C0
unchanged, with B1's bounds on late sub-acknowledgments.

The figures below come from sign-off run 16 on the B1 and C0 layouts, and
the clock-tree figures from ``make check-clock-tree-c0`` and, for B1, which
has A0's tree, from ``make check-clock-tree``. The arrivals are the
sign-off's mean ``clk`` arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - B1
     - C0
     - what the chip changes
   * - power, typical corner, workload
     - 57.80 mW, 42.1 mW of it the macros
     - 53.25 mW, 42.1 mW of it the macros
     - the supply budget, 4.55 mW less
   * - static IR drop, same M8 straps and sources
     - 1.07% VDD (7.46 mV), 1.15% VSS (8.05 mV)
     - 1.06% VDD (7.42 mV), 1.15% VSS (8.05 mV)
     - nothing
   * - setup at SS, hold at FF (func)
     - +65.9 ps, +1.9 ps
     - +47.1 ps, +6.2 ps
     - nothing
   * - mean ``clk`` arrival at the port registers, SS / TT / FF
     - 304.1 / 215.1 / 165.4 ps
     - 345.2 / 237.9 / 178.2 ps
     - the neighbours' port registers are balanced 41.1 / 22.9 / 12.8 ps
       later
   * - ``clk`` insertion delay over all sinks, SS / TT / FF
     - 311 to 351 / 217 to 249 / 165 to 193 ps
     - 350 to 397 / 239 to 273 / 176 to 204 ps
     - the chip's clock balance moves by the difference
   * - ``clk`` skew over all sinks, SS / TT / FF
     - 40 / 32 / 29 ps
     - 47 / 34 / 29 ps
     - nothing
   * - mean ``ref_clk`` arrival, SS / TT / FF
     - 38.6 / 26.6 / 20.1 ps
     - 45.0 / 30.9 / 23.3 ps
     - nothing beyond 6.5 ps
   * - timing models and constraints
     - ``build/handoff/b1``
     - ``build/handoff/c0``
     - the Liberty and stand-alone SDC of each mode and corner
   * - spare cells
     - B0's 94 clusters, 27 cells used
     - 84 clusters of 14 (1,176 cells), none used
     - a metal-only change of C0 starts from C0's own map

The ``ID`` register reads 0x59525045 on C0 as on every other stepping, and
C0 adds no register. A chip tells C0 from B1 by its own revision
identification, outside this block, and needs to only for the clock balance
and the supply budget above, since the function is the same.

Estimates
---------

The macros have typical views only, with one timing and power table for
every corner, and their GDS cells are empty. Every figure that passes through
them is an estimate:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - figure
     - run 16
     - what rests on the typical-only view
   * - setup and hold on paths through a macro
     - no path misses
     - macro clock-to-output, setup and hold, derated 10% both ways at every
       corner
   * - clock skew over all sinks
     - 40 ps at SS
     - the macro clock pins' load
   * - power, typical corner, workload
     - 57.9 mW
     - 42.1 mW from the specification's 2 mW a macro (3 mW for a 256 x 128),
       with the views' own placeholder power left out
   * - static IR drop
     - 1.07% VDD, 1.15% VSS
     - the macro currents of the power figure, which are largest at the
       egress FIFO regfiles
   * - DRC, LVS and the layer comparison
     - clean
     - nothing inside a macro is seen, since its cell is empty
