Yelm-RPE interface
==================

This manual gives what is seen at the ports and registers of ``yelm_rpe``, the
replica placement engine. It is complete enough to verify the block from. The
internal pipeline is described in the specification (Yelm-RPE specification),
and only the cycle counts that show at the ports are repeated here.

Every port is registered at the pin. No combinational path runs from an input
to an output. All handshakes are sampled at the rising edge of ``clk``, except
``ref_clk`` and ``ref_rst_n``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low, asserted asynchronously
   * - ``ref_clk``
     - in
     - 1
     - reference clock, 100 MHz, asynchronous to ``clk``
   * - ``ref_rst_n``
     - in
     - 1
     - reset of the ``ref_clk`` domain, active low, asserted asynchronously
   * - ``host_desc_valid``
     - in
     - 1
     - write descriptor valid
   * - ``host_desc_ready``
     - out
     - 1
     - descriptor accepted at an edge where valid and ready are both high
   * - ``host_desc_data``
     - in
     - 128
     - write descriptor
   * - ``host_cpl_valid``
     - out
     - 1
     - completion valid
   * - ``host_cpl_ready``
     - in
     - 1
     - completion taken at an edge where valid and ready are both high
   * - ``host_cpl_data``
     - out
     - 64
     - completion
   * - ``rep_valid``
     - out
     - 1
     - replica header valid for exactly one cycle; there is no ready
   * - ``rep_data``
     - out
     - 256
     - replica header
   * - ``rep_credit``
     - in
     - 1
     - one header credit for each cycle in which it is high
   * - ``ack_valid``
     - in
     - 1
     - sub-acknowledgment valid
   * - ``ack_ready``
     - out
     - 1
     - sub-acknowledgment accepted at an edge where valid and ready are both high
   * - ``ack_data``
     - in
     - 128
     - sub-acknowledgment
   * - ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_data[63:0]``
     - in, out, in
     - 1, 1, 64
     - configuration packets into the block
   * - ``cfg_out_valid``, ``cfg_out_ready``, ``cfg_out_data[63:0]``
     - out, in, out
     - 1, 1, 64
     - read responses and miss requests out of the block
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains 0 to 15 (0 to 14 on ``clk``, 15 on ``ref_clk``)

A valid output that is not taken holds its data until it is taken, except
``rep_valid``, which has no ready and is high for one cycle per header. A valid
input may be dropped or changed by the sender at any edge where ready was low;
the block takes only what it sees at an accepting edge.

Byte order and CRC
------------------

Wide fields are numbered from the most significant bit. Byte 0 of a packet is
its most significant byte (``rep_data[255:248]``, ``ack_data[127:120]``).

The replica header and the sub-acknowledgment end in a 32-bit frame check
sequence (FCS) of the Ethernet CRC-32: polynomial 0x04C11DB7, register preset
to 0xFFFFFFFF, each byte taken least significant bit first, result
complemented, and the FCS placed least significant byte first. For the
12-byte payload of a sub-acknowledgment, the FCS bytes are therefore those of
Python's ``zlib.crc32(payload).to_bytes(4, "little")``.

A packet is intact when the CRC register, run over all its bytes including the
FCS, ends at the residue 0xC704DD7B in the MSB-first view (0xDEBB20E3 in the
reflected view), as the Ethernet CRC residue forum thread states. A short case
is the payload ``6A 6B 6C 6D 6E`` with the FCS ``02 83 13 C2``.

Write descriptor
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - bits
     - field
     - meaning
   * - 127:80
     - ``cookie``
     - host's own identifier of the write, returned in the completion
   * - 79:76
     - ``chunk_code``
     - chunk size of the volume, 2^(11 + ``chunk_code``) blocks
   * - 75:64
     - ``volume``
     - volume number
   * - 63:48
     - ``length``
     - number of blocks less one (1 to 65,536 blocks)
   * - 47:40
     - ``flags``
     - host flags, returned unchanged in the completion
   * - 39:0
     - ``lba``
     - first block of the write in the volume

A block is 4 KiB. The write covers blocks ``lba`` to ``lba + length``, taken
modulo 2^40. It is split at every multiple of the chunk size into extents, in
ascending block order, so a write has between 1 and 33 extents.

For an extent in chunk ``c = block >> (11 + chunk_code)`` (the low 29 bits of
the quotient), the map key is ``{volume, c[28:0]}``, 41 bits. The set index is
``key[7:0]`` and the tag ``key[40:8]``.

Completion
----------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - bits
     - field
     - meaning
   * - 63:58
     - reserved
     - 0
   * - 57
     - ``miss``
     - at least one extent missed in the map; its data was not replicated
   * - 56
     - ``timeout``
     - at least one replica message timed out
   * - 55:48
     - ``flags``
     - the descriptor's ``flags``
   * - 47:0
     - ``cookie``
     - the descriptor's ``cookie``

Exactly one completion leaves for each accepted descriptor. A write completes
once every extent has been looked up and every replica message has been
acknowledged or has timed out. Completions may leave in any order relative to
their descriptors.

At most JOIN_ENTRIES writes are in progress at once, and JOIN_ENTRIES is 208.
A write stops counting
when its completion has read the write's context, which can be before the
host takes the completion. While JOIN_ENTRIES writes are in progress,
``host_desc_ready`` is low. Up to four completions that have read their
context can wait for the host, so with ``host_cpl_ready`` low at most
JOIN_ENTRIES + 4 descriptors are accepted.

A write that ends with an accepted sub-acknowledgment, its extents all looked
up before, completes behind at most JOIN_ENTRIES + 10 other completions taken
after that acceptance, whatever new writes arrive. The write is done in the
join tracker at most 7 cycles after the acceptance, and up to then at most 10
completions are in the completion unit or passed to it, because the unit takes
one only while it holds three or fewer. Done writes that wait for the
completion unit are then taken in write-tag order, starting after the tag
taken last, or after tag 0 once none has waited, and wrapping, so at most
JOIN_ENTRIES - 1 of them go ahead of it, and one more that is done just after
it can pass without waiting. The bound is given only for writes that end this
way, because a timeout reaches the ports only as the completion.

Replica header
--------------

One header is sent for each replica of each extent that hits in the map.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - bits
     - field
     - meaning
   * - 255:246
     - ``msg_id``
     - replica table entry, 0 to 1,023
   * - 245:237
     - ``lap``
     - pass of the table's allocator through the ring when the entry was
       taken, modulo 512. The head keeps passing live entries, so after the
       ring was full the lap can rise by more than one between two headers.
   * - 236:230
     - ``node``
     - destination node, 0 to 127
   * - 229:222
     - ``generation``
     - ``CONTROL.GENERATION`` when the header was built
   * - 221:214
     - ``write_tag``
     - write tag of the descriptor, 0 to JOIN_ENTRIES - 1
   * - 213:212
     - ``replica``
     - replica index within the extent, 0 to 2
   * - 211:210
     - ``count``
     - replica count of the map entry, 1 to 3
   * - 209:202
     - ``epoch``
     - epoch of the map entry
   * - 201:196
     - ``extent``
     - extent index within the write, 0 to 32
   * - 195
     - ``last``
     - 1 on the write's last extent
   * - 194:131
     - ``sequence``
     - per-node sequence number, 64 bits
   * - 130:91
     - ``target``
     - first block on the replica: ``(base << 8) + offset`` modulo 2^40,
       where ``offset`` is the extent's first block minus its chunk's first block
   * - 90:75
     - ``length``
     - blocks in the extent less one
   * - 74:63
     - ``volume``
     - volume number
   * - 62:34
     - ``chunk``
     - chunk number ``c``
   * - 33:32
     - reserved
     - 0
   * - 31:0
     - FCS
     - CRC-32 of bytes 0 to 27

Headers to one node carry consecutive sequence numbers, starting from 0 after
``rst_n``, in the order in which they leave. Headers of one write leave in
extent order, and within an extent in replica order.

Headers of different writes leave in the order in which their descriptors
were accepted.

``rep_valid`` rises only while the block holds a credit. Credits are counted
in a 9-bit counter; each header spends one. After ``rst_n`` the block holds no
credit. Credits beyond 511 outstanding are a protocol error and are lost. A
header that waits for a credit is on ``rep_valid`` after the fourth edge
following the edge that takes the credit.

Sub-acknowledgment
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - bits
     - field
     - meaning
   * - 127:118
     - ``msg_id``
     - the header's ``msg_id``
   * - 117:109
     - ``lap``
     - the header's ``lap``
   * - 108:102
     - ``node``
     - the header's ``node``
   * - 101:94
     - ``generation``
     - the header's ``generation``
   * - 93:32
     - ``echo``
     - transport's own data; covered by the FCS and otherwise not read
   * - 31:0
     - FCS
     - CRC-32 of bytes 0 to 11

A sub-acknowledgment is accepted whenever ``ack_ready`` is high, whatever its
content. It is counted for a message only when all of these hold:

1. the residue check passes;
2. its ``generation`` equals ``CONTROL.GENERATION``;
3. the entry ``msg_id`` is live (its header has been built and neither a
   sub-acknowledgment nor a timeout has yet been counted for it);
4. ``node`` and ``lap`` equal the entry's.

A sub-acknowledgment that fails check 1 is dropped and counted in
``RESIDUE_COUNT``. One that passes 1 but fails 2, 3 or 4 (a duplicate, a late
one whose entry has been reused, a stray one, or one from before a reset) is
dropped, counted in ``DROP_COUNT`` and sets ``STATUS.DROP``.

The transport engine may deliver a sub-acknowledgment at any time after the
header left, in any order. A duplicate is dropped for certain when it arrives
while its entry is not live again, or when the entry has been reused in a
different lap. The entry's lap wraps after 512 passes of the ring, at least
512 x 1,024 cycles (580 us), and a generation wraps after 256 writes of
``CONTROL``. The transport engine must not deliver a sub-acknowledgment later
than 580 us after its header left, and software must not use a GENERATION
value again within 580 us of leaving it.

Stepping B1 holds the late-delivery bound whatever is live, because each of
its passes takes at least 1,024 cycles (Stepping B1). On A0 and B0 each live
entry that the allocator passes shortens its pass by one cycle, so the bound
holds only while no message stays live for a pass, which a lost
sub-acknowledgment breaks. The bound that holds on those steppings under loss
is given in the Yelm-RPE integration notes (Late sub-acknowledgments while
messages wait for their timeout).

Replica timeouts
----------------

A message whose sub-acknowledgment has not been counted after ``TIMEOUT``
ticks of the coarse time (1 us each, from the ``ref_clk`` domain) is expired.
It is counted against its write as if acknowledged, and the write's completion
gets ``timeout`` set. A sub-acknowledgment that arrives after the timeout is
dropped as above.

The age of a message is measured from the tick count at which its header was
built, in whole ticks. The timeout pointer visits every entry once a pass,
which takes 1,792 cycles (2.0 us), and at most 4,352 cycles (4.8 us) while
timeout events wait for the match. A message therefore expires between
``TIMEOUT`` and ``TIMEOUT + 3`` us after its header was built in normal
operation (a tick boundary, one pass and the path to the tracker), and never
later than ``TIMEOUT + 6`` us. ``TIMEOUT`` is limited to 240, so the largest
age that a check reads stays below 256 and is never ambiguous. A ``TIMEOUT`` of
0 turns timeouts off, and the comparison below applies only to a nonzero
``TIMEOUT``.

The age is ``TIME`` at the check less ``TIME`` when the header was built,
modulo 256. A message is expired once its age is greater than ``TIMEOUT``,
which gives the window above. A new value of ``TIMEOUT`` applies to each live
message from its next check. A message that has been live for 256 ticks or
more, which can happen only while ``TIMEOUT`` is 0, is judged by its age
modulo 256.

The window counts from the header's departure only when the header leaves
without waiting for a credit, because the age counts from the cycle in which
the header was built. With credits withheld for longer than ``TIMEOUT``, a
message can expire, and its write complete with ``timeout`` set, before its
header leaves. The header still leaves when a credit arrives, and its
sub-acknowledgment is then dropped.

Configuration packets
---------------------

``cfg_in_data[63:56]`` gives the packet type. Every packet is taken in the
order of arrival.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - type
     - packet
     - fields
   * - 0x01
     - register write
     - ``[55:48]`` address, ``[31:0]`` data
   * - 0x02
     - register read
     - ``[55:48]`` address, ``[47:32]`` read tag
   * - 0x04
     - fill key
     - ``[55]`` valid, ``[49:48]`` way, ``[40:0]`` key
   * - 0x05
     - fill data 0
     - ``[47:0]`` entry bits 47:0
   * - 0x06
     - fill data 1
     - ``[47:0]`` entry bits 95:48
   * - 0x07
     - fill data 2
     - ``[31:0]`` entry bits 127:96; starts the fill
   * - other
     - none
     - dropped, and sets ``STATUS.CFG_ERROR``

Bits that a type does not list are ignored.

Packets out, on ``cfg_out_data``:

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - type
     - packet
     - fields
   * - 0x82
     - read response
     - ``[55:48]`` address, ``[47:32]`` read tag, ``[31:0]`` data
   * - 0x84
     - miss request
     - ``[55:48]`` write tag, ``[47:42]`` extent index, ``[40:0]`` key

Unlisted bits of an outgoing packet are 0. Each register read gets one
response, in the order of the reads. Each missed extent gets one miss
request. Miss requests leave in the order in which descriptors were
accepted, and in extent order within a write. The order between responses and miss requests is
free.

Map entries and fills
---------------------

The placement map cache has 256 sets of 4 ways. A data entry holds:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - 127:120
     - ``epoch``
     - epoch of the entry
   * - 119:118
     - ``count``
     - replicas, 0 to 3; entries 0 to ``count - 1`` are used
   * - 117:79
     - replica 2
     - node ``[117:111]``, chunk base ``[110:79]``
   * - 78:40
     - replica 1
     - node ``[78:72]``, chunk base ``[71:40]``
   * - 39:1
     - replica 0
     - node ``[39:33]``, chunk base ``[32:1]``
   * - 0
     - reserved
     - stored and not read

A fill key packet, followed by the three data packets, writes one entry. The
fill first reads the four tags of the set. If a valid way holds the key's tag,
that way is written, otherwise the way that the packet names. A fill with
valid 0 invalidates the way that holds the tag, or the named way if none does.
A fill's data packets that arrive without a key packet since the last fill use
the last key. Other packets may come between the packets of a fill. A fill
uses the three data words last received, and ``rst_n`` does not clear them. After ``rst_n`` the last key is key 0, way 0 and valid 0, so a
fill whose key packet came before the reset invalidates at most one way.

A fill takes effect at one cycle F. A lookup whose first extent registered
its set index before F reads the old entry, and one that registers it after F
reads the new one; the splitter registers no set index in the cycles that the
fill spends reading the tags and writing the entry. A lookup of a key whose
entry is being filled may therefore miss and send a miss request even though
a fill is under way. Every descriptor accepted after the response to a
register read that follows the fill's last packet is looked up with the fill
in place.

An extent hits when a valid way's tag equals the key's tag. An entry with a
count of 0 hits and sends no header. A miss sends a miss request and no
header, and the write's completion gets ``miss`` set.

Registers
---------

Addresses are in 32-bit words. Unlisted addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 12 46

   * - address
     - register
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - RO
     - 0x59525045
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` ENABLE: descriptors are accepted only while set;
       ``[15:8]`` GENERATION
   * - 0x02
     - ``TIMEOUT``
     - RW
     - 200
     - ``[7:0]`` replica timeout in ticks; a write above 240 stores 240;
       0 turns timeouts off
   * - 0x03
     - ``EPOCH``
     - RW
     - 0
     - ``[7:0]`` map epoch; stored and read back, and otherwise unused in A0
   * - 0x04
     - ``STATUS``
     - W1C
     - 0
     - ``[0]`` TIMEOUT, ``[1]`` DROP, ``[2]`` reserved (reads 0),
       ``[3]`` MISS, ``[4]`` CFG_ERROR; each bit is set by its event and
       cleared by writing 1 to it
   * - 0x05
     - ``TIME``
     - RO
     - 0
     - ``[7:0]`` coarse time in ticks
   * - 0x08
     - ``HIT_COUNT``
     - RO
     - 0
     - extents that hit
   * - 0x09
     - ``MISS_COUNT``
     - RO
     - 0
     - extents that missed
   * - 0x0A
     - ``HEADER_COUNT``
     - RO
     - 0
     - headers sent
   * - 0x0B
     - ``ACK_COUNT``
     - RO
     - 0
     - sub-acknowledgments counted for a message
   * - 0x0C
     - ``DROP_COUNT``
     - RO
     - 0
     - intact sub-acknowledgments dropped
   * - 0x0D
     - ``RESIDUE_COUNT``
     - RO
     - 0
     - sub-acknowledgments that failed the residue check
   * - 0x0E
     - ``TIMEOUT_COUNT``
     - RO
     - 0
     - messages that timed out
   * - 0x0F
     - ``COMPLETION_COUNT``
     - RO
     - 0
     - completions sent

Counters are 32 bits and wrap. An event and a write-one-to-clear of the same
``STATUS`` bit in one cycle leave the bit set.

A read reflects every event that reached its port at least 2 cycles before
the read packet was taken, and every sub-acknowledgment accepted at least 8
cycles before it for ``ACK_COUNT``, ``DROP_COUNT``, ``RESIDUE_COUNT`` and
``STATUS.DROP``. For an event within that window the order is free. The port
event of a hit is the extent's first header (for an entry with a count of 0,
the write's completion), that of a miss its miss request, and that of a
timeout the completion of its write. Packets taken before the read, such as
an unknown packet that sets ``STATUS.CFG_ERROR``, are always reflected.

Writes to RO registers are ignored. Bits that a register does not list read 0
and ignore writes, so a ``TIMEOUT`` write takes only data bits [7:0] before
the limit of 240 is applied.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in the ``clk`` domain. Its minimum assertion is 4 ``clk``
cycles. While it is asserted, and until the sweep below has ended, every
ready and valid output is low and every input transfer and credit is
ignored.

After release the block writes zero to every map tag valid bit and to every
sequence number, 256 cycles in all. The ready outputs then rise, except
``host_desc_ready``, which also waits for ``CONTROL.ENABLE``. Credits, like
transfers, count from the first edge at which the ready outputs are high. Every register,
counter, queue, tracker entry and live bit is cleared, the coarse time
restarts at 0, and the credit count is 0. The transport engine, which shares
``rst_n``, must return its credits after the reset and drop its
sub-acknowledgments of messages sent before it.

Software must write ``CONTROL`` after each ``rst_n`` with ENABLE set and a
GENERATION different from the one in use before the reset. A
sub-acknowledgment of a message sent before the reset then fails the
generation check and is dropped.

The output registers have no asynchronous reset, so outputs change at the
first rising edge of ``clk`` after ``rst_n`` falls. A transfer at that edge is
ignored, like every transfer until the sweep ends.

Ticks that fall while ``rst_n`` is asserted are lost, and its release adds
none. The 1 us divider in the ``ref_clk`` domain keeps running through
``rst_n``, so the first tick after the release can come at any time within
1 us.

``ref_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in the ``ref_clk`` domain. Its minimum assertion is 4 ``ref_clk``
cycles (40 ns). It stops the coarse time for its length and restarts the
1 us divider, so ticks are lost and one extra tick may be seen at its start.
Nothing in the ``clk`` domain is cleared, and no port changes its behaviour.

In ``test_mode`` both synchronizers are bypassed, so that the tester controls
reset.

Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - from
     - to
     - cycles without contention
   * - descriptor accepted, first extent hits
     - first header on ``rep_valid``
     - 9 (limit 12)
   * - last counted sub-acknowledgment accepted
     - ``host_cpl_valid``
     - 5 (limit 6)

Throughput is one header and one sub-acknowledgment per cycle. A stream of
descriptors whose extents hit three replicas each, with credits and
sub-acknowledgments returned promptly, keeps ``rep_valid`` high in every
cycle.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two headers to one node back to back, or with one to another node
       between them
     - consecutive sequence numbers in the order sent
   * - sub-acknowledgment and timeout of one message
     - exactly one is counted, whichever reaches the match first; the other
       is dropped (a sub-acknowledgment) or cancelled (a timeout)
   * - duplicate sub-acknowledgment
     - the first intact copy is counted and later ones are dropped
   * - sub-acknowledgment in the cycle after its header left
     - counted
   * - sub-acknowledgment of a message sent before ``rst_n``
     - dropped, once GENERATION has been changed
   * - timeout pending for an entry whose message is then acknowledged
     - the timeout is cancelled; it never counts against a later message of
       the same entry
   * - descriptor accepted in the cycle a completion reads the host context
     - both proceed; ``host_desc_ready`` is low while the context write
       waits, which is at most one cycle when completions come at most every
       other cycle
   * - completion of a write whose context write has not yet reached the
       memory
     - the completion carries that write's context
   * - fill and lookup of one set
     - as under Map entries and fills
   * - two fills of one key before a lookup
     - the second overwrites the way that the first wrote
   * - write tags
     - a tag is reused only after its completion has left the context memory
   * - replica table entries
     - an entry is reused only after its message was acknowledged or timed
       out; the allocator skips live entries
   * - ``rep_credit`` while ``rst_n`` is asserted or during the sweep
     - lost
   * - register write and read of one register, back to back
     - the read returns the written value
   * - completion of a write and the miss requests of its extents
     - the order is free, and a completion can leave before the miss
       requests of its write, so the write tag of a miss request can
       already belong to a later write. The key and extent index name the
       extent.
   * - ``CONTROL.GENERATION`` changed while messages are live
     - their sub-acknowledgments are dropped, and each such message times out
       (never, while ``TIMEOUT`` is 0)
   * - ``CONTROL`` write and a sub-acknowledgment
     - one accepted at least 4 cycles before the write packet was taken is
       judged by the old GENERATION, one accepted after the response to a
       read that follows the write by the new one, and one in between by
       either

Stepping B0
-----------

Stepping B0 changes the two rules below and nothing else. A0 behaves as the
rest of this manual says, and every A0 test holds in B0 with ``EPOCH`` equal
to the epoch of every entry that is filled.

Epoch hit rule
~~~~~~~~~~~~~~

An extent whose key matches a valid way is a hit only if that way's
``epoch`` (data word bits [127:120]) equals ``EPOCH[7:0]``. Otherwise it is
an epoch miss, which is handled exactly like a miss of the key.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - what
     - for an epoch miss
   * - miss request
     - sent on ``cfg_out_``, in order with the other miss requests, with the
       extent's key, tag and index
   * - replica headers
     - none for this extent
   * - counters and status
     - ``MISS_COUNT`` counts it and ``STATUS.MISS`` is set; ``HIT_COUNT``
       does not count it
   * - completion
     - the write's ``miss`` bit is set, and the write completes as for any
       miss
   * - the matching way
     - stays valid with its old data

A fill of the same key after an epoch miss writes the way that already holds
the key, whatever way the fill packet names (Map entries and fills). The
entry then carries the fill's epoch, so lookups hit again once that epoch
equals ``EPOCH``. A fill never leaves a key in two ways.

The compare reads ``EPOCH`` in the cycle after the extent's tag compare, as the
extent enters the remap stage. A write to ``EPOCH`` takes effect at the clock edge that ends the cycle in which the
configuration block executes it. An extent compared in that cycle or earlier
uses the old value, and an extent compared later uses the new one. At the
ports this means that every descriptor accepted after the response to a
register read that follows the ``EPOCH`` write is looked up against the new
value. For the extents of descriptors already in the block at the write, the
order is free, and each such extent uses either the old or the new value.

Sticky residue bit
~~~~~~~~~~~~~~~~~~

``STATUS`` bit 2 is RESIDUE. In A0 it reads 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - RESIDUE
   * - sub-acknowledgment that fails the residue check
     - set, at the clock edge at which ``RESIDUE_COUNT`` counts it
   * - configuration write to ``STATUS`` with data bit 2 at 1
     - cleared
   * - configuration write to ``STATUS`` with data bit 2 at 0, or a write to
       any other register
     - unchanged
   * - failing sub-acknowledgment and clearing write in the same cycle
     - set, as for the other ``STATUS`` bits
   * - ``rst_n``
     - cleared, and reads 0 once the reset sweep has ended
   * - ``ref_rst_n`` alone
     - unchanged
   * - ``STATUS`` read
     - returned in data bit 2, with the other ``STATUS`` bits

Traffic need not flow for the bit to be cleared or read: the bit is clocked
in every cycle, so a clearing write takes effect while the block is idle.

Stepping B1
-----------

Stepping B1 changes the allocator rule below and nothing else, so it behaves
as Stepping B0 in every other respect. Grade B1 makes the same change to the
1.0 GHz grade and otherwise behaves as the grade. The ``ID`` register reads
the same as on B0 and the grade.

The allocator offers only the entry at its head. A free head is taken by the
next header, or waits until one comes. A live head is passed in a cycle of
its own, in which no header takes an entry. The head therefore moves at most
one entry a cycle, and a pass of the ring takes 1,024 cycles plus the cycles
in which the head is free and no header takes it. Headers carry consecutive
``msg_id`` values, modulo 1,024, with the entries that were live when the
head reached them left out. ``lap`` counts the head's passes, so after the
ring was full it can rise by more than one between two headers. An entry whose sub-acknowledgment or timeout is counted in the
cycle before the head reaches it can also be left out.

Each live entry that the head passes costs one header cycle while a header is
waiting, and nothing while none is. The builder stalls only then, when all
1,024 entries are live, or when the bank of the head's entry has two table
writes waiting, as in B0. With N entries live through a pass, at most
1,024 - N headers leave in 1,024 cycles, which is
1,000 x (1,024 - N) / 1,024 headers per 1,000 cycles. With no entry live the
block still sends one header and takes one sub-acknowledgment per cycle
(Latency). Note that B0 and the grade pass a single live entry without losing
a header cycle, so a stream with lost sub-acknowledgments runs slightly slower
on B1 and grade B1.

On B1 a sub-acknowledgment may arrive up to 580 us after its header left, and
on grade B1 up to 520 us, whatever is live (Sub-acknowledgment, 1.0 GHz
grade).

1.0 GHz grade
-------------

The grade ``yelm_rpe_1g`` runs ``clk`` at 1.0 GHz (1.000 ns). Its ports,
packets, registers, resets and JOIN_ENTRIES are those of A0, and it follows
the epoch hit rule and the sticky residue bit of Stepping B0. Cycle counts at
the ports do not change, but a time that this manual gives in microseconds of
``clk`` cycles shrinks with the period:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - cycles
     - A0 and B0
     - grade
   * - lap wrap (Sub-acknowledgment)
     - 512 x 1,024
     - 580 us
     - 524 us
   * - timeout pointer pass (Replica timeouts)
     - 1,792
     - 2.0 us
     - 1.8 us
   * - pass while timeout events wait
     - 4,352
     - 4.8 us
     - 4.4 us

The transport engine must not deliver a sub-acknowledgment later than 520 us
after its header left, and software must not use a GENERATION value again
within 520 us of leaving it. Grade B1 holds the late-delivery bound whatever
is live, and the grade only while no message stays live for a pass of the
ring, as for A0 and B0 (Sub-acknowledgment).

``TIMEOUT`` counts 1 us ticks of the coarse time from the ``ref_clk`` domain
and the reset sweep counts cycles, so neither changes. The expiry window of
Replica timeouts, ``TIMEOUT`` to ``TIMEOUT + 3`` us in normal operation and
never later than ``TIMEOUT + 6`` us, holds as stated.

The bench workload at 1.000 ns gives the latencies of A0 and B0 (run record
of the grade's first full pass):

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - from
     - to
     - cycles without contention
   * - descriptor accepted, first extent hits
     - first header on ``rep_valid``
     - 9 (limit 12)
   * - last counted sub-acknowledgment accepted
     - ``host_cpl_valid``
     - 5 (limit 6)

Throughput is one header and one sub-acknowledgment per cycle. The bench
measures 1,000 of each per 1,000 cycles.
