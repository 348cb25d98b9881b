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
