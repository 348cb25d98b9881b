# Yelm-RPE

Yelm-RPE is the replica placement engine of a block-storage DPU. It takes host
write descriptors, splits each write at its volume's chunk boundaries, looks
every extent up in a 4-way placement-map cache, sends one 256-bit replica
header per owning node per cycle, counts the sub-acknowledgments back in and
returns one completion per write. The block is one flat level, `yelm_rpe`, in
ASAP7 at 900 MHz, with 19 SRAM macros on an L-shaped outline of 198.45 um.
Stepping A0 is closed with spare cells, and stepping B0 is a metal-only
respin of the routed A0 database that adds the epoch hit rule and the sticky
residue bit. The speed grade `yelm_rpe_1g` is a new layout of the block with
B0's function for hosts that clock the DPU core at 1.0 GHz, in A0's outline
with its own spare cells. Stepping B1 and grade B1 are metal-only respins of
the routed B0 and grade layouts that correct the replica table's allocator,
so that the bound on a late sub-acknowledgment holds whatever is live.
Stepping C0 is a new layout of the 900 MHz block with B1's function that
clock-gates the flop banks B1 clocks without need, and draws 53.3 mW against
B1's 57.8 mW. Every layout is built from RTL whose join tracker passes done
writes in rotating tag order (design review, DR-37). Release 1.5 holds the six
layouts as they were before that change.

![Routed layout](runs/layout.png)

## Targets and results

The figures below come from sign-off run 16, the sign-off command on each of
the six layouts built from commit 1bb6ce0 in one build folder, and from the
project's own checks that `make signoff` runs, on the same layouts
(`runs/completion_order.rst`). A clean checkout of commit 88280c3, which
adds only the digest file to 1bb6ce0, rebuilds all six to the same netlists
and DEF, as the rebuild check against `signoff/layouts.sha256` shows. `make signoff` itself was not run in one
piece on a clean checkout after the change. The B0 layout is built from the
A0 database (`runs/b0_respin.rst`), B1 and grade B1 from the B0 and grade
databases (`runs/b1_respin.rst`), and the grade and C0 by flows of their own
(`runs/grade_first_pass.rst`, `runs/c0_layout.rst`). Where the grade's limit
differs from A0's it is given in its column. Setup is at SS (0.63 V, 100 C)
and hold at FF, both with extracted parasitics and 5% OCV. Figures that
involve the macros rest on their typical-only views and on the
specification's macro power, so they are estimates.

| target | limit | A0 (run 16) | B0 (run 16) | B1 (run 16) | C0 (run 16) |
| --- | --- | --- | --- | --- | --- |
| verdict of the sign-off command | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks (frozen with its listed exception, see below) | PASS, 30 checks (frozen against B0 with its listed exception) | PASS, 29 checks (no frozen start: a layout of its own), the power goal met |
| setup, func, SS | 900 MHz (1.111 ns) | +65.3 ps | +65.9 ps | +65.9 ps | +47.1 ps |
| hold, FF, func and shift | 0 | +1.9 ps | +1.9 ps | +1.9 ps | +6.2 ps |
| setup, shift (100 MHz), SS | 0 | +764.0 ps | +764.0 ps | +764.0 ps | +859.4 ps |
| static IR drop, each rail | 3% | 1.07% VDD, 1.15% VSS (8.1 mV) | 1.07% VDD, 1.15% VSS (8.0 mV) | 1.07% VDD, 1.15% VSS (8.0 mV) | 1.06% VDD, 1.15% VSS (8.1 mV) |
| power, typical corner, workload | none set; at most 55.5 mW for C0 | 57.9 mW, 42.1 mW of it the macros | 57.8 mW, 42.1 mW of it the macros | 57.8 mW, 42.1 mW of it the macros | 53.3 mW, 42.1 mW of it the macros |
| placed cells | about 50,000 (estimate), 100,000 at most | 50,502, of them 3,429 hold cells | 50,502, no cell added, removed, resized or moved | 50,502, no cell added, removed, resized or moved against B0 | 50,522, of them 4,736 hold cells |
| SLVT share | 28% of cells | 2.3% | 2.3% | 2.3% | 1.3% |
| utilization of the L-shaped core | 53% at synthesis | 53.5% at synthesis, 59.7% routed | the same | the same | 53.1% at synthesis, 59.6% routed |
| die | at most 39,383 um2 | 39,382 um2 (198.45 um square) | the same outline | the same outline | 39,382 um2, A0's outline |
| spare cells | 2 to 3% of instances, within about 15 um | 1,316 in 94 clusters, 2.61%, every free row within 13.7 um | 16 taken by the epoch change, 11 by the sticky bit (at most 30 each) | none taken by the allocator change (0 of 30); B0's 27 stay used | 1,176 in 84 clusters, 2.33%, every free row within 14.3 um, none used |
| abstract and timing-model pins against A0 | the grade takes A0's place | the reference | the same abstract | the same abstract | equal by the drop-in check: 756 pins, 14 blockage shapes, supply pins, pins of 6 of 6 models |
| M1 and the layers below it | identical in A0 and B0 |  | identical by the layer comparison; the frozen check passes with 58 nets excepted, whose only M1 difference is V1 vias | identical to A0 by the layer comparison; the frozen check against B0 passes with 18 nets excepted | does not apply: a layout of its own |
| clock insertion delay, all sinks, SS | 400 ps | 311 to 351 ps | the same tree | the same tree | 350 to 397 ps |
| clock skew, all sinks with the macros | 55 ps at each corner | 40 ps at SS, 32 ps at TT, 29 ps at FF | the same tree | the same tree | 47 ps at SS, 34 ps at TT, 29 ps at FF |
| clock-tree slew, every pin, corner and mode | 60 ps | 53.5 ps at SS | the same tree | the same tree | 59.7 ps at SS |
| port registers from the mean arrival | 5% of the period | 17.7 ps | 17.7 ps | 17.7 ps | 17.5 ps |
| DRC and router | no marker beyond a stock block's | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| scan | 16 chains shift on the final netlist | all 16 | all 16 | all 16 | all 16 |
| control outputs after reset | none unknown | none, on the RTL and the final netlist | none, on the B0 RTL and netlist | none, on the B1 RTL and netlist | none, on the C0 RTL and netlist |
| equivalence with the RTL | proved | proved | proved, in the sign-off and by the project's two-step proof | proved, in the sign-off against B0's synthesis with the same pin moves, and by the project's two-step proof | proved, in the sign-off against the fresh synthesis of the C0 RTL; each changed unit proved equal to B1's by the unit proofs |
| hit and completion latency | 12 and 6 cycles | 9 and 5 cycles | 9 and 5 cycles | 9 and 5 cycles | 9 and 5 cycles |
| throughput | 1,000 headers and acknowledgments per 1,000 cycles | 1,000 and 1,000 | 1,000 and 1,000 | 1,000 and 1,000 | 1,000 and 1,000 |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | 100% of lines, 99.7% of branches | 100% of lines, 99.7% of branches | 100% of lines, 99.7% of branches |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| bench regression | every run passes | random and phase, seeds 1 to 50, the 12 listed runs and the late-acknowledgment run, at 1.111 and 1.000 ns: 226 of 226, and the listed miss failing as listed at both periods | the same on the B0 RTL: 226 of 226, listed miss as listed | random and phase, seeds 1 to 50, the 12 listed runs, the late-acknowledgment run and the three late runs under loss, at 1.111 and 1.000 ns on the B1 RTL: 232 of 232 | B1's runs on the C0 RTL at 1.111 and 1.000 ns: 232 of 232 |
| completion of a done write under load | behind at most JOIN_ENTRIES + 10 others taken after its last sub-acknowledgment | tag 207 after 1,683 cycles, 153 completions ahead (1,747 and 152 at 1.000 ns) | 1,506 cycles, 141 ahead (1,556 and 146) | 1,506 cycles, 141 ahead (1,556 and 146) | 1,506 cycles, 141 ahead (1,556 and 146) |
| planted faults of the acknowledgment match | each caught | 3 of 3 | none entered | 3 of 3, and the restored allocator caught by the late run under loss | 3 of 3, the restored allocator caught by the late run under loss, and a gate that drops a load case caught by the unit proof |
| late sub-acknowledgment bound | 580 us (A0, B0), 520 us (grade) | held while every acknowledgment returns (copies dropped at 580.0 and 579.1 us, alias at 582.5 us); fails with losses, see Status | the same | held with losses: copies dropped at 580.0 and 579.1 us, alias at 582.5 us, every lap at least 1,024 cycles with 1 in 10,000, 1 in 1,500 lost and 297 entries held live | held with losses, as B1 |

The 1.0 GHz grade and grade B1:

| target | limit | 1.0 GHz grade (run 16) | grade B1 (run 16) |
| --- | --- | --- | --- |
| verdict of the sign-off command | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks (frozen against the grade with its listed exception) |
| setup, func, SS | 900 MHz (1.111 ns) | +22.9 ps at 1.0 GHz (1.000 ns) | +22.9 ps at 1.0 GHz (1.000 ns) |
| hold, FF, func and shift | 0 | +4.7 ps | +4.7 ps |
| setup, shift (100 MHz), SS | 0 | +856.9 ps | +856.9 ps |
| static IR drop, each rail | 3% | 1.19% VDD, 1.28% VSS (9.0 mV), macros at 2.23 and 3.34 mW | 1.19% VDD, 1.28% VSS (9.0 mV), as the grade |
| power, typical corner, workload | none set | 64.3 mW at 1.0 GHz, 46.9 mW of it the macros | 64.2 mW at 1.0 GHz, 46.9 mW of it the macros |
| placed cells | about 50,000 (estimate), 100,000 at most | 50,510, of them 3,710 hold cells | 50,510, no cell added, removed, resized or moved against the grade |
| SLVT share | 28% of cells | 6.9% | 6.9% |
| utilization of the L-shaped core | 53% at synthesis | 53.5% at synthesis, 59.6% routed | the same as the grade |
| die | at most 39,383 um2 | 39,382 um2, A0's outline, held by the grade's locked die goal | the grade's outline |
| spare cells | 2 to 3% of instances, within about 15 um | 1,316 in 94 clusters, 2.61%, every free row within 13.7 um | none taken by the allocator change (0 of 30) |
| abstract and timing-model pins against A0 | the grade takes A0's place | equal by the drop-in check: 756 pins, 14 blockage shapes, supply pins, pins of 6 of 6 models | equal by the drop-in check, as the grade |
| M1 and the layers below it | identical in A0 and B0 | does not apply: a layout of its own | identical to the grade by the layer comparison; the frozen check against the grade passes with 18 nets excepted |
| clock insertion delay, all sinks, SS | 400 ps | 351 to 395 ps | the grade's tree |
| clock skew, all sinks with the macros | 55 ps at each corner | 44 ps at SS, 32 ps at TT, 25 ps at FF | the grade's tree |
| clock-tree slew, every pin, corner and mode | 60 ps | 54.3 ps at SS | the grade's tree |
| port registers from the mean arrival | 5% of the period | 15.4 ps | 15.4 ps |
| DRC and router | no marker beyond a stock block's | 0 and 0 | 0 and 0 |
| scan | 16 chains shift on the final netlist | all 16 | all 16 |
| control outputs after reset | none unknown | none, on the grade's RTL and netlist | none, on the B1 RTL and the grade B1 netlist |
| equivalence with the RTL | proved | proved | proved, in the sign-off against the grade's synthesis with the same pin moves, and by the project's two-step proof |
| hit and completion latency | 12 and 6 cycles | 9 and 5 cycles at 1.000 ns | 9 and 5 cycles at 1.000 ns |
| throughput | 1,000 headers and acknowledgments per 1,000 cycles | 1,000 and 1,000 | 1,000 and 1,000 |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | 100% of lines, 99.7% of branches |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| bench regression | every run passes | the same on the grade's RTL: 226 of 226, listed miss as listed | the same B1 RTL at 1.000 ns (in the B1 column) |
| completion of a done write under load | behind at most JOIN_ENTRIES + 10 others taken after its last sub-acknowledgment | 1,556 cycles at 1.000 ns, 146 completions ahead | as B1 at 1.000 ns |
| planted faults of the acknowledgment match | each caught | 3 of 3 | 3 of 3, and the restored allocator caught by the late run under loss |
| late sub-acknowledgment bound | 580 us (A0, B0), 520 us (grade) | held while every acknowledgment returns (520.0 and 519.2 us, alias at 524.3 us); fails with losses | held with losses: 520.0 and 519.2 us, alias at 524.3 us, every lap at least 1,024 cycles |

## Status

The steppings A0, B0, B1 and C0, the 1.0 GHz grade and grade B1 are signed
off by the command at the requirements' targets, C0 also at its power goal,
on the layouts built from commit 1bb6ce0. In sign-off run 16 the command gave
`SIGNOFF PASS yelm_rpe: 29 passed`, `SIGNOFF PASS yelm_rpe_b0: 29 passed`, `SIGNOFF PASS yelm_rpe_1g: 29 passed`,
`SIGNOFF PASS yelm_rpe_b1: 30 passed`, `SIGNOFF PASS yelm_rpe_1g_b1: 30 passed` and `SIGNOFF PASS
yelm_rpe_c0: 29 passed`, and the project's own checks of all six and C0's
unit proofs passed on the same layouts (`runs/completion_order.rst`). The
regression passed 1,142 runs with its 6 listed misses failing as listed.
A clean checkout of commit 88280c3 rebuilt all six layouts to the digests of
`signoff/layouts.sha256`, and the landing checks passed on another (22 of
22). `make signoff` was not run in one piece on a clean checkout
after the change, so the steps were run one by one in that build folder. No
release has been cut from these layouts. Release 1.5 (commit b69f933,
`runs/release_1.5.rst`) holds the six layouts from before the change. The
block is one flat level, so flat timing across a hierarchy does not arise.

Every stepping carries the rotating backlog search of the join tracker
(DR-37, `doc/plan.rst`, Join tracker). A write that ends with an accepted
sub-acknowledgment completes behind at most JOIN_ENTRIES + 10 other
completions taken after that acceptance, whatever new writes arrive
(Yelm-RPE interface manual, Completion).
The change added 502 cells to A0's synthesis, and A0, the grade and C0 were
laid out again. B0 is again the two respin scripts on the routed A0 database,
and B1 and grade B1 the allocator respin on the routed B0 and grade
databases, with pin tables that name the cells of the new netlists.

Release 1.4 (commit 7e15457, `runs/release_1.4.rst`) added stepping B1 and
grade B1. They correct the allocator fault
DR-30 (`doc/design_review.rst`) as metal-only respins of the routed B0 and
grade layouts: the head offers only itself and passes a live head in a cycle
of its own, so a lap takes at least 1,024 cycles whatever is live, and each
live entry passed costs one header cycle while a header waits
(`doc/interface.rst`, Stepping B1). Each respin moves 24 input pins, takes
no spare cell, and adds, removes, resizes or moves no cell
(`runs/b1_respin.rst`, and `runs/completion_order.rst` for the present
tables). The bench predicts B1 with `+stepping=b1`, and its late runs under
loss pass on the B1 RTL at both periods, with every lap at least 1,024
cycles and the copies at the bound dropped (`runs/b1_bench.rst`).

`make gds` builds A0's database from the committed RTL, constraints and flow
(`build/flow/final/yelm_rpe.odb`), and that database is the start of the B0
respin. A0's RTL last changed at commit 665d4f8, the rotating backlog search. Stepping B0 is made from it by
the two respin scripts in `eco/`, which take 16 and 11 spare cells and add,
remove, resize or move no cell.

B0's frozen check passes with an exception, stated here plainly. The check
counts each V1 via as an item of M1, and its `except` setting can name only
whole nets. `signoff/yelm_rpe_b0.toml` therefore lists the 58 nets of the two
changes whose V1 vias differ from A0, with the requirements' Metal-only
respin (V1 and above may change) as the reason. The list is generated by
`scripts/frozen_except.py` from the nets that the respin scripts record, and
`make signoff` fails when it is not current, when any M1 wire, M1 special-net
shape or fill differs, or when an unrecorded net changes on M1. Since a
listed net would pass an M1 wire change in the command's check, the GDS layer
comparison (`make compare-layers`) stays as the evidence that M1 and every
layer below it are identical in A0 and B0; both of these checks are seen to
fail on a bad case.

B1 and grade B1 are frozen against B0's and the grade's final layouts in the
same way, with the 18 nets of B1's allocator change and the 18 of grade
B1's excepted, and their
layer comparisons with A0 and with the grade show M1 and every layer below
it identical. The sign-off compares each final netlist with a reference
netlist that is not a fresh synthesis, stated here plainly: it is B0's (or
the grade's) synthesized netlist with the same allocator fix made by 24 pin
moves, because against a fresh synthesis of the B1 RTL the command's
comparison leaves one register, `u_ack_ingress.ack_read_intact` (a 32-bit
residue compare), undecided. The fresh synthesis is kept, and the project's
own proofs hold both final netlists and both reference netlists against it
and against the RTL (`make b1-equiv`, `make 1g-b1-equiv`,
`make b1-reference-equiv`); the command's RTL check compares each final
netlist with the RTL as well.

Stepping C0 (`signoff/yelm_rpe_c0.toml`, on its locked limits: A0's with
`power_mw` at most 55.5) is the B1 RTL with the clock gates of `c0/`, built
by `make c0-rtl` and laid out anew by `make gds-c0` in A0's outline with its
own settings (`flow/settings_c0.tcl`). A breakdown of B1's power from the
sign-off's own activity chose the levers: 3,309 flops that B1 clocks in every
cycle although their bits change a few at a time, gated in 141 groups, each
gate with `scan_en` as its test enable (`runs/c0_power_plan.rst`). C0's
sign-off in run 16 gave `SIGNOFF PASS yelm_rpe_c0: 29 passed` with 53.25 mW,
4.55 mW below B1's 57.80 mW. Each
changed unit is proven equal to B1's, cycle by cycle at its outputs with its
registers matched (`make c0-proofs`, `runs/c0_proofs.rst`), C0 passes the
drop-in check against A0, and `doc/integration.rst` (Taking C0 in B1's place)
gives what a chip changes: the supply budget and a later clock balance.

Open, and not judged by any check, stated plainly:

- DR-30 stays open on A0, B0 and the grade, whose allocator is A0's: it passes a live entry and takes the next one in the
  same cycle, so while messages wait for their timeout a lap takes fewer
  than 1,024 cycles and the bounds of 580 us and 520 us on a late
  sub-acknowledgment do not hold. With one sub-acknowledgment in 10,000 lost,
  a copy was counted against a new message 516.1 us after its header at
  1.000 ns and 574.2 us at 1.111 ns. `+test=late_acks +lose=10000` stays in
  `make regress` as a listed miss on those three RTLs, and the integration
  notes give the bound of 512 x (1,024 - N) cycles that a chip can rely on
  with them. B1 and grade B1 hold the full bounds.
- B1 and grade B1 cost one header cycle for each live entry that the head
  passes, where B0 and the grade pass one at no cost: 985.7 headers per
  1,000 cycles at 1.111 ns with one sub-acknowledgment in 10,000 lost, and
  709.96 with 297 entries held live (`runs/b1_bench.rst`).
- Two inverters are left driving no load by the B1 respins, one on B1 and
  one on grade B1, because every pin on their outputs moved; a metal-only
  change can't remove them (`runs/completion_order.rst`).
- The ID register reads the same on B1 as on B0, and on grade B1 as on the
  grade. The block does not show its stepping; a chip tells them apart by
  its own revision identification.
- The timeout meeting is judged from the ports. Where the acknowledgment
  wins, the event's cycle is the bench's prediction, checked on every
  message that times out.
- The kit has no antenna rules and no device-level LVS deck.
- Macro timing, power and IR drop rest on the macros' typical-only views and
  the specification's macro power, and are estimates.
- The grade's timing-group figures (`make timing-groups-1g`) come from the
  flow's timer on the grade's extraction, not from the sign-off's.
- Hold is met with +1.9 ps at FF on A0, B0 and B1, because the ECO stage
  repairs only where its extraction shows a miss; the grade and grade B1
  have +4.7 ps.
- The landing checks are over their 20 minute aim when the machine is busy.
  They took 18 min 40 s on a clean clone of add7c2e and 27 min 8 s on one of
  37adef3 (`runs/release_1.5.rst`). On a clean clone of 88280c3 they took
  45 min 24 s while two sign-off runs shared the machine, 30 min of it the
  sign-off of lock, design, bench, coverage and mutants
  (`runs/completion_order.rst`).
- The hand-off's bad cases (`make handoff-bad`) are planted in the folders
  of A0, B1, the grade and grade B1, and none in C0's.
- C0 has 4,736 hold cells against A0's 3,429: 1,949 at macro inputs, which
  no clock plan clocks early, against A0's 1,605, and 931 on scan links
  against A0's 484. The scan chains were not reordered by clock leaf.
- The clock trees of C0 and the grade meet their targets with little room.
  C0's reaches 397 ps at SS against the 400 ps target, with 47 ps of skew
  against 55, and its worst clock slew is 59.7 ps against 60. The grade's
  reaches 395 ps. Each came from a change after its first pass failed the
  clock tree check (`runs/completion_order.rst`).
- C0's unit proofs hold `scan_en` low and model each clock gate as a load
  enable of flops on `clk`, which the sign-off's timing of the enables makes
  exact; the shift mode is covered by the scan shift check alone.

## 1.0 GHz grade

The grade `yelm_rpe_1g` (`signoff/yelm_rpe_1g.toml`, on its locked limits,
which hold it to A0's outline by the goal `die_area_um2` at most 39,383 um2)
is built from the B0 RTL by `make gds-1g` in `build/1g/`, with its own
constraints (`constraints/yelm_rpe_1g.sdc`) and settings
(`flow/settings_1g.tcl`). The released A0 layout, timed at 1.000 ns before
any change, failed at 520 endpoints in 27 groups (`runs/first_timing_1g.rst`).
The grade's own synthesis, placement and repair at 1.000 ns met every one of
them with no RTL change, and its third pass to GDS gave `SIGNOFF PASS
yelm_rpe_1g: 28 passed` after two changes of the clock tree and repair
settings (`runs/grade_first_pass.rst`). On the RTL of the rotating backlog
search its clock tree is built from BUFx8 and BUFx12f at a 45 ps aim
(`runs/completion_order.rst`). Its bench runs, coverage, mutants and
regression pass on its RTL.

The grade's RTL is the B0 RTL with no patch of the grade's own (`rtl_1g/`),
with S = 198.45 um (A0's outline, 53.5% over the L at synthesis) and a
die of 39,382 um2. A change of the RTL needs a reason from a report, a review
or a failing test, as the rotating backlog search had (DR-37). `make signoff`
checks that all six layouts rebuild to the netlists and DEF whose digests
`signoff/layouts.sha256` records (`make check-rebuild`), and `make
layout-digest` writes that file from a build whose layout inputs equal a
commit.

The grade is a drop-in for A0. `make handoff` builds its folder
(`build/handoff/1g`) beside A0's and B0's with the same views, and
`make dropin-check` compares its abstract with A0's in full (macro, class,
size, origin, the notch's blockages, every pin's direction, use, layer and
shapes, the supply pins) and the pins and directions of the two sets of
timing models; it fails on any difference and lists the largest arc
differences, which are expected. `doc/integration.rst` (Taking the grade in
A0's place) says what a chip changes: `clk` at 1.000 ns, the clock insertion
delay, power, the timing models, and the 520 us bound. Every hand-off folder
holds the layout's spare-cell map (`spare_map.json`, `make spare-map`), from
which the grade's next metal-only change starts.

Release 1.5 was commit b69f933 (`runs/release_1.5.rst`), release 1.4 was
commit 7e15457 (`runs/release_1.4.rst`), release 1.3 was
commit dc30aa9 (`runs/release_1.3.rst`), release 1.2 was commit bf94af6
(`runs/release_1.2.rst`), release 1.1 was commit 1496856
(`runs/release_1.1.rst`) and release 1.0 was commit d9e6825
(`runs/release_1.0.rst`). Release 1.1 fixed three findings of release 1.0
(`doc/design_review.rst`, DR-20 to DR-22), all faults of the testbench, not
of the RTL.

The tools that synthesize, place and route, simulate and check equivalence,
with their versions and the step that each runs, are listed in
`tools/README.rst`. The sign-off command `signoff` is a tool that the project
needs and is not part of the repository.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the specification (`plan.rst`), the interface manual (`interface.rst`), the integration notes (`integration.rst`) and the design review table |
| `rtl/`, `macros/` | the A0 RTL, one module per file, and the project's own models of the six macro types |
| `eco/` | the B0 and B1 RTL as patches to `rtl/`, the two B0 respin scripts, and the B1 and grade B1 respin scripts with their pin tables |
| `c0/` | the C0 RTL as patches to the B1 RTL, one for each unit that gains clock gates |
| `formal/` | the unit proofs of C0 against B1 |
| `rtl_1g/` | the 1.0 GHz grade's own patches to the B0 RTL (none at its freeze) |
| `tb/` | the self-checking testbench; `design.json`, `design_b0.json`, `design_1g.json`, `design_b1.json`, `design_1g_b1.json` and `design_c0.json` list its runs |
| `model/` | the Python reference model, with both steppings, and the two Murphi protocol models |
| `constraints/` | the SDC for the func and shift modes, of A0 and B0 and of the 1.0 GHz grade |
| `flow/`, `scripts/` | the layout scripts (floorplan, grid, placement, scan, spares, clock tree, routing, ECO, hand-off views) and the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | the sign-off configurations of A0, B0, B1, C0, the 1.0 GHz grade and grade B1, the digests of the present layouts and of releases 1.1, 1.2, 1.4 and 1.5, and the locked limits (of the 900 MHz block, of C0 and of the 1.0 GHz grade) |
| `tests/` | the bad cases of the project's checks and the planted faults of the sign-off configurations |
| `runs/` | the table of runs and a record of each run that decided something |

## Use

The project needs the `signoff` command, which is the project's sign-off, and
the tools listed in `tools/README.rst`, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
| --- | --- |
| `bash .ci/run` | the landing checks: reference model, sign-off of lock, design, bench, coverage and mutants (beside the next steps), the flow through placement, equivalence of the placed netlist, early sign-off and the floorplan check of A0, the grade and C0, the B1 listed bench runs at both periods, the C0 listed bench runs at 1.111 ns and the many-seed regression; it routes nothing, so the respins, their proofs and every full sign-off run are left to `make signoff` |
| `make sim`, `make sim-b0`, `make sim-b1`, `make sim-b1-1g`, `make sim-c0`, `make sim-c0-1g` | every testbench run in Verilator, on the A0, B0, B1 and C0 RTL (B1 and C0 also at 1.000 ns) |
| `make regress` | random and phase runs over 50 seeds, every listed run and the late-acknowledgment run, on the A0, B0, grade, B1 and C0 RTLs at 1.111 and 1.000 ns, the B1 and C0 late runs under loss, the listed misses, and each run's cycles against its watchdog |
| `make late-acks`, `make late-acks-1g`, `make late-acks-b1`, `make late-acks-1g-b1`, `make late-acks-c0` | the late-acknowledgment run alone, on the A0 and the grade's RTL at 1.000 ns, and under loss on the B1 RTL at 1.111 and 1.000 ns and on the C0 RTL at 1.111 ns |
| `make model` | the Murphi models (needs the Debian package rumur; outside CI) |
| `make gds` | the A0 flow to a routed, filled GDS |
| `make b0-layout` | the two respin stages on the routed A0 database and the B0 GDS |
| `make gds-1g` | the 1.0 GHz grade's flow to a routed, filled GDS in `build/1g/` |
| `make b1-layout`, `make 1g-b1-layout` | the allocator respin on the routed B0 and grade databases, and the B1 and grade B1 GDS |
| `make b1-equiv`, `make 1g-b1-equiv`, `make b1-reference-equiv` | the project's proofs of both respins against the B1 RTL, and of the sign-off's reference netlists |
| `make c0-rtl`, `make gds-c0` | the C0 RTL from the B1 RTL and `c0/`, and C0's flow to a routed, filled GDS in `build/c0/` |
| `make c0-proofs`, `make c0-proofs-bad` | the unit proofs of C0 against B1, and their planted cases |
| `make power-estimate-c0 STAGE=5_cts C0_ACTIVITY=FILE` | the flow's power estimate of a C0 stage database on a workload activity file of the sign-off's form |
| `make handoff` | GDS, abstract LEF, timing models, netlist, SPEF, stand-alone SDC, spare-cell map and a manifest of A0, B0, B1, the grade, grade B1 and C0, with the drop-in check of both grade layouts and C0 against A0 |
| `make dropin-check`, `make dropin-check-c0`, `make spare-map` | the drop-in check of the grade and of C0 against A0, and the spare-cell map of each layout |
| `make signoff` | every result of A0, B0, B1, C0, the grade and grade B1 rebuilt from a clean checkout, then the sign-off command on the six configurations (two side by side), the project's own checks with C0's unit proofs, the hand-off with the drop-in checks, the rebuild check against `signoff/layouts.sha256` and the regression |
