Unit proofs of stepping C0
==========================

Every unit that C0's patches change is proven equal to the same unit of B1,
cycle by cycle at its outputs and with its registers matched by name
(``make c0-proofs``, scripts in ``formal/c0``). The proofs are k-induction on
sby in prove mode with the smtbmc engine and z3. A proof that ends in anything
but PASS (a counterexample, UNKNOWN, an error or the time limit of 1,800 s) is
a failure. The top changes only by connecting ``scan_en`` and is checked as
wiring instead. The figures below come from the C0 patches of ``c0/`` of
commit 8508f01, unchanged since, against the B1 RTL that ``make b1-rtl``
builds.

The miter
---------

``formal/c0/unit_proof.py`` elaborates the unit of each stepping alone with the
parameters that ``yelm_rpe`` gives it (``JOIN_ENTRIES`` = 208 for the join
tracker and the host ingress), renames the two apart and joins them in a miter
on the same inputs:

- Every output of the two is asserted equal in every cycle.
- Every register of C0 is asserted equal to the register of the same name in
  B1 in every cycle. A register is the wire that a flop drives, and a register
  of either stepping with no register of that name in the other stops the proof
  unless ``formal/c0/units.toml`` lists it with its reason. No register is
  listed.
- The base case starts from any state in which the matched registers are
  equal, not from reset, and ``reset`` is a free input in every cycle.
- The SRAM wrappers (``rpe_sram_1rw``, ``rpe_regfile_2p``) are black boxes.
  Every input of each instance is asserted equal in the two steppings, and
  each read data output is one free input that both steppings share.
- ``scan_en`` is held low (functional mode).

C0's logic reads B1's copy of each matched register instead of its own, while
C0's own flops stay in the miter and are asserted equal to B1's. This is sound
because the assertion holds the two copies equal in every cycle of every trace
that the proof admits, so C0 with the cut computes in each cycle what C0
without it would. It leaves the logic that the patches do not touch as one
shared net list after ``prep -flatten``, so the solver compares only the gate
enables and the flops behind them. Without the cut, z3 did not decide the
acknowledgment ingress in 30 minutes, because the two copies of the residue's
32 parity trees had to be matched bit by bit.

With every register matched, one cycle of induction closes the proof. The
depth is two cycles, so that the base case takes one clock edge.

The gate model
--------------

The gate cell latches ``enable | test_enable`` while ``clk`` is low and lets
``clk`` through while the latch holds a 1 (``ICGx1_ASAP7_75t_R``, as the
bench's cell model also has it). In the proofs ``rpe_clock_gate`` is a black
box, and every flop clocked by a gate's ``gated_clk`` becomes a flop on
``clk`` with the load enable ``enable | test_enable``. This applies to B1's
gates as to C0's.

The model is exact for an enable that is synchronous to ``clk``. Every gate
enable of both steppings is logic of flops on ``clk`` and of unit inputs that
flops on ``clk`` or the block's ports launch (the ports have input delays on
``clk``), and the sign-off's setup and hold checks cover its path to the
gate's enable pin. While ``clk`` is low the latch follows the settled enable,
and at the rising edge it closes on the value that the flops on ``clk`` sample
at that edge. ``gated_clk`` is low while ``clk`` is low and cannot change
while ``clk`` is high, so it rises at exactly the rising edges of ``clk`` at
which the enable is high, and a flop behind the gate loads at exactly the
edges at which a flop on ``clk`` with that load enable loads. The script stops if a gate is clocked by anything but ``clk``, if a
gated clock reaches anything but a flop's clock pin or leaves the unit, if a
flop is clocked by anything else, or if the unit holds a latch or a memory.

As a cross-check, the same miters were run once with the cell's latch model
under sby's ``multiclock on`` instead, with ``clk`` toggling every step and two
steps a cycle. All six passed, at four steps (three for the join tracker), in
764 s for the replica table, 510 s for the join tracker and 173 s for the host
ingress, 3 to 13 times as long as with the enable model, so the target uses the
enable model.

Registers matched
-----------------

.. list-table::
   :header-rows: 1

   * - unit
     - registers matched
     - bits
     - gates of C0
     - gates of B1
     - SRAM ports compared, shared
   * - ``rpe_replica_table``
     - 37
     - 1,694
     - 70
     - 0
     - 20, 4
   * - ``rpe_join_tracker``
     - 221
     - 2,944
     - 247
     - 208
     - none
   * - ``rpe_host_ingress``
     - 6
     - 347
     - 14
     - 1
     - none
   * - ``rpe_completion``
     - 18
     - 453
     - 6
     - 1
     - 10, 2
   * - ``rpe_config``
     - 39
     - 1,237
     - 21
     - 8
     - none
   * - ``rpe_ack_ingress``
     - 7
     - 261
     - 1
     - 0
     - none

No register of B1 lacks a match in C0 or the reverse. The join tracker's 208
entry words count one register each. Each proof writes its list to
``build/c0_proof/UNIT/registers.txt``.

Changed units and the top
-------------------------

``formal/c0/changed_units.py`` compares ``build/c0/rtl`` with ``build/b1/rtl``
file by file. A unit that differs must be listed in ``formal/c0/units.toml``,
or the target fails. The top ``yelm_rpe`` is compared token for token with
comments ignored, after every ``.scan_en (scan_en)`` connection is taken out
of both. Nothing else may differ, every unit that gained a ``scan_en`` port
must be connected to ``scan_en``, and no connection of B1 may be lost:

::

   c0-proofs: yelm_rpe differs, checked as wiring: scan_en added on u_ack_ingress (rpe_ack_ingress), u_replica_table (rpe_replica_table)
   c0-proofs: changed units 7, every one proven or checked

Results
-------

Each proof runs its base case and then its induction in one solver process,
and ``make c0-proofs`` runs four proofs side by side. It took 141 s of wall
time:

::

   c0-proof rpe_replica_table: PASS, smtbmc z3, depth 2, 60.5 s
   c0-proof rpe_join_tracker: PASS, smtbmc z3, depth 2, 136.7 s
   c0-proof rpe_host_ingress: PASS, smtbmc z3, depth 2, 61.3 s
   c0-proof rpe_completion: PASS, smtbmc z3, depth 2, 0.9 s
   c0-proof rpe_config: PASS, smtbmc z3, depth 2, 2.3 s
   c0-proof rpe_ack_ingress: PASS, smtbmc z3, depth 2, 1.1 s
   c0-proofs: all 6 units PASS

No difference between C0 and B1 was found. The times vary by about a third
with the load of the machine, and the longest takes under a tenth of the
limit.

Planted cases
-------------

``make c0-proofs-bad`` applies each patch of ``formal/c0/faults`` to its own
copy of the C0 RTL and passes only if each case fails as
``formal/c0/faults/cases.toml`` lists it. The unit proofs must end in a
counterexample, from the base case, on the register behind the gate.

.. list-table::
   :header-rows: 1

   * - case
     - planted change
     - result
   * - ``replica_table``
     - a live group is not clocked by a clear alone
     - FAIL on ``live``, 10.7 s
   * - ``join_tracker``
     - an increment select group is not clocked to clear its set bit
     - FAIL on ``increment_select``, 60.7 s
   * - ``host_ingress``
     - a free tag group is not clocked by a release
     - FAIL on ``free_tags``, 4.8 s
   * - ``completion``
     - a queue word is not clocked by a pop
     - FAIL on ``queue_words``, 0.9 s
   * - ``config``
     - the first response word is not clocked by a push into the empty queue
     - FAIL on ``responses``, 1.8 s
   * - ``ack_ingress``
     - the skid gate is closed in a cycle with reset high
     - FAIL on ``skid_data``, 1.1 s
   * - ``renamed_register``
     - C0's ``skid_data`` renamed to ``skid_word``
     - ERROR, both names reported unmatched, 0.4 s
   * - ``remap``
     - ``rpe_remap`` changed by an equal expression
     - check of changed units fails: no proof
   * - ``yelm_rpe``
     - the acknowledgment ingress's ``scan_en`` connected to ``test_mode``
     - check of changed units fails: the top differs beyond ``scan_en``

In the host ingress's trace all 208 tags are taken and tag 207 is released
(``release_valid`` 1, ``release_tag`` 207, no descriptor). B1's ``free_tags``
becomes ``0x8000...0`` after the edge, and C0's stays 0.

The sign-off's fault ``c0_enable_drops_load`` (``tests/faults/c0_enable_drops_load.patch``)
changes one line of ``c0/host_ingress.patch``, so that ``make c0-rtl`` builds
C0 with the host ingress's free tag groups deaf to a release. On a copy of the
repository, ``make c0-proofs`` then failed in 153 s with
``c0-proof rpe_host_ingress: FAIL, smtbmc z3, depth 2, 4.8 s (counterexample
on register free_tags, ...)`` and ``c0-proofs: FAIL``, and passed the other
five units. ``make c0-proof-host_ingress`` fails on it alone in 11 s, and
the sign-off configuration of C0 names that command for the fault. In C0's
sign-off on commit 6c52d25 the faults check caught it (run record of release
1.5).

What the proofs do not cover
----------------------------

- Shift mode. With ``scan_en`` high every gate is open and the layout's scan
  flops take their scan input, which the sign-off's scan check covers.
- The timing of the gate enables, which the sign-off's setup and hold checks
  cover.
- Units whose files are byte for byte B1's, which need no proof.
- The fault patches name lines of ``c0/host_ingress.patch`` and of the C0
  RTL, so a change to a C0 patch can stop them from applying. The targets
  then fail and say which patch does not apply.
