Yelm-RPE specification
======================

Yelm-RPE is the replica placement engine of the block-storage DPU. One
instance serves both 200 Gb/s ports of the DPU. For each host write it splits
the written range into extents at the volume's chunk boundaries, looks each
extent up in a placement-map cache, sends a replica header to each node that
owns a copy, counts the sub-acknowledgments that come back and returns one
completion to the host.

The block is one flat level, ``yelm_rpe``, built in ASAP7 at 900 MHz with
about 50,000 placed cells and 19 SRAM macros. Stepping A0 is closed with spare
cells in place. Stepping B0 is a metal-only respin of the routed A0 database
that adds the two changes under Stepping B0. Stepping B1 and grade B1 are
metal-only respins of the routed B0 and 1.0 GHz grade databases that correct
the allocator (Stepping B1). Packet formats, register fields and reset
values, and the outcome of requests that meet at the ports are given in the
Yelm-RPE interface manual, which this specification cites by section.

Function
--------

A write descriptor arrives on the 128-bit host port and names a volume, a
block range and the volume's chunk size. The splitter cuts the range at each
chunk boundary and issues one extent per cycle. Each extent's key, the volume
and chunk number, is looked up in a 4-way map cache of 1,024 entries. A hit
returns up to three replicas, each a node ID and a chunk base, from which the
remap adders form the block address on that node. A miss sends a miss request
on the configuration output, and software answers it with a fill.

The message builder sends one 256-bit replica header per cycle, one for each
replica of each hit extent. Each header takes the next sequence number of its
node, a message ID and lap from the replica table ring, the current
generation, and an Ethernet CRC-32. Headers leave through a 64-entry egress
FIFO against credits from the transport engine.

Sub-acknowledgments arrive on the 128-bit acknowledgment port. Each is checked
by CRC residue, matched against its replica table entry and counted down in
the join tracker entry of its write. When every extent of a write has been
looked up and every message has been acknowledged or has timed out, the
completion reads the write's host context and returns a 64-bit completion.

Configuration packets on a 64-bit port carry register writes, register reads
and map fills. Read responses and miss requests leave on the configuration
output.

The block sustains one replica header and one sub-acknowledgment per cycle,
so a stream of three-replica extents runs at one extent every three cycles.

Ports
-----

Every port is registered at the pin, and no combinational path runs from an
input to an output. Signal functions and packet layouts are in the interface
manual (Ports, Write descriptor, Completion, Replica header,
Sub-acknowledgment, Configuration packets). Budgets are input and output
delays against the mean clock arrival at the port registers, with a minimum
delay of 0. Inputs are driven by ``BUFx2_ASAP7_75t_R``, clocks by
``BUFx4_ASAP7_75t_R``, and each output drives 8 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 36 12 18 16

   * - interface
     - signals
     - width
     - edge
     - budget (func)
   * - host descriptor
     - ``host_desc_valid`` in, ``host_desc_ready`` out, ``host_desc_data`` in
     - 1, 1, 128
     - west, lower part
     - 610 ps
   * - completion
     - ``host_cpl_valid`` out, ``host_cpl_ready`` in, ``host_cpl_data`` out
     - 1, 1, 64
     - west, upper part
     - 610 ps
   * - replica headers
     - ``rep_valid`` out, ``rep_data`` out, ``rep_credit`` in
     - 1, 256, 1
     - notch, north-facing edge
     - 445 ps
   * - sub-acknowledgments
     - ``ack_valid`` in, ``ack_ready`` out, ``ack_data`` in
     - 1, 1, 128
     - notch, east-facing edge
     - 445 ps
   * - configuration in
     - ``cfg_in_valid`` in, ``cfg_in_ready`` out, ``cfg_in_data`` in
     - 1, 1, 64
     - south
     - 500 ps
   * - configuration out
     - ``cfg_out_valid`` out, ``cfg_out_ready`` in, ``cfg_out_data`` out
     - 1, 1, 64
     - south
     - 500 ps
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in`` in, ``scan_out`` out
     - 1, 1, 16, 16
     - south
     - 30% of the period
   * - clocks and resets
     - ``clk``, ``ref_clk``, ``rst_n``, ``ref_rst_n``
     - 1 each
     - south, middle
     - asynchronous resets bounded at 1.0 ns

The scan ports are declared in the RTL, and ``scan_out`` is tied low until the
chains are stitched in the layout.

Registers
---------

Registers are reached by configuration packets. Fields, access rules and reset
values are in the interface manual (Registers). The table gives where each
register is held and what uses it.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - address
     - register
     - access
     - held in, used by
   * - 0x00
     - ``ID``
     - RO
     - constant in ``rpe_config``
   * - 0x01
     - ``CONTROL``
     - RW
     - ``rpe_config``. ENABLE gates ``host_desc_ready`` in the host ingress.
       GENERATION goes to the message builder, which stamps it in each
       header, and to the replica table, which compares it with each
       sub-acknowledgment.
   * - 0x02
     - ``TIMEOUT``
     - RW
     - ``rpe_config``, limited to 240 on write, read by the timeout pointer
   * - 0x03
     - ``EPOCH``
     - RW
     - flops placed beside the RMP hit register, read back through a buffered
       path to ``rpe_config``. Unused in A0, compared with the entry's epoch
       in B0.
   * - 0x04
     - ``STATUS``
     - W1C
     - ``rpe_config``, set by event pulses. Bit 2 reads 0 in A0 and holds the
       sticky residue error in B0.
   * - 0x05
     - ``TIME``
     - RO
     - coarse time from ``rpe_timer``
   * - 0x08
     - ``HIT_COUNT``
     - RO
     - ``event_hit`` from the remap stage
   * - 0x09
     - ``MISS_COUNT``
     - RO
     - ``event_miss`` from the remap stage
   * - 0x0A
     - ``HEADER_COUNT``
     - RO
     - ``event_header`` from the egress output, as a header leaves
   * - 0x0B
     - ``ACK_COUNT``
     - RO
     - ``event_ack`` from the replica table match
   * - 0x0C
     - ``DROP_COUNT``
     - RO
     - ``event_drop`` from the replica table match
   * - 0x0D
     - ``RESIDUE_COUNT``
     - RO
     - ``event_residue`` from the acknowledgment ingress
   * - 0x0E
     - ``TIMEOUT_COUNT``
     - RO
     - ``event_timeout`` from the replica table match
   * - 0x0F
     - ``COMPLETION_COUNT``
     - RO
     - ``event_completion`` from the completion port, as the host takes it

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - module
     - function
     - region
   * - ``rpe_host_ingress``
     - descriptor port, write tag allocation from a free vector, host context
       write
     - south band, west end
   * - ``rpe_extent_splitter``
     - one extent per cycle, set index and tag, lookup reservation
     - south band, west end
   * - ``rpe_map_cache``
     - eight map macros, tag compare, way select, fills, tag sweep
     - south band, map row
   * - ``rpe_remap``
     - remap adders, hit qualification register, extent queue, tracker
       increment, miss push
     - east end of the map row
   * - ``rpe_message_builder``
     - replica selection, sequence numbers with forwarding, header fields,
       table writes, header CRC-32
     - south band, east part
   * - ``rpe_egress_fifo``
     - 64-entry FIFO, bypass, credit counter, output stage
     - under the notch's north-facing edge
   * - ``rpe_ack_ingress``
     - acknowledgment port, skid buffer, CRC residue check
     - north-west block, east edge
   * - ``rpe_replica_table``
     - ring allocator, live bits, four banks and their holding queues, match,
       timeout pointer and events
     - north-west block
   * - ``rpe_join_tracker``
     - JOIN_ENTRIES entries of pending counts, done selection
     - inside corner
   * - ``rpe_completion``
     - host context macros and holding register, completion queue and port
     - north-west block, west end
   * - ``rpe_config``
     - packet decode, registers, counters, fill assembly, miss queue, read
       responses, reset sweep
     - south edge
   * - ``rpe_timer``
     - ``ref_clk`` divider, tick crossing, coarse time
     - south edge, by the clock pins
   * - ``rpe_sram_1rw``, ``rpe_regfile_2p``, ``rpe_clock_gate``,
       ``rpe_sync``, ``rpe_reset_sync``
     - one macro, clock gate or synchronizer each
     - with their users

Forward path
------------

Edges are counted from the edge at which the descriptor is accepted.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - stage
     - edge
     - work
   * - IN
     - 0
     - descriptor registered, write tag taken from the free vector, tracker
       entry allocated, host context write issued
   * - SP
     - 1
     - first extent formed, set index registered at the address pins of all
       eight map macros
   * - RD
     - 2
     - map macros read
   * - CMP
     - 3
     - four tag compares, hit vector, one-hot way select, selected entry and
       hit registered
   * - RMP
     - 4
     - three remap adders, hit qualification register, extent queue push or
       miss push, tracker increment
   * - MSG
     - 5
     - one replica chosen, table head claimed, sequence regfile read address
       registered
   * - SEQ
     - 6
     - sequence regfile read
   * - HDR
     - 7
     - sequence forwarding and increment, header fields, replica table write,
       live bit set
   * - CRC
     - 8
     - CRC-32 over header bytes 0 to 27, full header registered
   * - OUT
     - 9
     - output register, fed straight from CRC when the FIFO is empty and a
       credit is held, else from the FIFO

On a hit with a credit held, ``rep_valid`` is high after edge 9, against the
limit of 12 cycles. The three spare cycles are kept for register stages that
placement may still need.

A macro read can't be stalled, so a lookup is started only when its result
has a place to go. The splitter starts a lookup only while the extent queue
(8 entries, in ``rpe_remap``) and the miss queue (8 entries, in
``rpe_config``) each have a free slot for each lookup between SP and RMP and
for the new one. Misses and entries with a count of 0 do not enter the extent
queue. A miss takes no builder cycle.

The builder takes one extent from the queue and spends one cycle on each of
its replicas. Headers leave at one a cycle, and a three-replica extent takes
three cycles. MSG starts a header only when the replica table head is free and
its bank queue has room (``table_alloc_ready``), and when the egress FIFO has
a free entry for every header between MSG and OUT. A header has claimed its
sequence number, table entry and live bit by HDR and can't be dropped after
that.

Sequence numbers are 64 bits per node and held in the 128 x 64 regfile. The
address is registered at MSG, the word is read in SEQ, and HDR adds one and
writes the result back at the next edge from a register beside the regfile. A
read of the address being written returns the old word, and two older headers
to the same node can still be in flight at the read: the one in HDR and the
one being written. HDR therefore compares its node with both and takes the
younger match's value, falling back to the regfile word.

The header CRC is computed over bytes 0 to 27 in one stage, with the FCS
placed as in the interface manual (Byte order and CRC). The egress FIFO holds
64 headers in four 64 x 64 regfiles, one per 64-bit slice. Credits are counted
in a 9-bit counter, and a header leaves only while a credit is held.

Map fills
~~~~~~~~~

``rpe_config`` assembles the four fill packets and presents one fill to the
map cache. The map cache asserts ``lookup_hold`` so that no lookup is started,
lets the lookups already in flight finish their reads, reads the four tags of
the key's set, and writes the tag word and data word of one way. The written
way is the valid way whose tag equals the key's tag, or the way that the
packet names when there is none. A fill with valid 0 writes a tag word with
the valid bit clear to the same choice of way. The write is cycle F of the
interface manual (Map entries and fills). Because no two valid ways of a set
can hold the same tag, the way select is a plain one-hot OR.

After ``rst_n`` the same write port clears the valid bit of every set, one set
per cycle in all four tag macros, during the 256-cycle sweep.

Return path
-----------

Edges are counted from the edge at which the sub-acknowledgment is accepted.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - stage
     - edge
     - work
   * - A-IN
     - 0
     - sub-acknowledgment registered, its ``msg_id`` addressing one replica
       table bank
   * - A-RD
     - 1
     - bank read, CRC residue over all 16 bytes
   * - A-MAT
     - 2
     - residue result, generation, live bit, node and lap checked, matched
       write tag registered, live bit cleared
   * - JN
     - 3
     - tracker decrement, done selection, host context address registered
   * - CTX
     - 4
     - host context read
   * - CPL
     - 5
     - completion registered at the port

The completion is valid after edge 5 from the last counted sub-acknowledgment,
against the limit of 6 cycles.

``ack_ready`` is a registered output, so the ingress keeps a one-entry skid
buffer and never loses a sub-acknowledgment that was accepted while A-IN was
held (``ack_in_stall``). A-IN is held only to give a replica table bank or an
A-MAT slot to the timeout pointer, as described under Messages,
acknowledgments and timeouts.

The residue check runs the CRC register over the whole sub-acknowledgment,
FCS included, and compares it with the constant in the interface manual (Byte
order and CRC), which the forum thread "Andere Crc32 Frage" (FPGA, VHDL & Co.)
also gives. The thread's nine-byte example is the tail of a longer frame and
does not end at the residue when run alone from the preset. The tests build
whole 16-byte sub-acknowledgments from the reference model, together with
copies that have one bit flipped.

The completion unit reads the write's 128-bit host context at CTX, forms the
completion from the descriptor's ``cookie`` and ``flags`` and the tracker's
status bits, and releases the write tag to the host ingress in the next cycle.
The completion queue holds completions while ``host_cpl_ready`` is low, and
the tracker keeps further done entries until the queue has room.

Host context
~~~~~~~~~~~~

The host context sits in two single-port 256 x 64 macros, shared by the
descriptor's write at IN and the completion's read at CTX. When both want the
macros in one cycle, the read goes first and the write waits in a one-entry
holding register, where it stays while completion reads keep the macros, and
``host_desc_ready`` is low while the register is full. The held write goes to
the macros in the first cycle without a completion read, or ahead of the read
when a second descriptor's write arrives, so the register never needs a
second entry. A completion read whose tag equals the held write's tag returns
the held context. A write costs two
accesses, one write and one read, and writes of one single-replica extent each
are limited to one every two cycles. Writes of three-replica extents at one
header a cycle need two accesses every three cycles.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - function
     - macro
     - count
     - organization and word
   * - map tags
     - ``fakeram7_256x34``
     - 4
     - one macro per way, addressed by set. Word: valid bit and the 33-bit
       tag ``key[40:8]``.
   * - map data
     - ``fakeram_256x128``
     - 4
     - one macro per way. Word: the map data entry (interface manual, Map
       entries and fills).
   * - sequence numbers
     - ``fakeregfile_128x64``
     - 1
     - addressed by node. Word: the node's next 64-bit sequence number.
   * - egress FIFO
     - ``fakeregfile_64x64``
     - 4
     - 64 headers. Macro k holds header bits ``64k+63`` to ``64k``.
   * - replica table
     - ``fakeram7_256x32``
     - 4
     - bank ``msg_id mod 4``, address ``msg_id / 4``. Word:
       ``{write_tag[7:0], node[6:0], lap[8:0], issue_time[7:0]}``.
   * - host context
     - ``fakeram_256x64``
     - 2
     - addressed by write tag. Word: one half of the 128-bit descriptor.

Each macro has a model of the project's own, written from its LEF and Liberty,
because the platform's regfile models have the wrong ports. In both kinds of
macro, read data is valid after the edge that follows the read, and a read of
the word being written returns the old word. The regfile write masks are tied
high. The macro Liberty views are typical only (0.7 V, 25 C), and sign-off
derates them by 10%. Figures that rest on them are estimates.

State that needs one access per cycle or more is held in flops: the 1,024 live
bits, the join tracker entries, the bank holding queues, the extent and miss
queues, and the registers.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - clock
     - period
     - loads
   * - ``clk``
     - 1.111 ns (900 MHz)
     - all datapath logic and all 19 macros
   * - ``ref_clk``
     - 10 ns (100 MHz)
     - the timer's divider and tick toggle only, asynchronous to ``clk``

The timer counts 100 ``ref_clk`` cycles and toggles a flop, once every 1 us.
In the ``clk`` domain the toggle passes a two-flop synchronizer, an edge
register compares successive samples, and each change advances the 8-bit
coarse time. The tick is data and not a clock, and no generated clock exists.
The path from the toggle flop to the first synchronizer flop is the only
crossing. It is bounded by a maximum delay of 1.0 ns that ignores clock
latency, without a hold check. The asynchronous ``rst_n`` and ``ref_rst_n``
inputs get the same bound.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 14 14 28

   * - mode
     - ``clk``
     - ``ref_clk``
     - ``scan_en``
     - ``test_mode``
     - checked
   * - func
     - 1.111 ns
     - 10 ns
     - 0
     - 0
     - setup at SS, hold at FF
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - 1
     - setup at SS, hold at FF

Both modes use an uncertainty of 33 ps for setup and 8 ps for hold, and 5%
early and late derates on cells and nets. From the clock tree on, the layout
flow times both modes at both corners as four scenes, repairs setup at SS and
repairs hold and removal at FF in both modes, so no fixed delay stands in
front of the reset synchronizers.

``scan_en`` selects the scan input of every scan flop and opens every clock
gate, because it drives the ``test_enable`` input of every ``rpe_clock_gate``
(the ``SE`` pin of the cell). ``test_mode`` bypasses both reset
synchronizers, so that reset follows the ``rst_n`` and ``ref_rst_n`` pins
directly and the tester controls it. In functional operation both inputs
are 0, and the func constraints hold them there by case analysis.

Resets
------

Each clock domain has its own reset. ``rst_n`` and ``ref_rst_n`` are asserted
asynchronously and released through a two-stage synchronizer
(``rpe_reset_sync``, on ``DFFASRHQNx1_ASAP7_75t_R``) in their own domain.
ASAP7 scan flops have no asynchronous reset, so every other flop has a
synchronous reset or none. A flop behind a clock gate either gets no reset,
because it is always written before it is read (the tracker entry words), or
sits behind a gate that opens while its domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - reset
     - minimum
     - effect when asserted alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - clears every register, counter, queue and live bit, the free tag
       vector, the tracker's done flags, the credit count and the coarse
       time, then sweeps tags and sequence numbers for 256 cycles. The
       ``ref_clk`` domain keeps running.
   * - ``ref_rst_n``
     - 4 ``ref_clk`` cycles (40 ns)
     - clears the divider and the tick toggle. Nothing in the ``clk`` domain
       is cleared.

The reset net reaches the flops in mid-cycle, so the first edge after
assertion may not take it, and a gated flop sees the reset only once its clock
gate has latched the open enable. Four cycles leave at least two clearing
edges after the gates have opened. Port outputs change at the first ``clk``
edge after ``rst_n`` falls, since no output flop has an asynchronous reset.

After ``rst_n`` is released the reset sweep, driven by ``init_busy`` and
``init_index`` from ``rpe_config``, writes a zero tag word to set i of all
four tag macros in cycle i and a zero to sequence number i in cycles 0 to 127.
Every ready output stays low until the sweep ends, and ``host_desc_ready``
then also waits for ``CONTROL.ENABLE``. Credits and transfers that arrive
while ``rst_n`` is asserted or during the sweep are ignored. The tick
synchronizer and its edge register are not reset by ``rst_n`` and keep
sampling, while the coarse time is held at 0. Ticks that fall during the reset
are lost, the release adds none, and the divider keeps its phase, so the
first tick comes within 1 us of the release.

``ref_rst_n`` alone stops the coarse time for its length. If the toggle was
high, its clearing is seen as one tick at the start of the reset. The first
tick after release comes 1 us later. Live messages age more slowly by the
length of the reset, and no port changes its behaviour.

When both resets are asserted together, each does what it does alone. A tick
in any stage of the crossing is either counted once or lost, and a tick
caused by clearing the toggle while ``rst_n`` is asserted is lost.

After each ``rst_n``, software writes ``CONTROL`` with ENABLE set and a
GENERATION different from the one in use before the reset. The transport
engine shares ``rst_n``.

Messages, acknowledgments and timeouts
--------------------------------------

Ring and lap
~~~~~~~~~~~~

A message ID names one of the 1,024 replica table entries. The allocator's
head moves through the entries in ID order and passes over an entry whose
live bit is set, so a lost sub-acknowledgment holds one entry and never the
ring. The lap is a 9-bit count of the head's passes, incremented when it wraps
from 1,023 to 0, and an entry records the lap at which it was taken. Live bits
are looked up a cycle ahead from registered indexes. A clear in that cycle is
missed, which only passes over an entry that has just become free.

In steppings B1 and grade B1 the head offers only itself
(``table_alloc_id`` is ``head_id`` and ``table_alloc_lap`` is ``head_lap``).
A live head is passed in a cycle of its own, with ``table_alloc_ready`` low.
The head steps one entry when a header takes it or when it is live, and
otherwise stays. It therefore moves at most one entry a cycle in every case,
and a lap takes 1,024 cycles plus the cycles in which the head is free and no
header takes it. A stale sub-acknowledgment can meet its entry in the same lap
again only after 512 passes, at least 512 x 1,024 x 1.111 ns = 582 us,
whatever is live. That is the bound on late delivery in the interface manual
(Sub-acknowledgment).

Each live entry that the head passes costs one header cycle when the builder
has a header waiting, and none otherwise. The builder stalls only then, when
every entry is live, or when the bank queue is full (Live bits and holding
queues). With N entries live through a lap, at most 1,024 - N headers leave
in 1,024 cycles, so the rate falls to 1,000 x (1,024 - N) / 1,024 headers per
1,000 cycles (902 for N = 100). With nothing live, headers and
sub-acknowledgments stay at 1,000 per 1,000 cycles.

In steppings A0 and B0 and the 1.0 GHz grade the allocator offers the entry
after a live head in the same cycle, and with no take it steps two entries
past two live ones (Yelm-RPE design review, DR-30). A single live entry then
costs no header cycle, but each live entry passed can shorten its lap by one
cycle. A lap takes at least 1,024 - N cycles, and 512 laps at least
512 x (1,024 - N) cycles, so the bound of the interface manual holds on these
layouts only while no message stays live for a lap. The integration notes
(Late sub-acknowledgments while messages wait for their timeout) give the
bound that a chip can rely on there.

Live bits and holding queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A live bit per entry, in flops, is set at HDR when the entry's word is
written, and cleared at A-MAT by the first counted sub-acknowledgment or
timeout event. A bank serves one access a cycle, in this order: a forced
read of the timeout pointer, the A-IN read, a write, and a read of the
pointer in an idle cycle. A write from HDR that finds the bank taken waits in
that bank's three-entry holding queue, and queued writes go to the bank in
order. The match looks in the holding queue by ID and takes the newest copy,
so a sub-acknowledgment that arrives in the cycle after its header left is
matched against the queued word. ``table_queue_full`` stops the builder from
claiming an entry whose bank could then have more than three writes waiting,
counting the claims not yet written. Note that a stream of
sub-acknowledgments to one bank holds that bank's writes, and the builder
then waits at the next entry of that bank until the stream has a gap.

Match and generation
~~~~~~~~~~~~~~~~~~~~

At A-MAT a sub-acknowledgment is counted only when its residue check passed,
its ``generation`` equals ``CONTROL.GENERATION``, its entry is live, and its
``node`` and ``lap`` equal the entry's word or queued word. The outcome of
each failure is in the interface manual (Sub-acknowledgment). A counted
sub-acknowledgment clears the live bit and sends a decrement to the tracker.

The generation is 8 bits of ``CONTROL``. The builder writes the current value
into each header at HDR, and the transport engine echoes it. The echoed value
is compared with the current one as the sub-acknowledgment leaves A-IN, and
A-MAT uses the result. It is not stored in the table. A change of GENERATION
therefore drops the sub-acknowledgments of every message still live, and
those messages time out.

Timeout pointer
~~~~~~~~~~~~~~~

The timeout pointer visits the entries in windows of four, one entry in each
bank, and spends 7 cycles on a window: one to look up the four live bits and
six for at most four bank reads. A pass over the ring therefore takes
256 x 7 = 1,792 cycles (2.0 us). Entries that are not live need no read. A
read takes a bank in a cycle when neither a sub-acknowledgment nor a write
needs it. Once the reads left in a window reach the cycles left, the pointer
forces the next read ahead of any write and holds A-IN (``ack_in_stall``) if
the sub-acknowledgment there needs the same bank. An entry whose write is
still in its holding queue was built a few cycles ago and is not judged, and
an entry that a sub-acknowledgment matches in the same cycle is dropped from
the window.

The age is the coarse time less the word's ``issue_time``, modulo 256. The
message is expired when ``TIMEOUT`` is not 0 and the age is greater than
``TIMEOUT``. An expired entry becomes a timeout event holding its ID and write
tag, in one of two event slots. The pointer reads no further while the slots
could overflow, so a window stretches only while events wait.

An event enters A-MAT in a cycle in which no sub-acknowledgment there could
match (one that failed its residue or generation check can't). While an event
waits behind one that could, A-IN is held, and the A-MAT pipe empties within
two cycles. A waiting event is cancelled when a sub-acknowledgment clears its
entry's live bit first, so it never reaches a later message of the same
entry. A counted event clears the live bit and sends a decrement with timeout
status, sets ``STATUS.TIMEOUT`` and counts in ``TIMEOUT_COUNT``.

A message therefore expires between ``TIMEOUT`` and ``TIMEOUT`` + 1 us (the
tick) + 2.0 us (the pass) + a few cycles after its header was built, which is
the window in the interface manual (Replica timeouts). ``TIMEOUT`` is at most
240, so the pointer first sees an expired message at an age of at most
240 + 3 = 243, well under the 256 at which the age would wrap. A window
stretched by waiting events adds only a few cycles to the pass.

Join tracker
------------

The tracker has JOIN_ENTRIES entries, indexed by write tag. JOIN_ENTRIES is
208, chosen within 160 to 256 from routed trials (Size). Each entry holds:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - field
     - bits
     - meaning
   * - active
     - 1
     - allocated at IN, cleared when the completion takes the done entry
   * - pending
     - 7 or more
     - messages not yet acknowledged or timed out. A write has at most 33
       extents of 3 replicas, 99 messages.
   * - issue-done
     - 1
     - the write's last extent has passed RMP
   * - miss
     - 1
     - an extent of the write missed
   * - timeout
     - 1
     - a message of the write timed out

Each entry sits behind its own clock gate, which opens only for an
allocation or an update of the entry. The entry word needs no reset, because
an allocation rewrites all of it, and the done flags that are read without an
allocation are reset. In one cycle the tracker takes one allocation
from IN, one increment from RMP and one decrement from JN. The increment adds
the extent's replica count (0 on a miss or a count-0 entry), sets issue-done on
the write's last extent and sets miss on a miss, all in the same update. The
decrement subtracts one and sets timeout for a timeout event. An increment and
a decrement of the same entry merge into one update. The read of pending, the
sum, the zero test and the write-back form a one-cycle loop.

An entry is done when issue-done is set and pending is 0 after the update. A
write whose extents all missed is therefore done at its last increment, and
one whose last extent missed waits for its earlier hits. Two entries can
become done in one cycle. Each entry therefore has a done flag, and one done
entry per cycle is passed to the completion unit over ``done_valid`` and
``done_ready``. A done entry that can't pass at once waits. The backlog
register takes the waiting entries one at a time in tag order, starting after
the tag that it holds and wrapping, and it holds tag 0 once no entry waits.
IN gives each new write the lowest free tag, so a search from tag 0 alone
would pass a waiting high tag for as long as new writes complete. With the
rotating search a waiting entry is passed after at most JOIN_ENTRIES - 1
other waiting entries, and at most one entry more passes it without waiting,
in the cycle after it began to wait with the backlog register empty. The
search reads only the waiting flags and the backlog register's tag, outside
the update loop. Every increment reaches the tracker at edge 4 and the earliest
decrement for its headers at edge 13, so pending never goes below 0. A tag is
released only after the completion has read the write's context, which follows
the last sub-acknowledgment or timeout of its messages, so no live entry
outlives its tag.

The index registers of the increment and the decrement sit at the middle of
the array, and the array is kept compact, because the loop fans each index out
to every entry and reads a 256-to-1 multiplexer back.

Stepping B0
-----------

B0 carries two changes that are held out of A0. Each uses at most 30 gates,
all taken from A0's spare cells. No cell is added, removed, resized or moved,
the front-end layers and M1 stay identical, and V1 and above may change. Each
change is a script run on the routed A0 database, proven equivalent to the
changed RTL and signed off again. The RTL of each change is a patch in
``eco/``, and its behaviour at the ports is in the interface manual (Stepping
B0).

.. list-table::
   :header-rows: 1
   :widths: 18 44 28 10

   * - change
     - hook in A0
     - logic added in B0
     - gates
   * - epoch hit rule
     - The selected entry's epoch enters the RMP register ``remap_q`` and is
       placed in every header. The RMP hit register ``hit_q`` takes the CMP
       hit with no logic between them, and the miss request, tracker
       increment, message build, counters and completion status read only
       that register. The EPOCH flops stand beside it.
     - 8 XNOR2 comparing the entry's epoch in the CMP register with the
       EPOCH flops' inverted outputs, a NOR2, NAND2 and NOR2 tree of 4,
       2 and 1 gates, and an AO22 that ANDs the result with the CMP hit
       ahead of ``hit_q``
     - 16
   * - sticky residue bit
     - STATUS has write-one-to-clear bits. Its read select
       (``status_select``), write strobe (``status_write``) and read data
       (``read_data``) are kept nets of ``rpe_config``. Bit 2 reads 0. The
       residue mismatch pulse is registered in ``event_pulses[5]`` for
       ``RESIDUE_COUNT``.
     - a spare flop, whose next state is the pulse, or its own value
       without a clearing write, and 0 in reset (two inverters, two NAND2
       and an AOI22); an AO22 beside the response registers that ORs it,
       with the read select, into read data bit 2; and two inverter pairs
       that repeat the pulse and the read select over their distance
     - 1 flop and 10

The residue pulse register ``event_pulses[5]`` stands about 130 um from the
STATUS logic, and a spare gate on its net alone cut the setup slack of the
counter behind it to 7.8 ps, so the pulse is repeated by a pair of spare
inverters. The read select is repeated the same way, because loading
``status_select`` directly cut its slack to 8 to 21 ps.

The RMP hit register has no reset, since the stage's valid bit qualifies it,
so nothing stands between it and the CMP hit in A0. The compare starts at the
CMP registers (``compare_hit`` and the epoch bits of ``compare_entry``) and at
the EPOCH flops and ends at ``hit_q``, so it adds five gate levels to a
register-to-register path that holds no other logic.

The A0 layout keeps three rules so that B0 can be made. Spare flops take
their clock only from ungated ``clk`` leaves, so the sticky bit is clocked in
every cycle. The EPOCH flops are placed beside the RMP hit register. Signal
routing starts at M2, so the nets that B0 cuts (the CMP hit into the RMP hit
register, read data bit 2 into the response registers, and each tie on a
spare input) carry no M1 wire, and each spare pin is reached through its own
V1 with its own M2 stub.

Stepping B1
-----------

Stepping B1 is stepping B0 with the allocator of Ring and lap, whose head
moves at most one entry a cycle. It is a metal-only respin of the routed B0
database. Grade B1 carries the same change on the grade's routed database
(1.0 GHz grade). A0, B0 and the grade keep the allocator of A0, which passes
a live head and takes the entry after it in the same cycle (Yelm-RPE design
review, DR-30). Each respin keeps the rules of Stepping B0: at most 30 gates,
all taken from the layout's spare cells, no cell added, removed, resized or
moved, the front-end layers and M1 identical, and V1 and above free to
change.

The allocator of A0 already holds every signal that the new rule reads, so
the change is one of wiring alone. On each layout 24 input pins move, and no
spare cell is taken. Each moved pin leaves the inverter and buffer tree of
``head_live`` or ``second_live`` for a net already present at its cell or for
an output of ``head_id``. The grade's cells differ from B0's, because it has
its own synthesis, but its pins play the same roles:

.. list-table::
   :header-rows: 1
   :widths: 24 46 10 10 10

   * - role
     - change
     - pins on B0
     - pins on the grade
     - gates
   * - ready and step
     - ``table_alloc_ready`` falls for a live head alone, and the step no
       longer skips the entry after a live head
     - 3
     - 3
     - 0
   * - message ID
     - each of the ten message ID multiplexers takes its bit from
       ``head_id``
     - 20
     - 20
     - 0
   * - lap
     - the carry into ``table_alloc_lap`` at the wrap is removed, since no
       second entry is offered
     - 1
     - 1
     - 0
   * - total
     -
     - 24
     - 24
     - 0 of 30

The RTL of the change is the patch ``eco/allocator_step.patch`` to
``rpe_replica_table.sv``, applied after the two patches of Stepping B0. The
grade's RTL is the B0 RTL, so the B1 RTL serves both respins. The patch keeps
the index registers two and three entries ahead of the head, because a
metal-only change cannot remove their cells. Latency stays within 12 and 6
cycles.

The pins to move are listed by instance and pin in ``eco/allocator_b0.tcl``
and ``eco/allocator_1g.tcl``. ``eco/allocator_rewire.tcl`` checks that each
pin sits on the tree that its row names before any pin moves, then moves them
and routes the changed nets on M2 to M7. Each final netlist is proven equal to
the B1 RTL in two proofs that meet at the synthesized B1 netlist, as for B0,
and again by the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - B1
     - grade B1
   * - start database
     - B0 final layout
     - grade final layout
   * - build folder
     - ``build/b1/`` (also the B1 RTL and its synthesis)
     - ``build/1g_b1/``
   * - configuration
     - ``signoff/yelm_rpe_b1.toml``, including the locked
       ``signoff/yelm_rpe.limits.toml``
     - ``signoff/yelm_rpe_1g_b1.toml``, including the locked
       ``signoff/yelm_rpe_1g.limits.toml``
   * - make targets
     - ``b1-rtl``, ``b1-synth``, ``b1-room``, ``b1-layout``, ``b1-equiv``
     - ``1g-b1-layout``, ``1g-b1-equiv``
   * - bench
     - ``+stepping=b1`` at 1.111 ns
     - ``+stepping=b1`` at 1.000 ns

``make b1-room`` reports the slack through the allocator cells to be rewired
on both start databases before either respin is made. ``make signoff``
builds, proves and signs off both respins with their frozen checks. The
landing checks run the B1 bench's listed runs at both periods and the
regression, which holds every B1 late run, and leave the respins, their proofs
and the sign-off runs to ``make signoff`` (Yelm-RPE design review, DR-33).

1.0 GHz grade
-------------

The grade ``yelm_rpe_1g`` is a new layout of the block for hosts that clock
the DPU core at 1.0 GHz, and its top module stays ``yelm_rpe``. It is not a
respin. It is built from RTL through GDS in its own outline, with spare cells
for its later metal-only changes, of which grade B1 is the first (Stepping
B1). It uses ``design_1g.json``,
``constraints/yelm_rpe_1g.sdc``, ``flow/settings_1g.tcl`` and
``signoff/yelm_rpe_1g.toml``, which includes the locked
``signoff/yelm_rpe_1g.limits.toml``, and is built in ``build/1g/``.

Ports, protocols, registers, the 19 macros, JOIN_ENTRIES of 208, modes,
clocks, resets and port prefixes are those of A0. The function is that of
Stepping B0, built as ordinary logic, because a new mask set carries the
latest stepping. ``make rtl-1g`` copies the B0 RTL (``rtl/`` and the patches
of ``eco/``) to ``build/1g/rtl/``, where the grade's patches (``rtl_1g/``)
would follow. Its first timing and first full pass called for none (run
records of the grade's first timing and first full pass), so the pipeline is
that of A0 and B0.

.. list-table::
   :header-rows: 1

   * - clock
     - period
   * - ``clk``
     - 1.000 ns in func, 10 ns in shift
   * - ``ref_clk``
     - 10 ns, asynchronous to ``clk``

The uncertainty is 33 ps for setup and 8 ps for hold. Setup is checked at SS
(0.63 V, 100 C) with 5% OCV and hold at FF in both modes, as in A0. Port
budgets stay in picoseconds, because the neighbours are unchanged:

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - left to the block, less the setup uncertainty
   * - ``host_``
     - 610 ps
     - 390 ps, 357 ps
   * - ``rep_``, ``ack_``
     - 445 ps
     - 555 ps, 522 ps
   * - ``cfg_``
     - 500 ps
     - 500 ps, 467 ps

The lap wraps after 512 x 1,024 x 1.000 ns = 524 us (Ring and lap), so the
interface manual (1.0 GHz grade) sets 520 us for late sub-acknowledgments and
for the reuse of a GENERATION value. Grade B1 keeps the late-delivery bound
whatever is live, and the grade keeps it only while no message stays live for
a lap. A pass of the timeout pointer takes 1,792 cycles (1.8 us), at most
4,352 cycles (4.4 us). ``TIMEOUT``, the tick and the
reset sweep do not change. Figures of synthesis and of the bench at 1.000 ns
(run record of the grade's first full pass):

.. list-table::
   :header-rows: 1

   * - figure
     - grade
   * - cells and macros at synthesis
     - 17,213 um2 (6,068 um2 of standard cells), 53.4% over the L
   * - descriptor to first header on a hit
     - 9 cycles (limit 12)
   * - last sub-acknowledgment to completion
     - 5 cycles (limit 6)
   * - headers and sub-acknowledgments per 1,000 cycles
     - 1,000 each

The grade keeps A0's outline, S = 198.45 um, with its notch and pin edges
(Outline, Port edges), so it takes the same place in the chip, and its die is
the bounding square. Macros are placed as in A0 (Regions, Map cache row and
channels). Signal routing uses M2 to M7, and M1 is kept free. Static IR drop
is limited to 3% per rail, with each SRAM at 2.23 mW (3.34 mW for a
256 x 128), A0's 2 and 3 mW scaled with the clock. SLVT is at most 28% of
cells. Spares (2 to 3% of instances) and the 16 scan chains are arranged as in
A0 (Test, scan and spares).

Of the flow, only the settings differ from A0 (``flow/settings_1g.tcl``).
The macro clock buffers join the nets one level above the leaves after the
tree is built, so the grade's tree uses BUFx8 and BUFx12f alone (A0's list
also has BUFx4), with at most 30 um between its cells, and each driver of a macro
buffer's input net is a BUFx12f. A delay cell at a macro's address pins
can drive both macros of a way, so slew is repaired again after hold repair
and in the ECO stage, and the ECO stage repairs hold below 5 ps rather than
below 0. The shared flow scripts take these as settings that A0 and B0 do not
set. The run record of the grade's first full pass gives the reports behind
each. The grade's targets are ``make synth-1g``,
``make place-1g``, ``make gds-1g``, ``make early-1g``,
``make first-timing-1g``, ``make timing-groups-1g`` and ``make sim-1g``.
Every layout, the grade's included, is built from the RTL with the rotating
search of the join tracker (Join tracker). ``make signoff`` builds and signs
off all six layouts, and its rebuild check (``make check-rebuild``) fails
unless the netlists and final DEF of all six equal the digests that
``signoff/layouts.sha256`` records.

The grade's RTL is the B0 RTL with no patch of its own, and its outline has
S = 198.45 um and a die of 39,382 um2. A patch of the grade's own needs a
reason from a report, a review or a failing test.

Test, scan and spares
---------------------

Scan
~~~~

Every flop except the synchronizers is an ``SDFHx1_ASAP7_75t_R`` (or a larger
drive), swapped in before placement. The cell has only a ``QN`` output, so
the chain inverts at each flop, and the expected scan output depends on the
parity of the chain length. The chains are stitched by location after global
placement, spare flops included, along a serpentine of 10 um bands. Once the
clock tree stands, each chain keeps its flops and its two ends, and its flops
are grouped by the leaf clock net that drives them, in the order in which the
chain first reached each leaf. About nine links in ten then join two flops of
one leaf, which have almost no skew between them, so they need no hold delay.
Buffers, delay cells and inverter pairs that repair puts on a link are
followed when a chain is traced.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - chains
     - clock
     - contents
   * - 0 to 14
     - ``clk``
     - all ``clk`` scan flops, balanced to within one flop per chain
   * - 15
     - ``ref_clk``
     - the divider and the tick toggle

The two reset synchronizers and the tick synchronizer stay off the chains.
The macros are not scanned, and their contents are lost across a shift.
Shift runs at 100 MHz.

Spare cells
~~~~~~~~~~~

Spares are 2 to 3% of the placed standard-cell instances, aimed at 2.5%, with
physical-only cells (taps and fill) not counted. They stand in clusters, each
of 13 cells with tied inputs and open outputs:

.. list-table::
   :header-rows: 1
   :widths: 40 10

   * - cell
     - count
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
   * - ``NAND2xp5_ASAP7_75t_R``
     - 2
   * - ``NOR2xp33_ASAP7_75t_R``
     - 2
   * - ``INVx1_ASAP7_75t_R``
     - 2
   * - ``AOI22xp5_ASAP7_75t_R``
     - 1
   * - ``OAI22xp5_ASAP7_75t_R``
     - 1
   * - ``XNOR2xp5_ASAP7_75t_R``
     - 2
   * - ``XOR2xp5_ASAP7_75t_R``
     - 1
   * - ``AO22x1_ASAP7_75t_R``
     - 1

The library has no two-input multiplexer, so the AO22 with one of the
cluster's inverters on its select serves as one. Each cluster also has its
own tie cell, so it counts 14 instances.

Clusters are inserted after global placement, when hold buffers and the
clock tree are still to come. Their count is therefore taken as 2.9% of the
instances at that point, which is about 2.5% of the final count. They stand
on a grid of columns and rows spread evenly over the L-shaped core, with the
pitch that its area gives, and a column or a row is dropped until the grid
has no more sites than clusters. A site that falls on a macro, its halo or the
notch moves to the nearest free rows. A site pushed off a macro can leave the
rows on the macro's far side bare, so the sites are then moved, one at a time,
toward the free-row point farthest from any site, as long as that shortens the
largest gap. Where a point stays beyond 14.5 um, a site is added there, within
3% of the instances. At S = 198.45 um this gives 94 clusters on 10 columns by
11 rows, 1,316 spares, and no point of the free rows farther than 13.5 um
from a cluster in the final layout. Trials at S from 197.1 to 199.8 um stayed
within 14.2 um without an added site (run record A0 at its final size).

Each spare flop is connected before the clock tree is built to the nearest
clock net that no clock gate drives, and it joins a scan chain. The spare
check counts the spares and their spread over the L, and fails on a spare
flop on a gated net and on an M1 wire on a spare or B0 net.

Physical plan
-------------

Size
~~~~

The planning estimate was about 41,000 cells at synthesis. Placement adds
about 4,000 hold buffers at macro inputs, 2,500 cells of clock tree and repair
and 1,300 spares, for about 49,000 placed cells, with the join tracker at about
55 cells per entry. JOIN_ENTRIES was first set to 256 from the placed count.
The routed layout then held 55,645 cells, because hold repair added 5,929
buffers, most of them on scan-chain links.

Hold repair now uses the kit's delay cells, the chains are ordered by clock
leaf after the tree is built, and both modes are repaired together (Scan and
the run record of the final size). Routed trials of the whole flow then gave
these final counts, spares included and taps, fill and decap left out:

.. list-table::
   :header-rows: 1

   * - JOIN_ENTRIES
     - S (um)
     - synthesized cells
     - final cells
   * - 192
     - 198.45
     - 39,236
     - 49,613
   * - 208
     - 198.45
     - 40,250
     - 50,064
   * - 224
     - 199.80
     - 41,202
     - 50,822

JOIN_ENTRIES is 208, whose final count is nearest 50,000. Each entry costs
about 60 cells at synthesis, and hold repair varies by several hundred cells
from one size to the next, so neighbouring sizes can come out in either
order.

Outline
~~~~~~~

The block is a square of side S whose north-east corner, 0.4S by 0.4S, is left
to the transport engine's retransmit buffer. The core is the remaining L and
the die is the bounding square. The notch carries placement and routing
blockages on every layer and no power grid. Utilization is 53% over the L,
counting standard cells and macros, which sets S:

::

   L area       = S^2 - (0.4 S)^2 = 0.84 S^2
   0.53 x 0.84 S^2 = A_std + A_macro
   S            = sqrt((A_std + 11,144 um2) / 0.4452)

A_std is the standard-cell area reported by synthesis. S is the multiple of
1.35 um (five rows, 25 sites) that brings the utilization over the L, with
the core's margin of 1.08 um on each side, nearest 53%. At JOIN_ENTRIES 208
synthesis gives 17,187 um2 of cells and macros (A_std 6,043 um2), and S =
198.45 um gives 53.3%. The notch edges are 0.6 S = 119.07 um from the
south-west corner. For planning, an A_std of about 7,000 um2 gave S of about
202 um and a notch of 81 um, and the region sizes below use those figures.

The macro area comes from the LEF sizes:

.. list-table::
   :header-rows: 1
   :widths: 30 22 14 10 24

   * - macro
     - size (um)
     - area (um2)
     - count
     - total (um2)
   * - ``fakeram7_256x34``
     - 8.93 x 42
     - 375.06
     - 4
     - 1,500.24
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 1,404.48
     - 4
     - 5,617.92
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 280.90
     - 1
     - 280.90
   * - ``fakeregfile_64x64``
     - 8.36 x 28
     - 234.08
     - 4
     - 936.32
   * - ``fakeram7_256x32``
     - 8.36 x 42
     - 351.12
     - 4
     - 1,404.48
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 702.24
     - 2
     - 1,404.48
   * - total
     -
     -
     - 19
     - 11,144.34

Sign-off measures utilization over the bounding square, where the same design
reads 0.53 x 0.84 = 44.5%. The floorplan check measures utilization and spare
density over the L.

Regions
~~~~~~~

The L is split into a south band, S wide and 0.6S tall, and a north-west
block, 0.6S wide and 0.4S tall. The forward path runs west to east along the
south band and the return path east to west along the north-west block, so
neither turns the inside corner. Only the tracker increments and the replica
table writes cross it, and both can take a register stage. Areas below are at
53%, with an average of 0.17 um2 per cell (7,000 um2 over 41,000 cells).

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - region
     - area
     - needed
     - contents
   * - south band
     - 0.6 S^2, 24,500 um2
     - 21,800 um2
     - forward path: map, sequence and FIFO macros (8,335 um2) and about
       19,000 cells
   * - north-west block
     - 0.24 S^2, 9,800 um2
     - 7,900 um2
     - return path: replica table and host context macros (2,809 um2) and
       about 8,000 cells
   * - inside corner
     - shared
     - 4,500 um2
     - join tracker, about 2,700 um2 in the south band and 1,800 um2 in the
       north-west block

Coordinates are from the south-west corner at S = 202 um.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - place
     - contents
   * - south band, x 0 to 30
     - ``host_desc_`` pins, host ingress and splitter
   * - south band, x 30 to 151, y 16 to 100
     - map cache row with compare and way select in its channels
   * - south band, y 0 to 14
     - configuration block, ``cfg_`` and scan pins, the fill path, and the
       timer by the clock pins at the middle of the south edge
   * - east end of the map row
     - remap adders, RMP hit register and the EPOCH flops beside it
   * - south band, x 151 to 202
     - message builder, sequence regfile, egress FIFO macros, and the output
       stage along the notch's north-facing edge under the ``rep_`` pins
   * - around (121, 121)
     - join tracker, between the remap increments and the acknowledgment
       decrements
   * - north-west block, east part
     - ``ack_`` pins on the east-facing edge, acknowledgment ingress, the four
       replica table banks as two facing pairs, ring logic and live bits
   * - north-west block, west part
     - completion logic and the host context macros as a facing pair by the
       west edge, beside the ``host_cpl_`` pins

Port edges
~~~~~~~~~~

ASAP7 routes M4 horizontally and M5 vertically, both at a 0.048 um pitch. Pins
on the west and east-facing edges are on M4 and pins on the south and
north-facing edges on M5.

.. list-table::
   :header-rows: 1
   :widths: 26 16 12 30 16

   * - edge
     - length
     - pins
     - interfaces
     - pitch per pin
   * - west
     - S, 202 um
     - 196
     - ``host_desc_`` 130 low, ``host_cpl_`` 66 high
     - 1.0 um
   * - notch, north-facing
     - 0.4S, 81 um
     - 258
     - ``rep_``
     - 0.31 um (6 tracks)
   * - notch, east-facing
     - 0.4S, 81 um
     - 130
     - ``ack_``
     - 0.62 um
   * - south
     - S, 202 um
     - 170
     - ``cfg_`` 132, scan 34, clocks and resets 4 at the middle
     - 1.2 um

The die's north and east edges beside the notch carry no pins.

Map cache row and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

Macros are placed R0 or MY only. Their signal pins are on M4 at the west edge
in R0, so MY puts them on the east edge. The row holds the four data macros
as two facing pairs and the four tag macros as two facing stacks of two, since
two 42 um tag macros match one 84 um data macro. Backs abut between the
groups:

::

   data pair   16.72 + 12 + 16.72 = 45.44 um
   tag stacks   8.93 + 12 +  8.93 = 29.86 um
   row          45.44 + 29.86 + 45.44 = 120.74 um wide, 84 um tall

The tag stacks sit between the data pairs, which keeps each data way within
one pair width of the compare. Facing pin edges are at least 12 um apart. A
data channel holds the address and write-data registers of two macros and
about 830 hold buffers (three on each of about 138 input pins per macro),
about 130 um2 of cells in the 670 um2 of rows left after the 2 um row halos,
which keeps the channel's M5 tracks (about 250) free for the pin nets. The tag
channel also holds the tag compares, and the data channels the way select.
Channel mouths get soft placement blockages.

The backs of macros either abut or stand at least 14 um apart. A narrower slot
would leave row pieces under 10 um after the halos, too short to hold a tap
and useful logic. The replica table banks form two facing pairs of
8.36 + 12 + 8.36 = 28.72 um each, and the host context macros one facing pair
of 45.44 um, both 42 um tall, which fits the 81 um height of the north-west
block. Taps (``TAPCELL_ASAP7_75t_R``) are placed at 25 um in each row.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 16 34

   * - layer
     - direction
     - use
     - width
     - pitch
   * - M1, M2
     - along rows
     - follow-pin rails
     - 0.018 um
     - one rail per row edge, 0.54 um per net
   * - M5
     - vertical
     - straps, over macros too
     - 0.12 um
     - 5.4 um per VDD and VSS pair
   * - M6
     - horizontal
     - straps
     - 0.288 um
     - 5.4 um per pair
   * - M7
     - vertical
     - straps, the block's power pins
     - 0.544 um
     - 10.8 um per pair

Nothing is routed above M7. The M5 straps cross the M4 supply pins of each
macro. The narrowest macro is 8.36 um wide, more than the 5.4 um pitch and
the 0.31 um that a pair occupies, so every macro is crossed by at least one
VDD and one VSS strap at any position.

Static IR drop is judged with sources where the chip's M8 straps, one VDD and
one VSS strap every 20 um, cross the block's M7 straps. An M7 strap between
two VDD crossings therefore carries the current of a 10.8 x 20 um tile over
20 um. With the router's layer resistance (0.40 ohm per square on M7, so
0.74 ohm/um for a 0.544 um strap) and a current density J in uA/um2:

::

   M7      J x 216 um2 x 0.74 ohm/um x 20 um / 8   = 0.40 mV per uA/um2
   M6      J x 58 um2  x 1.32 ohm/um x 10.8 um / 8 = 0.10 mV
   M5      J x 29 um2  x 3.86 ohm/um x 5.4 um / 8  = 0.08 mV
   M2, V2 to V4 stacks                             = 0.19 mV
   total                                           = about 0.8 mV per uA/um2

The limit of 3% of 0.7 V, 21 mV per rail, is reached at about 27 uA/um2
(19 uW/um2). The densest macros, the map data macros at 3 mW over 1,404 um2,
draw about 3 uA/um2. The standard-cell share comes from the workload's
activity at the first power run. These figures are estimates.

Clock structure
~~~~~~~~~~~~~~~

``clk`` enters at the middle of the south edge. The tree feeds the south
band, the inside corner and the north-west block from there. The macro clock
pins hang on the register tree, with no separate branch, because the macro
inputs have 50 ps of setup and hold against registers beside them. The
RTL's clock gates (``rpe_clock_gate`` on ``ICGx1_ASAP7_75t_R``), one per
join tracker entry and one per wide stage register group, form the lower
levels of the tree. The macro clock pins are taken off the clock net while
the tree is built. Each then gets a buffer of its own beside the pin, fed from
the input of a nearby ungated leaf buffer, so that the macro is clocked at
the level of that leaf's registers. Port registers are kept near the mean
insertion delay, because the port budgets count from it. Clock wires are
estimated with M5 and M6 parasitics. The tree is built at the slow corner to
meet the constraints' clock slew limit. Insertion delay, skew and the slew at
every clock-tree pin are measured on the final layout at each corner and mode.

Over every sink, macro clock pins included, the skew must stay within 55 ps
(5% of the period) at each corner, which is the spread that the port rule
allows around the mean arrival. The insertion delay must stay within 400 ps at
the slow corner, so that the 5% derate on the part of the tree that launch and
capture do not share costs about the 20 ps of clock-tree variation in the
timing budget.

``ref_clk`` also enters at the south edge, and its tree holds only the timer's
flops beside the pin. The tick synchronizer stands next to them in the
``clk`` domain, and the 8-bit coarse time is sent from there to the builder,
the replica table and ``rpe_config``.

Timing budgets
--------------

A flop-to-flop path at SS has:

::

   1,111 ps period
   -  33 ps setup uncertainty
   -  80 ps clock-to-output and setup
   -  20 ps clock-tree variation
   = 978 ps, or 931 ps of cell and wire delay before the 5% late derate

A macro read replaces the flop's clock-to-output with the macro's 218 ps,
derated by 10% to 240 ps:

::

   1,111 - 33 - 20 - 30 (setup) - 240 = 788 ps, or 750 ps before the derate

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - path
     - budget
     - need (estimate)
   * - CMP stage
     - 750 ps
     - 33-bit compare 100 ps, one-hot select of 128 bits 80 ps, channel
       wiring 100 ps: 280 ps after the macro
   * - SEQ to HDR
     - 750 ps
     - two-way forwarding mux and 64-bit increment, about 200 ps
   * - A-RD to A-MAT
     - 750 ps
     - node and lap compare with the holding queue bypass, about 250 ps
   * - CTX, FIFO read
     - 750 ps
     - a multiplexer into a port register, under 100 ps
   * - tracker loop
     - 931 ps
     - 256-to-1 read of pending, add and subtract, zero test, write-back
       decode, about 730 ps with ASAP7 cells
   * - header CRC-32
     - 931 ps
     - each FCS bit is an XOR of about 110 of the 224 bits, seven XOR2
       levels, about 210 ps
   * - residue check
     - 931 ps
     - seven XOR2 levels and a 32-bit compare, about 260 ps
   * - macro inputs
     - 50 ps setup, 50 ps hold
     - at every corner, met by registers beside the pins and about three
       hold buffers per pin

A registered port has the period less its budget and the uncertainty inside
the block:

::

   host ports            1,111 - 610 - 33 = 468, about 470 ps
   replica, ack ports    1,111 - 445 - 33 = 633, about 630 ps
   configuration ports   1,111 - 500 - 33 = 578, about 580 ps

In the shift mode the scan ports have 3 ns of the 10 ns period. Flops and the
clock tree use RVT cells, logic uses LVT, and SLVT is used only where a path
needs it, under 28% of cells and aimed at 20% at the first full pass.

Stepping C0
-----------

Stepping C0 is an all-layer stepping of the 900 MHz block that lowers its
power. Its function is that of stepping B1, with the epoch hit rule, the
sticky residue bit and the allocator of Ring and lap built as ordinary logic.
Every port behaves as in B1, cycle for cycle, and every register of B1 holds
the same value in C0 in every cycle. The ID register reads the same as in B1.

C0 clock-gates the flop banks that B1 clocks in every cycle although their
bits change only a few at a time (run record Power plan of stepping C0). A
bank is split into groups, and the gate of a group opens in every cycle in
which B1 can change one of its bits, by a set, a clear, a load, a shift or a
reset, and stays closed in the other cycles. A bank with a synchronous reset
has the reset in its enable, so its gate opens while ``clk`` is in reset
(Resets). Registers keep their B1 names and widths.

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 14 36

   * - unit
     - bank
     - bits
     - groups
     - a group is clocked on
   * - ``rpe_replica_table``
     - ``live``
     - 1,024
     - 64, entries by ID bits 9 to 4
     - reset, a set (``table_write_valid``) or a clear (``clear_valid``) of
       an entry in the group
   * - ``rpe_replica_table``
     - ``queue_data``, ``queue_address``
     - 480
     - 4, one per bank
     - a push or a pop of the bank's holding queue
   * - ``rpe_replica_table``
     - ``slot_id``, ``slot_tag``
     - 36
     - 2, one per event slot
     - a fill of the slot
   * - ``rpe_join_tracker``
     - ``increment_select``, ``decrement_select``
     - 2 x 208
     - 2 x 13, entries by tag bits 7 to 4
     - reset, an update whose tag falls in the group, or a select bit of the
       group that is set
   * - ``rpe_join_tracker``
     - ``waiting``
     - 208
     - 13, entries by tag bits 7 to 4
     - reset, ``increment_wait`` or ``decrement_wait`` with a select bit of
       the group set, or ``backlog_load`` while the group holds the waiting
       entry that the backlog takes
   * - ``rpe_host_ingress``
     - ``free_tags``
     - 208
     - 13, tags by bits 7 to 4
     - reset, an accepted descriptor whose first free tag is in the group, or
       a release of a tag in the group
   * - ``rpe_completion``
     - ``queue_words``
     - 3 x 58
     - 3, one per word
     - a push into the word, or a pop (words 0 and 1)
   * - ``rpe_completion``
     - ``port_word``
     - 58
     - 1
     - ``port_load``
   * - ``rpe_completion``
     - ``release_tag``, ``data_status``, ``forward_hit``, ``forward_flags``,
       ``forward_cookie``
     - 67
     - 1
     - ``read_go``
   * - ``rpe_config``
     - ``init_busy``, ``init_index``
     - 9
     - 1
     - reset or ``init_busy``
   * - ``rpe_config``
     - ``packet``
     - 64
     - 1
     - ``packet_load`` with a word in the skid or an accepted packet
   * - ``rpe_config``
     - ``skid_packet``
     - 64
     - 1
     - ``skid_load``
   * - ``rpe_config``
     - ``enable``, ``generation``, ``timeout_limit``, ``epoch``
     - 9, 8, 8
     - 3, one per register
     - reset or a write of ``CONTROL``, ``TIMEOUT`` or ``EPOCH``
   * - ``rpe_config``
     - ``responses``
     - 2 x 56
     - 2, one per entry
     - entry 0 on a pop or on a push into the empty queue, entry 1 on a push
       that leaves one entry ahead of it
   * - ``rpe_config``
     - ``fill_entry_valid``, ``fill_way``, ``fill_key``
     - 44
     - 1
     - reset or a done fill key packet
   * - ``rpe_config``
     - ``fill_data``
     - 48, 48, 32
     - 3, one per data packet
     - a done fill data 0, 1 or 2 packet
   * - ``rpe_config``
     - ``cfg_out_data``
     - 64
     - 1
     - ``response_pop`` or ``miss_pop``
   * - ``rpe_ack_ingress``
     - ``skid_data``
     - 128
     - 1
     - ``skid_load``
   * - total
     -
     - 3,309
     - 141
     -

A one-hot select is written in every cycle, so its group is clocked both for
the bit that an update sets and for the bit that must clear a cycle later.
The last completion queue word takes itself on a pop, so only a push clocks
it. B1 writes a zero to the waiting flag of the entry that the backlog takes
on every backlog load, entry 0 when none waits, but that changes a bit only
while some entry waits, and then the taken entry lies in the clocked group.

Every new gate is an ``rpe_clock_gate`` whose ``test_enable`` is
``scan_en``, so shift mode clocks every flop, as for the gates of A0 (Clocks
and modes). ``rpe_replica_table`` and ``rpe_ack_ingress`` gain a ``scan_en``
input for this, connected in ``yelm_rpe``.

``make c0-rtl`` copies the B1 RTL to ``build/c0/rtl/`` and applies the
patches of ``c0/``, one per changed unit, which leaves ``rtl/``, ``eco/`` and
``rtl_1g/`` as they are. ``design_c0.json`` names that RTL with B1's bench
runs, which run with ``+stepping=b1`` at 1.111 ns. Each changed unit is
proven equal to the same unit of B1, cycle for cycle at its outputs, with its
registers matched by name and ``scan_en`` low.
