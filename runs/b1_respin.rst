Stepping B1 and grade B1 on the frozen B0 and grade layouts
===========================================================

B1 is made by one scripted stage on B0's routed database
(``make b1-layout``, ``eco/respin_b1.tcl``), and grade B1 by one on the
grade's routed database (``make 1g-b1-layout``, ``eco/respin_1g_b1.tcl``).
Both carry the allocator fix of ``eco/allocator_step.patch`` (Yelm-RPE
design review, DR-30). The figures below come from commit 89e819e, run in the
working build on B0 and grade databases rebuilt from the release 1.2 scripts,
whose final DEF and netlist are byte-identical to those of sign-off run 11.

Where the fix lies in the netlists
----------------------------------

The allocator of A0 computes the message ID as a 2-to-1 multiplexer per bit
between ``head_id`` and ``head_plus_one``, selected by ``head_live``. It adds
a carry into the lap when the second entry is offered at the wrap, folds
``head_live & second_live`` into the stall of the message builder, and steps
the head by two when ``second_live`` says so. The fixed RTL needs none of the
second offer, so each multiplexer is made to take ``head_id`` on both legs,
the carry input is tied off by the complement of the pin beside it, the stall
term takes ``head_live`` on both inputs, and the two step terms that read
``second_live`` read the builder's stall net that already sits on their other
input. Every change moves an input pin to a net that is already routed
within a few microns. No gate is needed, so no spare cell is taken.

The two netlists come from different syntheses and their cells differ
(``eco/allocator_b0.tcl``, ``eco/allocator_1g.tcl``), but each needs 24 pin
moves in the same roles:

.. list-table::
   :header-rows: 1

   * - role
     - B0 netlist
     - grade netlist
   * - stall of the builder on a live head
     - ``_42766_`` AO221 B1
     - ``remap9346`` AO22 A2
   * - step past a live head by one entry
     - ``_42778_`` AO21 A2, ``_42780_`` AO32 A1
     - ``_47504_`` AND2 B, ``_47506_`` AO21 A2
   * - message ID bits 0 and 1
     - two OAI22, A1 and B1 of each
     - an OA21 and its OR2, and an OAI22
   * - message ID bits 2 to 9
     - eight AO32, A1 and B1 of each
     - eight AO32, two pins of each
   * - lap carry at the wrap
     - ``_62485_`` OR5 C
     - ``_61973_`` OR5 C

Before the netlist was edited in the database, the same edit was made to the
Verilog of each layout and proven equal to the synthesized B1 netlist with the
project's layout proof (83 s for B0, 12 s for the grade). The unedited grade
netlist against the B1 netlist ended without a proof (exit 2, no relation
between the registers found in 243 s), as it must.

Room check
----------

``make b1-room`` timed every cell to be rewired on the two start databases
and measured the distance to the nearest free spares. The least room is on
the ready and step cells, which lie on the head's own loop:

.. list-table::
   :header-rows: 1

   * - start database
     - cells
     - setup at SS
     - hold at FF
     - nearest spare NAND2 and inverter
   * - B0
     - stall and step (3)
     - +83.7 to +105.9 ps
     - +81.9 to +96.6 ps
     - 6.6 to 8.9 um
   * - B0
     - message ID (10)
     - +80.7 to +729.9 ps
     - +32.9 to +47.2 ps
     - 6.5 to 8.9 um
   * - B0
     - lap carry
     - +262.2 ps
     - +73.0 ps
     - 6.4 and 6.9 um
   * - grade
     - stall and step (3)
     - +75.5 to +191.8 ps
     - +77.0 to +95.1 ps
     - 1.0 to 3.0 um
   * - grade
     - message ID (11)
     - +85.9 to +667.3 ps
     - +36.8 to +55.0 ps
     - 2.6 to 10.0 um
   * - grade
     - lap carry
     - +184.6 ps
     - +50.2 ps
     - 9.0 and 9.2 um

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - B1
     - grade B1
   * - pins moved
     - 24
     - 24
   * - spare cells taken (of 30)
     - 0
     - 0
   * - nets that lose or gain a pin
     - 19
     - 19
   * - further nets whose wire the router changed
     - 1 (``net2866``)
     - 1 (``_15145_``)
   * - router DRC items after the stage
     - 0
     - 0
   * - worst setup at SS through the changed cells, func
     - +68.0 ps
     - +66.4 ps
   * - worst hold at FF through the changed cells, func and shift
     - +31.5 ps
     - +35.5 ps
   * - worst setup and hold of the block, each scene
     - as B0: +40.3 / +27.6 ps (func_slow), +6.0 ps hold (func_fast)
     - as the grade: +11.4 / +35.9 ps (func_slow), +9.7 ps hold (func_fast)
   * - equivalence with the B1 RTL (RTL proof, layout proof)
     - both EQUIVALENT
     - both EQUIVALENT

The worst path through the changed cells on B1 now starts at ``head_id[0]``,
which the message ID multiplexers read on both legs, and runs through the
bank-queue select and the builder's stall into ``head_lap``. It had +80.7 ps
through the same multiplexer before the change.

Five inverters are left driving no load, because every pin on their
outputs moved: ``_42775_`` and ``rebuffer4008`` on B1 (the complement of
``head_live`` for the message ID multiplexers, and the true polarity of
``second_live`` for the stall term), and ``rebuffer5226``, ``rebuffer6746``
and ``remap9345`` on grade B1. A metal-only change can't remove them, and
their inputs still switch with ``head_live`` and ``second_live``.
``second_live`` itself stays on its scan chain with no functional load.
