First timing of the 1.0 GHz grade
=================================

Before any RTL or flow setting of the grade ``yelm_rpe_1g`` was touched, the
released A0 layout (the final database of ``make gds`` in the clean checkout
of release 1.1, commit 1496856) was timed at SS in func on its own extracted
parasitics, against the grade's constraints ``constraints/yelm_rpe_1g.sdc``
(clk at 1.000 ns, port budgets of 610, 445 and 500 ps, uncertainty and OCV as
in A0). ``make first-timing-1g`` runs ``flow/first_timing.tcl`` and groups
every failing endpoint by its start and end register with
``scripts/timing_groups.py``. The same script on A0's own constraints at
1.111 ns gives a worst slack of +40.2 ps, against +42.3 ps from the sign-off,
so the two timers agree to about 2 ps.

::

   tns max -15238.82
   wns max -70.76
   520 failing endpoints in 27 groups, TNS -15238.9 ps

The register names are those of the RTL, since synthesis keeps them. Levels
count the cells on the worst path of the group.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 9 6 39

   * - group (start to end)
     - ends
     - WNS (ps)
     - TNS (ps)
     - levels
     - cause
   * - replica-table bank macro to the timeout event slots (``slot_tag``,
       ``slot_id``, ``slot_valid``, ``slot_waited``)
     - 39
     - -70.8
     - -2,430
     - 20
     - Macro access time. The bank's read (240 ps with its derate) is
       followed by the bank select, the 8-bit age subtraction and its compare
       with TIMEOUT as a ripple of full adders, and the slot's load enable at
       a fanout of 20. The macro is also clocked 48 ps later than the slots.
   * - ``host_cpl_ready`` to the completion queue (``queue_words``,
       ``queue_count``, ``port_word``, ``host_cpl_valid``)
     - 235
     - -70.2
     - -8,467
     - 13
     - Port budget and fanout. The 610 ps budget leaves 357 ps after the
       uncertainty. Two delay cells that A0's hold repair put on the port
       take 55 ps, and the ready then selects 58 queue bits.
   * - ``u_extent_splitter.active`` to ``current_remaining``
     - 3
     - -54.2
     - -114
     - 21
     - Logic depth. The remaining length is subtracted and selected behind
       ``active``, which has a fanout of 42.
   * - ``cfg_in_valid`` to ``u_config.skid_packet`` and ``packet``
     - 7
     - -46.4
     - -177
     - 12
     - Port budget (500 ps) and a fanout of 37 to 41 into load enables.
   * - return path, ``u_replica_table.read_id`` to
       ``u_join_tracker.decrement_select``, ``window`` and ``phase``
     - 180
     - -40.2
     - -3,362
     - 31
     - Logic depth in A-MAT. Bank select, the compare with the holding
       queue, the node and lap compare, the match, the tag select and the
       256-way one-hot decode of the tracker's index. The match also cancels
       the timeout pointer's pending read.
   * - tracker loop, ``decrement_select`` to ``waiting``, the entry words
       and the completion's ``read_tag`` and ``read_valid``
     - 20
     - -37.7
     - -229
     - 18
     - Logic depth and fanout of the one-cycle read, decrement, zero test
       and write-back.
   * - ``u_map_cache.compare_extent`` to ``u_remap.remap_q``
     - 11
     - -37.2
     - -222
     - 33
     - Logic depth of the remap adders. The compare stage itself (way reads
       to ``compare_extent``) does not fail, so no forward cut is called for.
   * - allocator head, ``head_live`` and ``head_id`` to ``head_lap``,
       ``second_live`` and ``head_live``
     - 4
     - -30.3
     - -55
     - 27
     - Logic depth. The 1,024-way live lookup and the lap increment.
   * - timeout pointer, ``window`` to ``phase``
     - 1
     - -28.7
     - -29
     - 20
     - Logic depth of the pending count against the window cycles.
   * - ``u_message_builder.build_q`` to ``header_q``
     - 5
     - -27.8
     - -54
     - 10
     - Drive strength. A scan flop of size x1 drives the CRC's full-adder
       tree with a slew of 160 ps, and each adder runs 120 to 150 ps.
   * - ``u_ack_ingress.in_data`` to ``read_live_early`` and
       ``ack_read_intact``
     - 2
     - -21.6
     - -31
     - 18
     - Logic depth. The 1,024-way live lookup a stage ahead of the match,
       and the CRC residue.
   * - ``cfg_out_ready`` to ``u_config.cfg_out_data``
     - 13
     - -18.0
     - -70
     - 12
     - Port budget (500 ps) and fanout.

Every path also carries the OCV of its clock tree. Launch and capture
registers sit about 300 ps down the tree, and the 5% derate of each side
costs about 30 ps on every path, less the reconvergence credit of 20 ps.

The configuration block's 32-bit event counters, the worst path of A0's
first full pass (+20.7 ps at 1.111 ns), do not fail in the released layout.
Their worst endpoint (``event_pulses`` to ``counters``) has +48.4 ps at
1.000 ns, because the closure of A0 moved them off the critical path. The
sticky residue bit of B0 is not in this layout, since B0 was made from it
with spare cells.

What the grade did with these groups is in ``grade_first_pass.rst``.
