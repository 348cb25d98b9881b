Stepping B0 RTL
===============

The RTL of stepping B0 is the A0 RTL in ``rtl/`` with the patches below
applied in the order given. The A0 files are never edited, so that make
rebuilds the A0 database from them. Each patch applies alone to ``rtl/``, and
the behaviour it gives at the ports is in the Yelm-RPE interface manual
(Stepping B0).

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - patch
     - files
     - change
   * - ``epoch_hit.patch``
     - ``rpe_config.sv``, ``rpe_remap.sv``, ``yelm_rpe.sv``
     - The EPOCH register leaves ``rpe_config`` as the port ``epoch`` and
       enters ``rpe_remap``, where ``hit_q`` takes the compare hit only while
       the selected entry's epoch equals it.
   * - ``sticky_residue.patch``
     - ``rpe_config.sv``
     - The register ``status_residue`` is set by the residue mismatch pulse
       ``event_pulses[5]``, cleared by a ``STATUS`` write with data bit 2 at
       1 and by reset, and read in ``STATUS`` bit 2. The pulse wins over a
       clearing write in the same cycle.

``make b0-rtl`` copies ``rtl/`` to ``build/b0/rtl/`` and applies both
patches with ``patch -p1``. The target fails when a hunk is rejected or needs
fuzz, and it runs again when a file in ``rtl/`` or a patch changes. The make
variable ``B0_RTL_FILES`` lists the patched files in the order of
``design.json``.

A patch is made with ``git diff`` on a copy of ``rtl/`` in which only that
change has been made, so that its paths start with ``rtl/``.

The layout of B0 is made by two scripts on the routed A0 database, run by
``make b0-layout`` in this order:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - script
     - change
   * - ``respin_epoch.tcl``
     - 8 XNOR2, a NOR2, NAND2 and NOR2 tree and an AO22 ahead of ``hit_q``,
       16 spare cells
   * - ``respin_sticky.tcl``
     - the sticky bit's spare flop and its next-state gates, the AO22 on
       read data bit 2 and two inverter pairs, 11 spare cells

Each script takes the free spare of each kind nearest to the points that it
joins, moves its used inputs off the cluster's tie net, and routes the changed
nets on M2 to M7 with the fill in place. It adds, removes, resizes and moves
no cell, and writes the spares that it took beside its database, which
``make check-spares`` reads.

Stepping B1 and grade B1
========================

Stepping B1 is stepping B0 with the allocator fix of the interface manual
(Stepping B1), and grade B1 is the grade with the same fix. Both take their
RTL from ``allocator_step.patch``, which ``make b1-rtl`` applies to a copy of
the B0 RTL in ``build/b1/rtl/``, and which the grade's RTL shares, since it is
the B0 RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - patch
     - files
     - change
   * - ``allocator_step.patch``
     - ``rpe_replica_table.sv``
     - The head offers only itself. ``table_alloc_ready`` is low while the
       head is live, and the head steps one entry on a take or a live head,
       so it moves at most one entry a cycle. ``second_live`` is gone, and
       the index registers two and three ahead stay.

The layouts change wiring alone. The pins to move are listed in a table for
each netlist, with the tree of ``head_live`` or ``second_live`` that each pin
leaves and the net that it joins, and ``allocator_rewire.tcl`` checks every
row before it moves any pin, then routes the changed nets on M2 to M7 with the
fill in place:

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - script
     - table
     - change
   * - ``respin_b1.tcl``, on B0's final database
     - ``allocator_b0.tcl``
     - 24 pins: 3 in the ready and step logic, 20 of the message ID
       multiplexers of the ten bits and 1 of the lap carry; no spare cell
   * - ``respin_1g_b1.tcl``, on the grade's final database
     - ``allocator_1g.tcl``
     - 24 pins in the same roles; no spare cell

``make b1-layout`` and ``make 1g-b1-layout`` run them into ``build/b1/flow/``
and ``build/1g_b1/flow/``. Each writes the nets that it changed and an empty
list of spares beside its database, for the frozen check's exception and for
``make check-spares``. ``make b1-room`` reports the slack through the cells to
be rewired, on both start databases.

The sign-off compares each respin's final netlist with a reference netlist of
the same function: B0's synthesized netlist with the allocator fix made by
moving pins (``allocator_b0_synth.tcl``, ``make b1-reference``), and the
grade's likewise (``allocator_1g_synth.tcl``, ``make 1g-b1-reference``).
``scripts/netlist_pins.py`` moves the pins and checks each row as the respin
does. A fresh synthesis of the B1 RTL (``make b1-synth``) leaves one register
of the acknowledgment ingress undecided in that comparison, so it serves
instead as the meeting point of the project's own proofs: ``make b1-equiv``
and ``make 1g-b1-equiv`` hold each final netlist against it and against the
RTL, and ``make b1-reference-equiv`` holds both reference netlists against
it.
