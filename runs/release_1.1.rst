Release 1.1
===========

Release 1.1 is commit 1496856. It fixes three findings of release 1.0
(commit d9e6825): B0 random runs that failed on most seeds beyond the listed
ones, phase runs that failed at exactly 1.000 ns, and B0's frozen check,
which stood open. The A0 RTL, constraints and flow are unchanged since the
freeze at 234f3fd, and the B0 RTL patches are unchanged since release 1.0.

Finding 1: B0 random runs after EPOCH writes
--------------------------------------------

With the bench of release 1.0, ``+test=random +stepping=b0`` failed on 18 of
the seeds 6 to 30 at 1.111 ns, while the A0 random run passed on all of them.
Seed 10, traced with ``+trace_from=0 +trace_to=1310``:

::

   trace 1199: descriptor cookie 010900000049 volume 2 code 0 lba 0000007d05 length 740
   trace 1207: cfg_in 010300000000005a                       (EPOCH written with 0x5A)
   trace 1234: descriptor cookie 1af900000054 volume 2 code 0 lba 0000007fc1 length 39
   trace 1246: completion cookie 1af900000054 flags e7 miss 1 timeout 0
   trace 1247: cfg_out 841d00004000000f                      (miss request, tag 29, volume 2 chunk 15)
   trace 1280: header id 216 lap 0 node 50 gen 6 tag 22 ext 0 rep 0 count 2 seq 0 vol 2 chunk 0000000f
   BENCH FAIL cycle 1280 (random): header matches no write: msg_id 216 node 50 tag 22 extent 0 ...
   trace 1303: completion cookie 010900000049 flags 9f miss 0 timeout 0

Both writes look up volume 2, chunk 15. Cookie ...49 was in the block when
``EPOCH`` was written and hit on the old value, which the interface manual
allows (Stepping B0: the extents of descriptors already in the block use
either value); cookie ...54 missed on the new value. The RTL's outputs agree
with that: one miss request with tag 29, two headers with tag 22, a
completion with ``miss`` set for ...54 and clear for ...49.

The check that was wrong is the bench's matching of miss requests to writes.
A miss request names its write only by its tag, which the bench had not yet
learned for either write, and the bench gave the request to the oldest write
that could take it, ...49. Its header then matched no write, its completion
had ``miss`` clear after a miss, the younger write never saw its miss
request, and ``HIT_COUNT`` read one more than the bench expected from then
on. Other seeds failed on the bench's tag check, which also read tags from
miss requests; such a request may leave after its write's completion, when
the tag is already given to a younger write.

The bench now holds a miss request that fits two writes until a header, a
completion or another request leaves one write that fits, gives it at once
to the oldest write if that write must miss, and settles it after 40 idle
cycles; the tag check runs on tags learned from headers (``tb/README.rst``).
The corrected bench passes every seed that failed, on the released B0 RTL,
so the B0 RTL, its patch, the reference model, the respin scripts' logic and
the B0 layout are unchanged. ``design_b0.json`` lists ``+test=random +seed=10
+stepping=b0`` in place of seed 5, since the sign-off allows twelve runs.

Finding 2: the phase run at 1.000 ns
------------------------------------

At exactly 1.000 ns every ``+test=phase`` run failed at cycles 2098 to 2107
with ``rst_n asserted: ready or valid output not low``. The run aims its
resets at a ``ref_clk`` tick plus whole ``clk`` periods; at 1.000 ns that time
is a ``clk`` edge, so the bench's sampling at that edge saw ``rst_n`` low in
the time step in which it fell and checked the ready outputs one edge early.
The bench was at fault, not the RTL. ``rst_n`` and ``ref_rst_n`` now change
at least 4% of a ``clk`` period away from every rising edge of ``clk`` and
``ref_clk``.

Finding 3: B0's frozen check
----------------------------

The open item of release 1.0 said that no metal-only change reaching an M1
pin could pass the frozen check. The check's ``except`` setting lists names
with a reason, and on this layout it matches net names as the failure prints
them (the change text and ``*VIA12*`` match nothing), so the exception is a
list of nets. ``scripts/frozen_except.py`` generates it from the nets that
the two respin scripts now record, comparing every net's M1 items by shape
(``runs/b0_respin.rst``). Run 8:

::

   frozen-except: nets recorded by the respin scripts: 61
   frozen-except: nets with an M1 change by shape: 58 (epoch pins 36, epoch router 1, sticky pins 21)
   frozen-except: changed M1 items (by shape, per net): 212, of them V1 vias 212
   frozen-except: special-net M1 shapes: 5808 in A0, 5808 in B0, identical
   frozen-except: fill M1 shapes: 0 in A0, 0 in B0, identical
   frozen-except: the except list in signoff/yelm_rpe_b0.toml is current (58 nets)
   PASS  frozen       6 of 6 items passed, 135 s
           note: layer/M1: frozen.except allows 58 changes
   PASS layer comparison: all 20 layers below V1 identical, 12 of 19 layers from V1 up differ

A listed net would pass an M1 wire change in the command's check, so the
layer comparison stays in ``make signoff`` as the evidence for M1 on those
nets. ``check-frozen-except-bad`` (an M1 wire added to ``epoch_hit``) and
``compare-layers-bad`` (an M1 shape added) fail as they must.

Regression
----------

``make regress`` (``scripts/regress.py``, 8 runs at a time) in run 8:

::

   a0 RTL  1.000 ns  listed                                   12 passed, 0 failed
   a0 RTL  1.000 ns  phase                                    50 passed, 0 failed
   a0 RTL  1.000 ns  random                                   50 passed, 0 failed
   a0 RTL  1.111 ns  listed                                   12 passed, 0 failed
   a0 RTL  1.111 ns  phase                                    50 passed, 0 failed
   a0 RTL  1.111 ns  random                                   50 passed, 0 failed
   b0 RTL  1.000 ns  listed                                   12 passed, 0 failed
   b0 RTL  1.000 ns  phase                                    50 passed, 0 failed
   b0 RTL  1.000 ns  random                                   50 passed, 0 failed
   b0 RTL  1.111 ns  listed                                   12 passed, 0 failed
   b0 RTL  1.111 ns  phase                                    50 passed, 0 failed
   b0 RTL  1.111 ns  random                                   50 passed, 0 failed
   regression: 448 passed, 0 failed of 448 runs
   regress-bad: the regression failed on the B0 bench against the A0 RTL, as it must

On the B0 RTL the bench runs as ``+stepping=b0``. The A0 bench fills entries
with epochs other than ``EPOCH`` and fails on the B0 RTL by design
(``make sim-b0-mismatch``), so the runs of ``design.json`` are made on the A0
RTL only. Before the fix was committed, seeds 1 to 100 of both runs passed on
both RTLs at both periods as well.

Sign-off run 8
--------------

``make signoff`` on a clean checkout of commit 1496856 (51 minutes) built
A0 and B0, ran the command on both configurations, the project's checks of
both, and the regression:

::

   SIGNOFF PASS yelm_rpe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS yelm_rpe_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff-scripts: all passed
   signoff-scripts-b0: all passed

The lock check had nothing to compare in the clean checkout, which has no
locked copy beside it; it passes in the release runs below. The layouts are
byte-identical to run 7's (the A0 and B0 DEFs compare equal), and so are the
figures: setup +42.3 ps (A0) and +42.4 ps (B0) at SS, hold +2.9 ps at FF,
shift setup +769.3 ps, IR drop 1.07% VDD and 1.14% VSS, power 57.2 mW, 49,697
placed cells, no cell added, removed, resized or moved in B0. The mutant
check caught 30 of 30 and 20 of 20 on both configurations, and coverage was
100% of lines and 99.7% of branches.

Release runs
------------

The release bars were run on both configurations in the working checkout at
commit 1496856, on the layouts of run 8:

::

   signoff run signoff/yelm_rpe.toml --release -j 6 --out build/signoff/release_a0
   signoff run signoff/yelm_rpe_b0.toml --release -j 6 --out build/signoff/release_b0

The verdicts, as they came out:

::

   SIGNOFF PASS yelm_rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS yelm_rpe_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both passed the lock check against the locked limits (0 of 2 locked files
missing or changed), the record check against ``runs/signoff.csv`` (every
figure equal to run 8's), B0's frozen check with its exception (``frozen.except
allows 58 changes``, no listed name unmatched), and the mutant check with 30
of 30 and 20 of 20.

Not judged by any check: the kit has no antenna rules and no device-level LVS
deck, and macro timing, power and IR drop rest on typical-only views. Hold at
FF is met with +2.9 ps on both steppings. The limits of the 1.0 GHz grade are
in ``signoff/yelm_rpe_1g.limits.toml``; no configuration uses them, and no
layout is timed at 1.000 ns.
