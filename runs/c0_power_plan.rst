Power plan of stepping C0
=========================

Stepping C0 must bring the sign-off's power figure from B1's 57.26 mW to at
most 55.5 mW at the typical corner on the workload run, a cut of 1.76 mW. The
19 macros draw 42.0 mW at the specification's figures and 0.10 mW of pin
switching, so the cut must come from the 15.16 mW of standard cells. This
record breaks B1's power down and chooses the levers from that breakdown.

Breakdown of B1
---------------

The figures come from the power and activity checks of sign-off run 14 (B1,
commit 7e15457): the command's own table of instance power on the final
netlist at TT, with the activity of the workload run annotated on every pin.
``scripts/power_breakdown.py`` sorts each instance into one class, each flop
into a bank, and traces each flop's clock pin through the tree to the gate or
port that clocks it:

::

   python3 scripts/power_breakdown.py --instances SIGNOFF/b1/power/instances.tsv \
       --activity SIGNOFF/b1/activity/activity.tcl --netlist SIGNOFF/b1/layout/final.v \
       --period 1.111 --macro-mw 42.0

   standard cells 15.156 mW, macros' Liberty power 0.099 mW, added macro power 42.000 mW, total 57.255 mW

.. list-table:: B1 by class (mW)
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - leakage
     - total
   * - clock tree
     - 638
     - 1.672
     - 2.828
     - 0.0003
     - 4.501
   * - clock gates
     - 236
     - 0.104
     - 0.036
     - 0.0001
     - 0.140
   * - registers
     - 10,915
     - 6.708
     - 0.357
     - 0.0031
     - 7.067
   * - inverters on register outputs
     - 4,736
     - 0.030
     - 0.356
     - 0.0006
     - 0.387
   * - logic
     - 27,897
     - 0.850
     - 1.730
     - 0.0239
     - 2.605
   * - hold cells
     - 3,295
     - 0.073
     - 0.119
     - 0.0001
     - 0.193
   * - port buffers
     - 337
     - 0.045
     - 0.116
     - 0.0000
     - 0.161
   * - spares
     - 1,316
     - 0.102
     - 0.000
     - 0.0001
     - 0.103
   * - total
     - 49,370
     - 9.585
     - 5.542
     - 0.0282
     - 15.156

Leakage is 0.03 mW, so the power is switching and internal power of the
clock. The clock tree splits at the gates:

::

   clock tree above gates (clk): 343 buffers, 3.602 mW, 4637 clock pins, 0.777 uW a clock pin
   clock tree below gates: 294 buffers, 0.898 mW, 6622 clock pins, 0.136 uW a clock pin
   ungated: 157 banks, 4293 flops, 4.885 mW in the flops, 1.138 uW a flop
   gated: 22 banks, 6622 flops, 2.182 mW in the flops, 0.330 uW a flop
   gated at a duty below 0.05: 7 banks, 4810 flops, 0.404 mW in the flops, 0.084 uW a flop

A flop on the ungated tree costs 1.14 uW in itself and about 0.78 uW of the
tree above the gates. A flop behind a gate that rarely opens costs 0.08 uW.
Each gate costs 0.59 uW of its own and one clock pin of the tree.

.. list-table:: B1 by unit (mW)
   :header-rows: 1

   * - unit
     - clock tree
     - registers
     - logic and inverters
     - other
     - total
   * - replica table
     - 0.801
     - 1.889
     - 0.417
     - 0.017
     - 3.124
   * - message builder
     - 0.608
     - 1.219
     - 0.814
     - 0.049
     - 2.688
   * - join tracker
     - 0.882
     - 0.911
     - 0.420
     - 0.095
     - 2.309
   * - configuration
     - 0.528
     - 0.877
     - 0.024
     - 0.074
     - 1.503
   * - acknowledgment ingress
     - 0.225
     - 0.395
     - 0.532
     - 0.160
     - 1.312
   * - egress FIFO
     - 0.190
     - 0.383
     - 0.119
     - 0.011
     - 0.704
   * - remap
     - 0.190
     - 0.354
     - 0.088
     - 0.021
     - 0.654
   * - completion
     - 0.208
     - 0.359
     - 0.077
     - 0.006
     - 0.650
   * - map cache
     - 0.191
     - 0.293
     - 0.120
     - 0.025
     - 0.629
   * - host ingress
     - 0.272
     - 0.277
     - 0.047
     - 0.030
     - 0.625
   * - extent splitter, timer, resets
     - 0.021
     - 0.110
     - 0.032
     - 0.003
     - 0.167
   * - macro clock buffers, top-level repair and hold cells
     - 0.384
     - 0
     - 0.302
     - 0.103
     - 0.789

Flop banks
----------

The script lists all 179 banks with ``--banks``. The load duty of a gated
bank is the share of cycles in which its gate's enable is high. An ungated
bank has no enable, so the mean and the highest toggle count of its bits per
cycle stand for its duty. Every stage that A0 gates on its valid loads with
each header or sub-acknowledgment, and the workload keeps both in nearly every
cycle, so those gates are open 32 to 95% of cycles and gating them again saves
nothing.

.. list-table:: Gated banks of A0
   :header-rows: 1

   * - bank
     - flops
     - gates
     - gate duty
     - flops' power (mW)
   * - egress output (``rep_data``)
     - 256
     - 1
     - 0.948
     - 0.338
   * - builder header, build, message and sequence stages
     - 776
     - 4
     - 0.948
     - 1.039
   * - remap entries (``stored``)
     - 1,784
     - 8
     - 0.040
     - 0.200
   * - tracker entries (``word``)
     - 2,288
     - 208
     - 0.007
     - 0.187
   * - remap stage (``remap_q``)
     - 223
     - 1
     - 0.316
     - 0.138
   * - map cache set, read and compare stages
     - 501
     - 7
     - 0.316
     - 0.225
   * - descriptor (``held_descriptor``)
     - 128
     - 1
     - 0.211
     - 0.043
   * - completion hold (``hold_data``)
     - 128
     - 1
     - 0.036
     - 0.009
   * - miss entries and map cache write data
     - 538
     - 9
     - 0.000 to 0.003
     - 0.006

.. list-table:: Ungated banks of B1 that change a few bits at a time
   :header-rows: 1

   * - bank
     - flops
     - toggles a bit per cycle (mean, highest)
     - flops' power (mW)
   * - replica table live bits (``live``)
     - 1,024
     - 0.0019, 0.0019
     - 1.104
   * - replica table write queue (``queue_data``, ``queue_address``)
     - 480
     - 0.012, 0.061
     - 0.534
   * - tracker selects (``increment_select``, ``decrement_select``)
     - 416
     - 0.005, 0.064
     - 0.457
   * - tracker waiting bits (``waiting``)
     - 208
     - 0.0000, 0.0001
     - 0.227
   * - host ingress free tags (``free_tags``)
     - 208
     - 0.0021, 0.020
     - 0.226
   * - completion queue, port word and cookie
     - 280
     - 0.0000 to 0.053, 0.144
     - 0.304
   * - configuration words (fill, responses, packet, skid, output, key,
       epoch, generation, timeout, index)
     - 505
     - 0.0000 to 0.0026, 0.0065
     - 0.546
   * - acknowledgment skid (``skid_data``)
     - 128
     - 0.0001, 0.0001
     - 0.132
   * - timeout slots (``slot_id``, ``slot_tag``)
     - 36
     - 0.0000, 0.0001
     - 0.039
   * - total
     - 3,285
     -
     - 3.569

The other ungated banks change on most cycles or are small. The configuration
counters (256 flops, 0.283 mW) step with every header and acknowledgment, and
the acknowledgment input words (``in_data``, 128 flops) load with every
acknowledgment, so neither is a lever. The acknowledgment skid is, since it
loads only when the input stage is held.

Levers and expected gains
-------------------------

Each bank above is gated by the condition under which the RTL writes it, in
groups where its bits change a few at a time, and every new gate takes
``scan_en`` as its test enable. The expected gain of a bank with ``n`` flops,
``g`` gates and an expected group duty ``d`` is taken as

   (P - 0.084 uW n)(1 - d) + 0.777 uW n (1 - d) - 1.37 uW g

where ``P`` is the bank's flop power in B1. The first term is the flops'
internal power, the second the tree above the gates that the flops no longer
load, and the third the gates' own power and their clock pins.

.. list-table:: Gating levers
   :header-rows: 1

   * - bank
     - groups
     - expected duty
     - expected gain (mW)
   * - live bits, 64 groups of 16 (two entries change in a cycle at most)
     - 64
     - 0.03
     - 1.67
   * - write queue, one group per bank (push or pop)
     - 4
     - 0.15
     - 0.73
   * - tracker selects and waiting bits, groups of 16
     - 39
     - 0.07
     - 0.99
   * - free tags, groups of 16
     - 13
     - 0.05
     - 0.34
   * - completion queue, port word and cookie
     - 5
     - 0.05
     - 0.47
   * - configuration words
     - 8
     - 0.01
     - 0.88
   * - acknowledgment skid
     - 1
     - 0.001
     - 0.22
   * - timeout slots
     - 2
     - 0.001
     - 0.06
   * - total
     - 136
     -
     - 5.36

The group enables add logic. An allowance of 10% of the gain (0.54 mW) is
taken for it, which leaves 4.8 mW. Without the tree term, which assumes that
the tree above the gates shrinks in proportion to the clock pins that it
loses, the flops alone give 3.1 mW. Both exceed the 1.76 mW cut, by 2.7 and
1.8 times.

The other levers are smaller and are not counted in the margin:

- The clock tree above the gates (3.60 mW) is rebuilt for about 1,500 clock
  pins instead of 4,637, with buffers no larger than slew asks for. Its share
  is counted in the gating levers.
- Hold cells draw 0.19 mW in all, so removing some saves little power. New
  gate groups add leaf crossings and hold cells, which are charged to the
  groups from a trial placement.
- Logic draws 2.6 mW. Downsizing off the critical paths after routing is
  expected to give about 0.1 mW.

Where the measured figure falls short, the cause is read from C0's own
breakdown with the same script.

Measured gains
--------------

C0's own sign-off (run record Layout of stepping C0, pass 4) gives
52.74 mW, 4.52 mW below B1 and 2.76 mW below the goal. The same script on
C0's power table and final netlist gives:

.. list-table:: C0 beside B1 by class (mW)
   :header-rows: 1

   * - class
     - B1
     - C0
     - change
   * - clock tree
     - 4.501
     - 3.379
     - -1.122
   * - clock gates
     - 0.140
     - 0.252
     - +0.112
   * - registers
     - 7.067
     - 3.723
     - -3.344
   * - inverters on register outputs
     - 0.387
     - 0.395
     - +0.008
   * - logic
     - 2.605
     - 2.383
     - -0.222
   * - hold cells
     - 0.193
     - 0.241
     - +0.048
   * - port buffers
     - 0.161
     - 0.162
     - +0.001
   * - spares
     - 0.103
     - 0.092
     - -0.011
   * - standard cells
     - 15.156
     - 10.629
     - -4.527

.. list-table:: C0 beside B1 by unit (mW)
   :header-rows: 1

   * - unit
     - B1
     - C0
   * - replica table
     - 3.124
     - 1.104
   * - message builder
     - 2.688
     - 2.600
   * - join tracker
     - 2.309
     - 1.571
   * - configuration
     - 1.503
     - 0.812
   * - acknowledgment ingress
     - 1.312
     - 0.972
   * - egress FIFO
     - 0.704
     - 0.672
   * - remap
     - 0.654
     - 0.627
   * - completion
     - 0.650
     - 0.153
   * - map cache
     - 0.629
     - 0.691
   * - host ingress
     - 0.625
     - 0.245
   * - extent splitter, timer, resets
     - 0.167
     - 0.255
   * - macro clock buffers, top-level repair and hold cells
     - 0.789
     - 0.926

.. list-table:: Each lever, expected and measured (mW)
   :header-rows: 1

   * - lever
     - expected, flops
     - measured, flops
     - measured load duty
   * - live bits
     - 0.99
     - 1.065
     - 0.031
   * - write queues
     - 0.42
     - 0.463
     - 0.106
   * - tracker selects and waiting bits
     - 0.59
     - 0.645
     - 0.050
   * - free tags
     - 0.20
     - 0.218
     - 0.032
   * - completion words
     - 0.27
     - 0.289
     - 0.088
   * - configuration words
     - 0.50
     - 0.521
     - 0.002
   * - acknowledgment skid
     - 0.12
     - 0.108
     - 0.000
   * - timeout slots
     - 0.04
     - 0.037
     - 0.000
   * - flops of the 3,309 gated bits
     - 3.11
     - 3.347
     -
   * - the gates' own power
     - -0.08 (136 gates)
     - -0.112 (141 gates)
     -
   * - tree above the gates, with A0's tree settings (pass 1)
     - 2.42
     - 0.600
     -
   * - tree plan: smaller buffers, macro buffers moved (pass 1 to pass 4)
     - not counted
     - 0.516
     -
   * - downsizing after routing (flow's estimate)
     - about 0.1
     - 0.06
     -

The flops gave slightly more than expected, because the gates open less
often than the plan assumed. The tree gave a quarter of its expected share:
the plan took the tree above the gates to shrink with its clock pins, but the
ungated flops, the 377 gates and the 19 macros still spread over the whole
core, and the tree's wires, which carry most of its switching power, still
span it (3.60 mW for 4,637 pins in B1, 3.00 mW for 1,459 in pass 1). Logic
fell by 0.22 mW, mostly from the load multiplexers that the gates replace in
the gated banks. With the enable logic inside that figure, the allowance of
10% was not needed. The sum, 4.53 mW, is 2.6 times the cut that the goal
asks for.
