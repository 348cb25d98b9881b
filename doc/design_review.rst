Yelm-RPE design review
======================

The plan of Yelm-RPE was reviewed before any design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Each row gives a case that failed, its severity, the change that the
specification or the interface manual now carries (or the reason for none),
and the run that covers it. DR-1 to DR-13 come from the first review. DR-14 to
DR-19 come from a second review of the plan, and their fixes are carried by
the Yelm-RPE interface manual and the Yelm-RPE specification. A later change
to the architecture is reviewed the same way and added here. DR-20 to DR-22
come from runs of the bench beyond its listed seeds and at 1.000 ns, and from
the B0 sign-off's open item, after release 1.0. DR-23 to DR-27 come from a
review of the plan for the 1.0 GHz grade ``yelm_rpe_1g`` (Yelm-RPE
specification, 1.0 GHz grade), and DR-28 and DR-29 from its release as a
drop-in for A0. DR-30 comes from the late-acknowledgment run written for
DR-24, DR-31 to DR-33 from a review of the plan of stepping B1 (Yelm-RPE
specification, Stepping B1), and DR-34 and DR-35 from the bench's late runs
while B1 was made. PS-1 to PS-4 come from a review of the plan of the power
stepping C0 (Yelm-RPE specification, Stepping C0), DR-36 from writing
its RTL, and DR-37 from a run of the bench under completion backpressure.

Bench runs are named by their plusarg (``+test=NAME``). Layout runs are the
first placement, the first full pass to GDS and sign-off, the floorplan
check, the spare check, the B0 run (the respin on the frozen A0 layout and
its sign-off) and the B1 runs (the respins on the B0 and grade layouts and
their sign-off).

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - A write's last extent misses after earlier extents hit. Issue-done came
       from the miss path while pending was still 0, so the write completed
       and freed its tag before its headers left, and their
       sub-acknowledgments were counted for the tag's next write.
     - high
     - The tracker increment is made at RMP in extent order. It adds the
       replica count (0 on a miss) and sets issue-done on the last extent in
       the same update (specification, Join tracker).
     - ``+test=review``: hit, hit, miss in one write, completion only after
       the last sub-acknowledgment
   * - DR-2
     - Headers to nodes A, B, A, B back to back. The third reads A's
       sequence number in the cycle the first one's write lands, gets the old
       regfile word, and repeats a number, because only one write in flight
       was forwarded.
     - high
     - HDR forwards from both older headers in flight, the younger first
       (specification, Forward path).
     - ``+test=review``: node orders A, B, A, B and A, B, C, B, C, A, every
       node's numbers consecutive
   * - DR-3
     - A descriptor of 16 missing chunks with ``cfg_out_ready`` low
       overflows the miss queue, since only the extent queue was reserved.
       With ``rep_credit`` withheld, headers already past MSG find no FIFO
       entry.
     - high
     - The splitter reserves a slot in both queues for every lookup in
       flight. MSG starts a header only with a FIFO entry free for every
       header between MSG and OUT.
     - ``+test=backpressure``: long miss burst with ``cfg_out_ready`` low,
       credits withheld until the FIFO is full, nothing lost or repeated
   * - DR-4
     - Out-of-order sub-acknowledgments keep one replica table bank busy for
       several cycles. A one-entry holding register is still full at the
       next write to that bank, and the builder stalls (999.3 headers per
       1,000 cycles with 0 to 64 cycles of jitter).
     - medium
     - Two-entry holding queue per bank, searched by the match.
     - ``+test=workload``: jittered, out-of-order sub-acknowledgments,
       ``replica_per_kcycle`` of 1,000
   * - DR-5
     - A residue test built on the nine-byte example of the forum thread
       "Andere Crc32 Frage" fails a correct checker. The example is the tail
       of a longer frame, and from the preset it ends at 0x0E0CB31A.
     - medium
     - The constant 0xC704DD7B stays. Tests use whole 16-byte
       sub-acknowledgments with their computed FCS, copies with one bit
       flipped, and the short case of the interface manual (Byte order and
       CRC).
     - ``+test=acks``: corrupted sub-acknowledgments dropped and counted in
       ``RESIDUE_COUNT``
   * - DR-6
     - A delayed duplicate for message 37, node 5, arrives after entry 37 has
       been reused for node 5 with a sequence number equal in its low 9
       bits. It is counted for the new write, and the real
       sub-acknowledgment is dropped.
     - high
     - Entries store the allocator's 9-bit lap in place of sequence bits.
       Headers carry it, sub-acknowledgments echo it, and a match needs live,
       node and lap.
     - ``+test=acks``: duplicate delivered after its entry is reused
   * - DR-7
     - A completion read and a descriptor's context write meet at the
       single-port host context macros. The conflict is known two cycles
       after a registered ``host_desc_ready`` would have had to fall.
     - high
     - The context write waits in a one-entry holding register, and
       ``host_desc_ready`` is low only while it is full (specification, Host
       context).
     - ``+test=review``: descriptor accepted in the cycle a completion reads
       the context. ``+test=workload``: rate holds.
   * - DR-8
     - The B0 sticky bit's spare flop, tied to the nearest clock net, sits
       behind the acknowledgment stage's clock gate. Once traffic stops, the
       clearing write and the reset get no clock edge.
     - high for B0
     - Spare flops take their clock only from ungated ``clk`` leaves.
     - spare check, which fails on a spare flop on a gated net: all 94
       spare flops on ungated ``clk`` in the routed layout of the first full
       pass. ``+test=config`` under ``+stepping=b0``: set, traffic stops,
       clear by write. B0 run: the sticky bit's spare flop is on an ungated
       leaf.
   * - DR-9
     - At S of 202 um the forward path did not fit the upper half of the west
       arm. The band beside the notch is 81 um tall against 84 um data
       macros, the map row alone is 121 um wide, and the region would run at
       91% utilization.
     - high
     - Regions planned from area. The forward path runs along the south band
       with the ``rep_`` pins on the notch's north-facing edge, the return
       path along the north-west block with the ``ack_`` pins on its
       east-facing edge.
     - first placement: utilization by region, congestion and layout
       picture. Floorplan check: pin sides.
   * - DR-10
     - One lost sub-acknowledgment. The ring head came back to its entry
       1,024 messages later and waited up to 255 us for the timeout, so
       header throughput fell to zero.
     - high
     - The head passes over live entries. A timeout pointer sweeps the
       entries and sends timeout events through the match.
     - ``+test=timeouts``: one sub-acknowledgment dropped in sustained
       traffic, throughput holds, the write completes with ``timeout`` set
   * - DR-11
     - The locked limit of 100,000 cells allows a design far above the
       50,000 placed cells of the requirements.
     - not adopted
     - The requirements call their cell counts estimates, and synthesis
       settings alone move the count by half, so the limit is a ceiling at
       twice the estimate. The 50,000 target is held by the placed-cell count
       and by JOIN_ENTRIES.
     - first placement: placed cell count
   * - DR-12
     - Clusters of 13 spares on a 20 um grid over the free core give about
       740 spares, 1.5% of the placed cells, under the 2% floor.
     - medium
     - About 100 clusters on a grid over the L, aimed at 2.5% of the final
       count. Sites on macros move to the nearest free rows.
     - spare check on the routed layout of the first full pass: 1,316
       spares in 94 clusters, 2.36% of 55,645 instances, every point of the
       free rows within 14.6 um of a cluster
   * - DR-13
     - EPOCH's only A0 load is the configuration read multiplexer at the
       south edge, 120 to 180 um from the RMP hit register. In B0 its flops
       would drive that wire unbuffered (334 ps slew at SS against 320 ps),
       and repeaters would take the change past 30 gates. The sticky bit's
       flop and the STATUS logic were as far apart.
     - medium
     - EPOCH flops are kept beside the RMP hit register by a placement group,
       with a buffered read path in A0. The sticky bit's spare flop stands
       beside the STATUS logic, where the residue pulse already arrives.
     - first placement: EPOCH placement. B0 run: 16 and 11 spares, and the
       sign-off's slew check of the B0 configuration.
   * - DR-14
     - ``rst_n`` alone while message 0, lap 0, to node 5 is outstanding. The
       ring restarts at ID 0, lap 0, the host repeats the write, and the old
       sub-acknowledgment matches the new message, so the write can complete
       before the replica has stored it.
     - high
     - ``CONTROL.GENERATION`` is carried in every header and echoed. A
       sub-acknowledgment of another generation is dropped, and software sets
       a new generation after each ``rst_n`` (interface manual,
       Sub-acknowledgment and Resets).
     - ``+test=resets``: sub-acknowledgment from before the reset delivered
       after it, dropped and counted
   * - DR-15
     - A one-replica write on a reused tag misses and completes at once while
       its context write is still held behind completion reads. Its context
       read returns the previous owner's context, so the host gets a second
       completion for an old write and none for the new one.
     - high
     - The held write takes the macros in the next cycle, ahead of completion
       reads, and a completion read of the held tag returns the held context
       (interface manual, Requests that meet).
     - ``+test=review``: back-to-back completion reads with a missing
       one-replica write on a reused tag
   * - DR-16
     - A timeout event for entry 5 waits while sub-acknowledgments fill A-MAT.
       The message is acknowledged, the entry is reused, and the event then
       passes the live and lap check against its own old copy. It expires the
       new message and decrements a tag that may belong to another write.
     - high
     - A waiting timeout event is cancelled when its entry's live bit is
       cleared (interface manual, Requests that meet).
     - ``+test=timeouts``: acknowledgment of an expired message while A-MAT
       is busy, then reuse of the entry
   * - DR-17
     - In B0 an epoch miss leaves its way valid, and the refill lands in
       another way, so one tag is valid in two ways and the one-hot select
       ORs two entries. In A0, two misses of one chunk before its fill do the
       same.
     - high
     - A fill reads the set's four tags and writes the way that already holds
       the tag, else the named way (interface manual, Map entries and fills).
     - ``+test=fills``: two fills of one key naming different ways, then a
       lookup. ``+test=review`` under ``+stepping=b0``: epoch miss and
       refill.
   * - DR-18
     - The A0 router joins the CMP hit flop to the RMP hit register, or a
       spare input to its tie, on M1. B0 can't open those nets, since only V1
       and above may change. A0 passes every check, and the fault shows only
       at the respin.
     - high for B0
     - Signal routing starts at M2. Nets that B0 cuts and every spare pin are
       reached through their own V1 and carry no M1 wire (specification,
       Stepping B0).
     - spare check, before A0 is frozen. B0 run: the layer comparison finds
       every layer below V1 identical.
   * - DR-19
     - With an 8-bit coarse time and ``TIMEOUT`` at 255, a message is expired
       only while its age is 255. A visit at age 254 and the next at age 0
       miss it, and its write is held for 511 us or more.
     - medium
     - ``TIMEOUT`` stores at most 240, a message expires once its age exceeds
       ``TIMEOUT``, and a pointer pass takes 2.0 us, so an expired age is
       seen before it wraps (interface manual, Replica timeouts).
     - ``+test=timeouts``: a write of 255 reads back 240, a lost message at
       240 expires within its window
   * - DR-20
     - B0 random runs fail after ``EPOCH`` writes (18 of seeds 6 to 30 at
       1.111 ns). Two open writes of one key meet an ``EPOCH`` write: the older
       hits on the old value and the younger misses on the new one, as the
       manual allows. The bench gave the miss request to the older write, so
       the older write's header matched nothing, its completion had ``miss``
       clear after a miss, and ``HIT_COUNT`` read one more than the bench
       expected. Its tag check also read tags from miss requests, which may
       leave after their write's completion when the tag is reused.
     - high for B0: its function was not verified
     - The fault was in the bench: in the trace of seed 10 the B0 RTL follows
       the manual (Stepping B0), and the corrected bench passes every seed
       that failed, on the released B0 RTL. Miss requests wait until a header, a completion
       or another request leaves one write that fits, and the tag check runs
       on tags learned from headers (testbench README).
     - ``make regress``: random and phase, seeds 1 to 50 under
       ``+stepping=b0`` at 1.111 and 1.000 ns. ``+test=random +seed=10
       +stepping=b0``, which failed with the bench of release 1.0, in place of
       seed 5 in ``design_b0.json``.
   * - DR-21
     - At exactly 1.000 ns every phase run fails: the bench aims ``rst_n`` at a
       ``ref_clk`` tick plus whole ``clk`` periods, which lands on a ``clk``
       edge, so one edge samples the reset in the time step in which it falls
       and the ready outputs are checked one edge early.
     - medium: the bench, not the RTL
     - ``rst_n`` and ``ref_rst_n`` change at least 4% of a ``clk`` period
       away from every rising edge of ``clk`` and ``ref_clk``.
     - ``make regress``: phase, seeds 1 to 50, A0 and B0 RTL at 1.000 ns; every
       listed run at 1.000 ns.
   * - DR-22
     - B0's frozen check fails on M1 because it counts each V1 via as an M1
       item, and the open item claimed that no exception could let a
       metal-only change that reaches an M1 pin pass.
     - medium: B0 was not signed off by the command
     - ``frozen.except`` lists the 58 nets of the two changes whose V1 vias
       differ, generated from the respin scripts' net records by
       ``scripts/frozen_except.py``, which fails on any M1 wire, special-net
       or fill change and on an unrecorded net. The exception names whole
       nets, so the layer comparison stays as the evidence for M1 on them.
     - B0 sign-off (frozen check), ``check-frozen-except`` and
       ``check-frozen-except-bad``, ``compare-layers`` and
       ``compare-layers-bad``, all in ``make signoff``.
   * - DR-23
     - The plan for the grade moved the replica table read and the message ID
       decode a stage ahead of the match. A duplicate accepted two cycles after
       the first copy would read the live bit before the first copy's clear
       lands and be counted again, so a write completes with one replica
       unacknowledged; a timeout event in the same cycle as a match would
       decrement twice.
     - high
     - The live lookup and the table read stay one cycle ahead of the match,
       as in A0, and timeout events keep their live check at the match. The
       grade needed no new return stage: its first full pass met setup on the
       return path at SS (``runs/grade_first_pass.rst``), so its pipeline is
       that of A0 and B0 and the pipeline model's depth is unchanged.
     - ``+test=acks`` (listed on all three RTLs) sends 1,100 messages with a
       copy exactly 1 cycle after the first and 1,100 with a copy exactly 2
       cycles after it, measured at the port, from every bank and across the
       wrap from entry 1,023 to 0. It fails below 100 at either gap, and
       checks ``DROP_COUNT``, ``STATUS.DROP``, one count per message and no
       completion while a later replica is open. ``+test=timeouts`` aims an
       acknowledgment at -4 to +4 cycles from its own timeout event, measures
       the offset from the ports, fails unless each offset is reached twice,
       and reads the three counters after each message. The planted faults
       ``copy_counted_again`` and ``event_decrements_twice`` fail the bench
       check of the A0 and grade configurations (sign-off faults check).
       Both runs pass at 1.111 and 1.000 ns on the A0, B0 and grade RTL
       (``make regress``). The Murphi pipeline model (``make model``). Not
       covered: the timeout meeting is judged from the ports, so an offset
       rests on the bench's prediction of the event where the
       acknowledgment wins; the prediction is checked on every message that
       times out.
   * - DR-24
     - The interface lets a sub-acknowledgment arrive up to 580 us late, 512
       laps of 1,024 cycles at 1.111 ns. At 1.000 ns the lap wraps in 524 us,
       so a legal acknowledgment 530 us late can match a reused entry of the
       same node.
     - high
     - The grade's interface manual and integration notes (1.0 GHz grade)
       give 520 us as the latest delivery of a sub-acknowledgment and the
       shortest reuse time of a GENERATION value.
     - ``+test=late_acks`` in ``make regress`` on the A0, B0 and grade RTL
       at both periods keeps ``rep_valid`` high in every cycle and sends 48
       copies at the bound (520.0 us at 1.000 ns, 580.0 us at 1.111 ns), 48
       when their entry is live in a later lap just inside the bound (519.2
       and 579.1 us), all dropped, and 48 when their entry is taken again in
       the same lap (524.3 and 582.5 us), all counted against the new
       message as predicted. The planted fault ``lap_unmatched`` fails it
       (``make late-acks`` and ``make late-acks-1g``, sign-off faults
       check). Not covered: the bound holds in these runs only because every
       acknowledgment returns, see DR-30.
   * - DR-25
     - The plan's forward cut already exists in A0 (compare hit and entry are
       registered after way select), and the plan missed the configuration
       block's 32-bit event counters, the worst path of A0's first full pass.
     - medium
     - The released A0 layout was timed at 1.000 ns before any change: 520
       endpoints in 27 groups fail, each with its cause. The compare stage
       and the counters (+48.4 ps) do not fail, so no forward cut was made.
       The grade's own synthesis, placement and repair at 1.000 ns met every
       group, and no RTL change was called for.
     - ``make first-timing-1g`` and ``make timing-groups-1g`` in
       ``make signoff`` (``runs/first_timing_1g.rst``,
       ``runs/grade_first_pass.rst``).
   * - DR-26
     - The bench's runs at 1.000 ns had not been tried before the bench was
       locked, and a watchdog in cycles against waits in microseconds could end
       the timeouts run early.
     - medium
     - The bench was locked after release 1.1, whose fixes made its runs pass
       at 1.000 ns on the A0 and B0 RTL (DR-20, DR-21).
     - Every run's watchdog is now at least twice the most cycles it needs
       over ``make regress`` (``+test=timeouts`` 1,000,000 against about
       360,000 at 1.000 ns, ``+test=random`` 300,000, ``+test=late_acks``
       1,400,000). ``scripts/watchdog_needs.py``, run by ``make regress``,
       fails a run that needs more than half its watchdog, and
       ``make regress-bad`` shows it failing on a run of 600,000 cycles
       against 1,000,000.
   * - DR-27
     - A parameter in ``rtl/`` or an edit near the B0 patches' hunks changes
       A0's netlist names or stops the B0 patches applying, so B0 is no longer
       a metal-only change of the released A0 masks.
     - high
     - The grade's RTL is a copy of the B0 RTL with its own patches in
       ``rtl_1g/``, of which there are none. A change to ``rtl/`` or ``eco/``
       reaches every stepping, so all six layouts are rebuilt and their
       digests written again by ``make layout-digest``. The flow settings
       that only the grade sets leave A0 and B0 as they were.
     - ``make check-rebuild`` compares the netlists and final DEF of all six
       layouts with the digests in ``signoff/layouts.sha256``, and
       ``make check-rebuild-bad`` fails on the final DEF of A0, the grade, B1
       and C0 with its die moved by one unit; both are in ``make signoff``.
   * - DR-28
     - A chip that placed A0 takes the grade in its place. A pin, blockage or
       size that drifts in the grade's abstract, or a pin whose direction
       differs in its timing models, breaks the chip's routing or timing with
       no error in the block's own sign-off.
     - high
     - The grade keeps A0's side, notch, pin placement and top routing layer,
       and its abstract is written by the same script. The hand-off compares
       the grade's abstract with A0's in full and the pins of the twelve
       timing models, and lists the largest arc differences for the chip.
     - ``make dropin-check`` in ``make handoff`` and ``make signoff``: equal
       in sign-off runs 10 and 11 (756 pins, 14 blockage shapes, 6 of 6
       models).
       ``make dropin-check-bad`` fails on a pin moved by one M4 track, a
       dropped pin and a turned model pin.
   * - DR-29
     - A metal-only change of the grade must find spare cells near its logic,
       on the right clock and off the paths that scan needs. The B0 respin
       found A0's spares by query in each script, and a spare flop's clock
       leaf and chain were known only from the database.
     - medium
     - Every hand-off folder holds the layout's spare-cell map: each cluster
       with its position and cells, each cell free or used, and each spare
       flop's clock leaf and place in its chain.
     - ``make spare-map`` in ``make handoff``: B0's used cells equal the
       respin scripts' lists (27), and A0 and the grade use none.
       ``make spare-map-bad`` fails on a flop cut off its chain and on a
       missing cluster cell.

   * - DR-30
     - The interface manual bounds a late sub-acknowledgment at 580 us (520
       us for the grade) because the lap wraps after 512 passes of at least
       1,024 cycles, and the specification (Ring and lap) takes the head to
       move at most one entry a cycle. The allocator passes a live head and
       takes the entry after it in the same cycle, so each live entry passed
       shortens a lap by one cycle. Messages that wait for their timeout are
       passed on every lap, and a copy inside the bound can then meet its
       entry in its own lap and be counted against a new message.
     - high
     - A0, B0 and the grade keep A0's allocator, and their bound holds only
       while no message stays live for a lap (integration notes, Late
       sub-acknowledgments while messages wait for their timeout). B1 and
       grade B1 are metal-only respins of the B0 and grade layouts whose head
       offers only itself and moves at most one entry a cycle, so every lap
       takes at least 1,024 cycles (specification, Ring and lap and Stepping
       B1).
     - Closed on B1 and grade B1 by the B1 late runs,
       ``+test=late_acks +stepping=b1`` with ``+lose=10000``, with
       ``+lose=1500 +timeout=240`` and with ``+hold=3`` in ``make regress``
       (the first also as ``make late-acks-b1`` and
       ``make late-acks-1g-b1``), which pass on the B1 RTL with the rotating
       search of the join tracker at 1.111 and 1.000 ns. They drop the
       copies at the bound and just inside it, count the copy at the lap wrap
       as predicted, and measure the shortest lap and the header cycles
       lost. Open on A0, B0 and the grade:
       the listed miss ``+test=late_acks +lose=10000`` in ``make regress`` on
       their RTL at both periods is unchanged, with copies counted 516.1 us
       after their header at 1.000 ns and 574.2 us after it at 1.111 ns.
   * - DR-31
     - The late run sent a held copy only when its entry was taken in the
       copy's own lap. On a correct B1 an entry held by a lost message is
       passed and not taken, so the run would fail B1. At 1 in 10,000 lost
       about one such clash is expected in each group of 48 copies.
     - high
     - With ``+stepping=b1`` the bench predicts such a copy from its model:
       the entry stays live and the copy is dropped. Its predictions for A0,
       B0 and the grade are unchanged.
     - The B1 late runs of DR-30 pass at both periods, and the listed miss
       on A0, B0 and the grade fails as before.
   * - DR-32
     - Losing 1 in 1,000 with ``TIMEOUT`` at 240 holds about 180 to 195 of
       the 208 write tags, because each lost message keeps its write's tag
       until it times out. Descriptor intake then stalls, and the run
       measures the tracker rather than the allocator.
     - medium
     - The loss rate is the highest that keeps write tags free, derived from
       ``TIMEOUT``, the tags and the writes in flight (run record of the B1
       bench). 200 or more entries are held live by losing every message of
       a few writes of 99 messages each (``+hold=N``), which hold only N
       tags.
     - The B1 late runs of DR-30 at the derived loss rate and with 200 or
       more entries live across three laps, at both periods.
   * - DR-33
     - Adding the respins to the landing checks would route A0 and the grade
       there and run two more proofs of a final netlist, about 26 minutes or
       more on top of the 1,056 s that the landing checks take.
     - medium
     - The respins, their proofs and the frozen checks stay in
       ``make signoff``. The landing checks run the B1 bench's listed runs at
       both periods (``make sim-b1``, ``make sim-b1-1g``) and ``make regress``,
       which holds every B1 late run.
     - ``b1-layout``, ``1g-b1-layout``, ``b1-equiv``, ``1g-b1-equiv`` and the
       sign-off of both respins with their frozen checks in ``make signoff``.
       The B1 listed runs and the regression in the landing checks.
   * - DR-34
     - The late run under loss waited 30,000 cycles at its end for the last
       lost messages, which time out 200 us after their header, so it could
       not pass on any RTL. On A0, B0 and the grade it failed earlier, on the
       copy counted inside the bound, so the listed miss hid it.
     - medium
     - Once its copies are done, a run with lost messages writes ``TIMEOUT``
       1, so that the messages still live expire within a few microseconds
       (run record of the B1 bench).
     - The B1 late runs of DR-30 end quiet at both periods, and the listed
       miss on A0, B0 and the grade still fails first on the counted copy.
   * - DR-35
     - The check that a copy of the last lap before the bound found its
       entry taken in that lap could never fail: the copy was sent at the
       bound in the same cycle as the check, which looked for a later cycle.
     - medium
     - The check fails at the bound on every stepping.
     - ``make sim-b1-mismatch``: the B0 bench with 297 entries held fails on
       the B1 RTL with "entry not taken in the last lap".
   * - PS-1
     - The power levers of stepping C0 named stages that A0 already gates on
       their valids, and the workload keeps a header and a
       sub-acknowledgment in nearly every cycle, so those gates are open
       almost always and gating them again saves nothing. What A0 clocks in
       every cycle without need lies elsewhere.
     - high
     - B1's power is broken down from the sign-off's own activity, every
       flop bank listed as gated or ungated with its load duty, and the
       levers are taken from the ungated banks whose bits change a few at a
       time (run record Power plan of stepping C0).
     - The breakdown of B1 and of C0 (``scripts/power_breakdown.py``) and
       each lever's measured gain beside its expected gain (run records
       Layout of stepping C0 and release 1.5).
   * - PS-2
     - The hold cells at macro inputs are set by the macros' 50 ps hold,
       not by the tree's skew, and new gate groups add leaf crossings that
       take hold cells of their own, so a hold lever could add cells back.
     - high
     - The macro-input hold cells stay, as no clock plan clocks the macros
       early. Every new gate group is charged with the hold cells on paths
       that end at it (``scripts/hold_crossings.py``), measured on the
       first layout pass and on the final one.
     - Hold cells by cause on C0's final netlist against A0's 3,295 (run
       record Layout of stepping C0).
   * - PS-3
     - Only the bench compares C0 with B1. A gate enable that loads too
       rarely passes every run that does not read the stale value, and
       lowers the power figure.
     - high
     - Each changed unit of C0 is proven equal to the same unit of B1,
       cycle by cycle at its outputs with its registers matched, by
       k-induction on smtbmc with z3, and ``make signoff`` runs the proofs.
     - ``make c0-proofs`` and its planted cases ``make c0-proofs-bad``; the
       sign-off's fault ``c0_enable_drops_load``.
   * - PS-4
     - The flow levers sit in files that A0 and the grade read. A change
       there moves A0's tree, so the released layouts could no longer be
       built again.
     - high
     - C0's layout changes are in its own settings file and in a stage that
       only C0's make targets call. The two shared files that changed read
       a setting only where C0 sets it.
     - The rebuild check against ``signoff/layouts.sha256``, whose digests
       of the five other layouts stayed the same when C0's clock stage was
       added.
   * - DR-36
     - The specification gave each bank a two-entry holding queue that
       stops the builder at more than two writes waiting. The RTL has three
       slots and stops the fourth claim.
     - low
     - The specification now states three entries, as the RTL and every
       released layout have.
     - The bench's runs on every stepping; the queue's gate in C0 is proven
       against B1's queue.
   * - DR-37
     - Done writes that wait for the completion unit were passed lowest tag
       first, and IN gives each new write the lowest free tag. With
       ``host_cpl_ready`` high in short bursts and one-replica writes
       acknowledged at once, tag 207 did not complete within 5,000 cycles of
       its last sub-acknowledgment while 1,784 other completions were taken.
     - high
     - The tracker passes waiting entries in tag order, starting after the
       one passed last, so a done write waits behind at most JOIN_ENTRIES - 1
       other waiting writes in the tracker (Yelm-RPE specification, Join
       tracker; Yelm-RPE interface manual, Completion). Every stepping
       carries the change.
     - ``+test=backpressure`` (its completion test under load) on every
       RTL at both periods: tag 207 completes 1,506 to 1,747 cycles after its
       sub-acknowledgment, behind 141 to 153 others (``make regress``).

The review also recomputed and found sound: the forward and return latencies
of 9 and 5 cycles against 12 and 6, the lead of each tracker increment over
the first decrement it counts, the order of a fill against lookups, the macro
area of 11,144 um2 and S of about 202 um, the pins per edge, the port margins
of 470, 630 and 580 ps, the CMP stage, the tracker loop (about 730 ps with
ASAP7 cells), the header CRC and the sequence increment at SS, about 4,300
hold buffers at macro inputs, and the SLVT plan. Static IR drop could not be
judged until the plan gave its sources, the crossings of the chip's M8 straps
(a VDD and a VSS strap every 20 um) with the block's M7 straps.
