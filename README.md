# Yelm-RPE

Yelm-RPE is the replica placement engine of a block-storage DPU. It takes host
write descriptors, splits each write at its volume's chunk boundaries, looks
every extent up in a 4-way placement-map cache, sends one 256-bit replica
header per owning node per cycle, counts the sub-acknowledgments back in and
returns one completion per write. The block is one flat level, `yelm_rpe`, in
ASAP7 at 900 MHz, with 19 SRAM macros on an L-shaped outline of 198.45 um.
Stepping A0 is closed with spare cells, and stepping B0 is a metal-only
respin of the routed A0 database that adds the epoch hit rule and the sticky
residue bit.

![Routed layout](runs/layout.png)

## Targets and results

Every A0 figure below comes from sign-off run 7, `make signoff` on a clean
checkout of commit 234f3fd, and from the project's own checks that the same
command ran on that layout (`runs/final_size.rst`). The B0 figures come from
the same run, on the B0 layout that it built from that A0 database
(`runs/b0_respin.rst`). Setup is at SS (0.63 V, 100 C) and hold at FF, both
with extracted parasitics and 5% OCV. Figures that involve the macros rest on
their typical-only views and on the specification's macro power, so they are
estimates.

| target | limit | A0 (run 7) | B0 (run 7) |
| --- | --- | --- | --- |
| verdict of the sign-off command | SIGNOFF PASS | PASS, 27 checks | OPEN, 27 checks passed, frozen open (see below) |
| setup, func, SS | 900 MHz (1.111 ns) | +42.3 ps | +42.4 ps |
| hold, FF, func and shift | 0 | +2.9 ps | +2.9 ps |
| setup, shift (100 MHz), SS | 0 | +769.3 ps | +769.3 ps |
| static IR drop, each rail | 3% | 1.07% VDD, 1.14% VSS (8.0 mV) | 1.07% VDD, 1.14% VSS (8.0 mV) |
| power, typical corner, workload | none set | 57.2 mW, 42.1 mW of it the macros | 57.2 mW, 42.1 mW of it the macros |
| placed cells | about 50,000 (estimate), 100,000 at most | 49,697, of them 3,295 hold cells | 49,697, no cell added, removed, resized or moved |
| SLVT share | 28% of cells | 2.8% | 2.8% |
| utilization of the L-shaped core | 53% at synthesis | 53.3% at synthesis, 59.2% routed | the same |
| die | at most 39,383 um2 | 39,382 um2 (198.45 um square) | the same outline |
| spare cells | 2 to 3% of instances, within about 15 um | 1,316 in 94 clusters, 2.65%, every free row within 13.5 um | 16 taken by the epoch change, 11 by the sticky bit (at most 30 each) |
| M1 and the layers below it | identical in A0 and B0 | | identical by the layer comparison; the sign-off's frozen check reads V1 vias as M1 (open, see below) |
| clock insertion delay, all sinks, SS | 400 ps | 286 to 329 ps | the same tree |
| clock skew, all sinks with the macros | 55 ps at each corner | 43 ps at SS, 31 ps at TT, 28 ps at FF | the same tree |
| clock-tree slew, every pin, corner and mode | 60 ps | 53.4 ps at SS | the same tree |
| port registers from the mean arrival | 5% of the period | 17.6 ps | 17.5 ps |
| DRC and router | no marker beyond a stock block's | 0 and 0 | 0 and 0 |
| scan | 16 chains shift on the final netlist | all 16 | all 16 |
| control outputs after reset | none unknown | none, on the RTL and the final netlist | none, on the B0 RTL and netlist |
| equivalence with the RTL | proved | proved | proved, in the sign-off and by the project's two-step proof |
| hit and completion latency | 12 and 6 cycles | 9 and 5 cycles | 9 and 5 cycles |
| throughput | 1,000 headers and acknowledgments per 1,000 cycles | 1,000 and 1,000 | 1,000 and 1,000 |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | 100% of lines, 99.7% of branches |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 20 of 20 | 28 of 30, 20 of 20; 30 of 30 in the release run, with the bench of d9e6825 |

## Status

Stepping A0 is signed off at the requirements' targets: run 7 ended in
`SIGNOFF PASS yelm_rpe: 27 passed`, and the project's own checks (scan shift
through all chains, four-state reset, clock-tree insertion, skew and slew,
SLVT share, utilization over the L, spare count, spread and clocks) passed on
the same layout. The block is one flat level, so flat timing across a
hierarchy does not arise.

A0 is frozen at commit 234f3fd. `make gds` builds its database from that
commit (`build/flow/final/yelm_rpe.odb`, the same layout as
`build/flow/8_eco.odb`), and that database is the start of the B0 respin.
From there on the A0 RTL, constraints and flow change only with a reason from
a report, a review or a failing test, and B0 work goes to `eco/`.

Stepping B0 is made from that database by the two respin scripts in `eco/`,
which take 16 and 11 spare cells and add, remove, resize or move no cell. Its
sign-off ended in `SIGNOFF OPEN yelm_rpe_b0: 27 passed; open: frozen`, so B0
is not signed off by the command's verdict. The frozen check's M1 item counts
each of the 58 new V1 vias as a change of M1. A change that reaches a spare
pin needs a V1 via there, and the requirements let V1 change, so the item
stands in `signoff/pending` as a fault of the command, and the project's
layer comparison stands in for it: every layer below V1, M1 included, is
identical in A0 and B0 (`make compare-layers`). Placement, base layers, pins
and outline pass the frozen check. The project's own B0 checks (spares of each
change, layer comparison, equivalence with the B0 RTL, scan shift, four-state
reset) passed on the same layout. The mutant check drew other mutants for the
B0 RTL than for A0 and left two of them alive (28 of 30 caught, above the 85%
bar); both lie in logic that A0 shares, the bench got a case for each in
commit d9e6825, and the release run then caught 30 of 30.

Two things are not judged by any check: the kit has no antenna rules and no
device-level LVS deck. Macro timing, power and IR drop rest on the macros'
typical-only views and the specification's macro power, and are estimates.
Hold is met with +2.9 ps at FF on both steppings, because the ECO stage
repairs only where its extraction shows a miss.

Release 1.0 is commit d9e6825. `signoff run --release` ran on both
configurations in the working checkout of that commit, on the layouts of run
7, and the verdicts came out as `SIGNOFF PASS yelm_rpe: 29 passed` for A0 and
`SIGNOFF FAIL yelm_rpe_b0 (not signed off): 29 passed; failed: frozen` for
B0, whose only failure is the open item above, since a release run allows no
open item (`runs/release_1.0.rst`). The hand-off views of both steppings are
built by `make handoff` (`doc/integration.rst` describes them).

The tools that synthesize, place and route, simulate and check equivalence,
with their versions and the step that each runs, are listed in
`tools/README.rst`. The sign-off command `signoff` is a tool that the project
needs and is not part of the repository.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the specification (`plan.rst`), the interface manual (`interface.rst`), the integration notes (`integration.rst`) and the design review table |
| `rtl/`, `macros/` | the A0 RTL, one module per file, and the project's own models of the six macro types |
| `eco/` | the B0 RTL as patches to `rtl/` and the two B0 respin scripts |
| `tb/` | the self-checking testbench; `design.json` and `design_b0.json` list its runs |
| `model/` | the Python reference model, with both steppings, and the two Murphi protocol models |
| `constraints/` | the SDC for the func and shift modes |
| `flow/`, `scripts/` | the layout scripts (floorplan, grid, placement, scan, spares, clock tree, routing, ECO, hand-off views) and the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | the sign-off configurations of A0 and B0, the locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |

## Use

The project needs the `signoff` command, which is the project's sign-off, and
the tools listed in `tools/README.rst`, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
| --- | --- |
| `bash .ci/run` | the landing checks: reference model, sign-off of lock, design, bench, coverage and mutants, the flow through placement, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make sim`, `make sim-b0` | every testbench run in Verilator, on the A0 and on the B0 RTL |
| `make model` | the Murphi models (needs the Debian package rumur; outside CI) |
| `make gds` | the A0 flow to a routed, filled GDS |
| `make b0-layout` | the two respin stages on the routed A0 database and the B0 GDS |
| `make handoff` | GDS, abstract LEF, timing models, netlist, SPEF and stand-alone SDC of both steppings, with a manifest |
| `make signoff` | every result of both steppings rebuilt from a clean checkout, then the sign-off command on both configurations and the project's own checks |
