Release 1.0
===========

Release 1.0 is commit d9e6825. The release bars of the sign-off command were
run on both configurations in the working checkout of that commit, on the
layouts that sign-off run 7 built from commit 234f3fd, whose A0 and B0 inputs
the later commits leave unchanged (they change documents, records, the
hand-off manifest and the testbench):

::

   signoff run signoff/yelm_rpe.toml --release -j 6 --out build/signoff/release_a0
   signoff run signoff/yelm_rpe_b0.toml --release -j 6 --out build/signoff/release_b0

The verdicts, as they came out:

::

   SIGNOFF PASS yelm_rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL yelm_rpe_b0 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

A release run allows no open item, so B0's frozen check, which stands in
``signoff/pending`` as a fault of the command (the M1 item counts each new V1
via as a change of M1), fails it. Every other check of B0 passed, among them
the goals of no cell added, removed, resized or moved, and the record check
against ``runs/signoff.csv``.

Both runs used the testbench of d9e6825, which adds cases for the two mutants
that run 7 left alive in the B0 draw. The mutant check then caught 30 of 30
and 20 of 20 in both configurations. Setup (+42.3 and +42.4 ps at SS), hold
(+2.9 ps at FF), coverage (100% of lines, 99.7% of branches) and the placed
count (49,697) equal run 7's.
