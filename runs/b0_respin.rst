Stepping B0 on the frozen A0 layout
===================================

B0 is made by two scripted stages on the routed A0 database
(``make b0-layout``): ``eco/respin_epoch.tcl`` and then
``eco/respin_sticky.tcl``. Both take every gate from A0's spare clusters,
found by query as the free spare of each kind nearest to the points that the
gate joins, take the used inputs off their cluster's tie net, and route the
changed nets, tie nets included, on M2 to M7 with the fill in place. No cell
is added, removed, resized or moved. The figures below come from the layout
of commit 234f3fd, the A0 of sign-off run 7.

Room in A0
----------

Before A0 was frozen, ``make b0-room`` timed the A0 paths that each change
lengthens and measured the distance from each register to the nearest spare
of each kind that the change takes:

.. list-table::
   :header-rows: 1

   * - A0 path
     - setup at SS
     - hold at FF
     - nearest spares
   * - into the RMP hit register ``hit_q``
     - +795.0 ps
     - +47.5 ps
     - XNOR2 4.7 um, AO22 5.0 um
   * - from the EPOCH flops
     - +467.1 ps
     - +19.9 ps
     - XNOR2 5.2 um
   * - from the selected entry's epoch bits (``compare_entry[126:119]``)
     - +813.7 ps
     - +23.3 ps
     - XNOR2 1.0 um
   * - from the residue event register ``event_pulses[5]``
     - +391.6 ps
     - +40.5 ps
     - flop 8.1 um, AOI22 9.4 um
   * - through STATUS read data bit 2
     - +228.2 ps
     - +108.1 ps
     - AO22 7.3 um
   * - through the STATUS write decode ``status_write``
     - +321.3 ps
     - +150.5 ps
     - flop 0.6 um, NAND2 1.9 um

The epoch compare lies between registers that hold no other logic between
them, so it has most of a cycle. The residue pulse register stands about
130 um from the STATUS logic. A first trial hung a spare gate on its net
directly, and the added wire took the setup slack of the event counter behind
it down to 7.8 ps at sign-off, so the respin repeats the pulse through a pair
of spare inverters. The read select is repeated the same way, because
loading ``status_select`` directly took its paths down to 8 to 21 ps. Both
changes met 900 MHz at SS and hold at FF on this layout, so A0 needed no
change for them.

Spares taken
------------

.. list-table::
   :header-rows: 1

   * - change
     - spares
     - cells
     - farthest from its point
   * - epoch hit rule
     - 16 of 30
     - 8 XNOR2, 4 NOR2, 2 NAND2, 1 NOR2, 1 AO22 ahead of ``hit_q``
     - 17.7 um (the XNOR2 of epoch bit 5, whose nearer XNOR2 cells were taken)
   * - sticky residue bit
     - 11 of 30
     - the flop ``spare_55_flop``, 2 INV, 2 NAND2 and an AOI22 for its next
       state, an AO22 for read data bit 2, and two inverter pairs
     - 11.4 um

``make check-spares`` counts them from the A0 and B0 DEFs and finds no other
cell changed; ``make check-spares-bad`` shows it failing on 31 spares given
to one change. The router reported 0 violations and 0 antenna violations in
both stages. Through the new gates the layout tool gave the epoch compare
+301.7 ps of setup at SS and +64.9 ps of hold at FF, and the sticky bit
+156.1 ps and +70.0 ps.

Equivalence
-----------

``make b0-equiv`` proves the B0 layout netlist equal to the patched RTL in two
steps: the synthesized B0 RTL against the patched RTL, with the synthesis
stages as hints, and then the B0 layout netlist against that netlist. A single
proof from the RTL to the layout netlist, as A0 has, gave no answer within 25
minutes with either synthesis's stages or none, because the layout netlist
descends from the A0 synthesis and the sticky register is a renamed spare
flop. The sign-off's own equivalence check of the B0 configuration passes in
one step.

Layer comparison
----------------

``make compare-layers`` XORs the A0 and B0 GDS layer by layer. Every layer
below V1 is identical. M1 holds 26 more shapes in B0, the M1 enclosures of
new V1 vias, and they add no area to the M1 mask:

::

   note 19/0 M1 drawing: +26 shapes, with the same geometry
   differs 20/0 M2 drawing: 758 XOR shapes, V1 or above
   differs 21/0 V1 drawing: 212 XOR shapes, V1 or above
   differs 30/0 M3 drawing: 656 XOR shapes, V1 or above
   differs 70/0 M7 drawing: 24 XOR shapes, V1 or above
   PASS layer comparison: all 20 layers below V1 identical, 12 of 19 layers from V1 up differ

The sign-off's frozen check counts each V1 via as an item of M1, since a
via's bottom enclosure is drawn on M1, so without an exception it fails a
change that reaches a spare pin (run 7):

::

   OPEN  frozen       4 of 5 items passed, 168 s
           fail layer/M1: 58 changes: _00645_ (VIA12 new at 122.931 50.679), _00647_ (VIA12 new at 124.065 63.801), ...

The check's ``except`` setting takes net names as the failure prints them,
with a reason. Tried on this layout with ``--only frozen``: the change text
(``"* (VIA12 new at *)"``) and ``"*VIA12*"`` match nothing, a net name
matches that net's change, and ``u_config.read_data[2]`` matches itself while
``u_config.read_data[[]2[]]`` does not. So the narrowest exception the
command accepts is a list of nets, and a listed net would pass an M1 wire
change as well as its vias.

The list is therefore generated from what the respin scripts record.
``eco/respin_epoch.tcl`` and ``eco/respin_sticky.tcl`` write the nets that
lose or gain a pin (38 and 22) and the nets whose wire their router changed
besides (1, ``net5223``, whose V1 via moved by 0.108 um beside the new
wires) to ``9_epoch_nets.txt`` and ``10_sticky_nets.txt``.
``scripts/frozen_except.py`` compares every net's M1 items in the A0 and B0
DEFs by shape, as the frozen check does, so that a via that stays on a spare
pin whose net changed is no change:

::

   frozen-except: M1 items compared on 51045 A0 nets and 51071 B0 nets
   frozen-except: nets recorded by the respin scripts: 61
   frozen-except: nets with an M1 change by shape: 58 (epoch pins 36, epoch router 1, sticky pins 21)
   frozen-except: changed M1 items (by shape, per net): 212, of them V1 vias 212
   frozen-except: special-net M1 shapes: 5808 in A0, 5808 in B0, identical
   frozen-except: fill M1 shapes: 0 in A0, 0 in B0, identical

Every M1 item that differs is a new or removed V1 via; no M1 wire, special-net
shape or fill differs. ``make frozen-except`` writes the 58 nets into
``signoff/yelm_rpe_b0.toml`` as ``frozen.except``, whose reason cites the
requirements (Metal-only respin: V1 and above may change) and the layer
comparison. ``make signoff`` fails when the list is not the one generated from
the layout it built (``check-frozen-except``), and ``check-frozen-except-bad``
shows the script failing on an M1 wire added to ``epoch_hit``. With the list,
the frozen check passes and reports ``frozen.except allows 58 changes`` and no
listed name that matches no change. The layer comparison and its bad case stay
in ``make signoff`` as the evidence that M1 on those 58 nets is unchanged.

Sign-off
--------

Run 7, ``make signoff`` on a clean checkout of commit 234f3fd, built A0,
then B0 from A0's database, and ran the command on both configurations. With
no exception listed, B0's frozen check stood open:

::

   SIGNOFF PASS yelm_rpe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN yelm_rpe_b0 (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record

Run 8, ``make signoff`` on a clean checkout of commit 1496856, built the same
layouts (the A0 and B0 DEFs equal run 7's byte for byte) with the generated
exception in the B0 configuration (``release_1.1.rst``):

::

   SIGNOFF PASS yelm_rpe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS yelm_rpe_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clean checkout, which has no
locked copy beside it; in the working checkout it passes. B0's figures, the
same in runs 7 and 8 but for the mutants:

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - setup, func, SS
     - +42.3 ps
     - +42.4 ps
   * - hold, FF, both modes
     - +2.9 ps
     - +2.9 ps
   * - IR drop, VSS
     - 1.14%
     - 1.14%
   * - power
     - 57.2 mW
     - 57.2 mW
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (goals)
   * - nets routed again
     -
     - 62
   * - M1 items that differ (frozen check, with the exception)
     -
     - 58 nets excepted, 0 changes left
   * - mutants, run 7
     - 30 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - mutants, run 8
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The B0 RTL draws a different set of mutants. Two survived: the join
tracker's group-any term of entry 86 stuck at 0, and bit 21 of the data that
bank 1's holding queue keeps inverted. Both lie in logic that A0 shares, and
the bench got cases for them in commit d9e6825; run 8 caught all 30.

The project's own B0 checks passed on the same layout in runs 7 and 8: the
spares of each change (16 and 11), the layer comparison, equivalence with the
B0 RTL in two steps, the scan shift through all 16 chains and the four-state
reset check on the B0 RTL and netlist. Run 8 added the generated exception's
check and the bad cases of it and of the layer comparison, which failed as
they must.
