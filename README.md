# Tudela-IR

Tudela-IR is the interleaved traffic regulator of one 400GbE uplink of a fronthaul aggregation chip, in ASAP7.
It takes frame descriptors from the queue manager into 64 shaper queues (16 ports by 4 classes), computes for the
head of every queue the time at which its eCPRI flow's token bucket lets it leave, keeps the heads in order of
that time in a 64-cell systolic sorter, and releases the earliest head to the egress scheduler once the time of
day reaches it. A 544-bit bus from the packet buffer passes through the block on its own clock. The block is one
flat level, `tudela_ir`, of 46,354 synthesized cells (51,373 routed) and twelve `fakeregfile_128x64` macros. It is
signed off at 770 MHz and brought to 800 MHz by a timing ECO on the frozen routed database (`tudela_ir_eco`).

![Routed layout, run r06](runs/r06_final.png)

Routed layout of run r06, the frozen base (186.7 x 124.2 um core): queue and flow macros in two rows on the north
and south edges with their pin channels to the west, the logic channel between them, and the through-bus band on
the east side, whose M5 and M7 wires run from the north to the south edge.

## Targets and results

The 770 MHz base is **signed off**: `make signoff` of commit 185594b, in a fresh clone whose build folder was that
of run r06, gave **SIGNOFF PASS** for `tudela_ir` (29 checks passed, lock and record among them), and every project
check passed (`runs/r06_lean_base.rst`). The 800 MHz revision is **signed off** as well: round 1 of the ECO on
the frozen base gave **SIGNOFF PASS** for `tudela_ir_eco` in `make signoff` of commit cd18020 (run e01,
`runs/e01_eco_round_1.rst`), and every project check passed on its netlist and layout. Figures come from the
sign-off command unless the table says otherwise.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock, base | 770 MHz (1.2987 ns) at SS, 0.63 V, 100 C, 5% OCV | setup +51.9 ps, TNS 0, modes func and shift | r06, 185594b |
| Main clock, ECO | 800 MHz (1.25 ns) at SS, 5% OCV | setup +13.4 ps, TNS 0, hold +3.3 ps at FF, modes func and shift (`tudela_ir_eco`) | e01, cd18020 |
| Hold | at SS and FF, 8 ps uncertainty | +3.3 ps at FF, +16.1 ps at SS | r06, 185594b |
| Slew, capacitance, fanout | cell library limits (320 ps slew) | no violation | r06, 185594b |
| Size | about 48,000 cells, 48 to 64 queues | 46,354 cells synthesized, 51,373 routed (1,458 of them hold buffers), 64 queues | r06, 185594b |
| Outline | about 1.5:1, 53% utilization | 186.7 x 124.2 um core, die 24,547 um2; 51.4% with the tree and repair (project layout report) | r06, 185594b |
| Routing layers | M1 to M7 | signals on M2 to M7, 0 router violations; drc, lvs and routing pass. Antennas are not applicable: the ASAP7 technology LEF states no antenna rules | r06, 185594b |
| Static IR drop | 3% per rail, 2 mW a macro | 0.96% | r06, 185594b |
| Power | (figure only) | 95.7 mW at TT in the `workload` run, 75.4 mW of it in the macros (estimate: typical-only macro view) | r06, 185594b |
| SLVT share | at most 28% of cells | 0.2% (project layout report) | r06, 185594b |
| Clock trees | slew, skew and insertion measured by the project | `clk`: 73.2 ps worst slew, 243.1 to 301.1 ps insertion, 58.0 ps skew at SS; passes | r06, 185594b |
| Queue head to sorter stamp | at most 11 cycles | 10 cycles, 11 with a held event (RTL assertion in every bench run) | b01, 5e3c978 |
| Enqueue rate | above 595.24 M descriptors/s | 710.71 M/s at 770 MHz (`workload`) | r06, 185594b |
| Release rate | above 595.24 M descriptors/s | 676.83 M/s at 770 MHz (`workload`) | r06, 185594b |
| ECO size | at most 4% of instances, SLVT at most 28% | 35 cells resized (threshold swaps), none added, removed or moved: 0.07% of 51,373 (project ECO size check); SLVT 0.23% | e01, cd18020 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | every run passes, gate-level runs pass on both netlists, 99.6% lines and 99.1% branches, 27 of 30 and 19 of 20 mutants | r06, 185594b |

## Release 1.0

Release 1.0 is commit cd18020: both levels passed the sign-off command's release run (`--release`) on the build
of its `make signoff` from a clean clone (`runs/rel1_release.rst`). It holds the 770 MHz base (`tudela_ir`,
run r06) and the 800 MHz ECO revision (`tudela_ir_eco`, round 1, run e01).

## Freeze

The RTL is frozen at commit 671aad8; its files (`rtl/`, `models/`, `design.json`) were last changed in commit
3a79bc1. The base is frozen at commit 185594b: netlist function, floorplan, macros, pins and power grid, and the
scripts that build its database, so that `make` rebuilds it. The 800 MHz work is a set of ECO rounds on its
final database (`eco/`).

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design review table
(`doc/design_review.rst`), the full-size RTL, the self-checking testbench with its reference model, the constraints
for modes `func` and `shift`, the flow from synthesis through scan, placement, clock trees, routing, post-route
repair, fill and GDS to the hand-off views, and the sign-off of the 770 MHz base (run r06). The engine's stage
registers stay without clock gates, settled by measurement in `doc/plan.rst`, section 8. The project's own checks
(floorplan and chains, scan shift simulation, four-state simulation, layout report, clock-tree check) each fail on
their bad input under `tests/cases/` (`make checks-bad`, `make check-clock-tree-bad`).

Also closed: the 800 MHz ECO (round 1, run e01), with its own sign-off configuration
(`signoff/tudela_ir_eco.toml`), the ECO size and frozen-shape checks, and the views of both databases (`make
views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, pin order). Nothing is open:
`signoff/pending` is empty.

Run r06 closed the weaknesses of run r05. Scan chains are restitched by clock leaf after the tree, which cut the
hold buffers from 11,388 to 1,458. Taking the double-spacing rule off the head-store entry trees, with the fewer
buffers, cut detailed routing from 148 to 23 minutes. A post-route stage repairs slew, setup and hold on extracted
parasitics.

Known weaknesses:
- The bench runs with 64 queues only, since it may not override parameters, so the 48-queue build is not
  exercised by it.
- Four mutants survive the bench (`runs/b01_bench_mutants.rst`).
- The layout report reads 8.2 ps less setup slack at 770 MHz than the sign-off command (+43.7 against +51.9 ps),
  and the cause was not traced.
- The base's hold margin at FF is small (+3.3 ps), since the post-route stage repairs to 2 ps on extracted
  parasitics.
- The post-route stage of the frozen base leaves the case analysis of mode `shift` set after its second hold
  repair, so its last report lines are timed with it (`runs/r06_lean_base.rst`). The ECO round removes it.
- In ECO round 1 the nets of the 35 swapped cells had no wires left when the round destroyed them, and the cause
  was not traced; the router routed them again to zero violations (`runs/e01_eco_round_1.rst`).
- The layout report times both levels at 1.2987 ns; the 800 MHz slack comes from the sign-off command and the
  round's own report.
- Incremental detailed routing of the whole block needs about 24 GB, so no two can run side by side on a 47 GB
  machine.

## Use

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS signs the design off), Yosys
with `read_slang`, OpenROAD, Verilator, KLayout, Python 3, GNU make and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs (`.ci/run`): the bench on the RTL through `signoff`, the flow through global placement, `signoff run --early` on its database and the floorplan check |
| `make place` | synthesis, floorplan, scan flop swap, power grid and placement in `build/tudela_ir/` |
| `make eco` | the ECO rounds of `eco/` on the base's final database, in `build/tudela_ir_eco/` |
| `make views` | the hand-off views of both databases in each build folder's `views/`: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF at each corner, SDC of each mode, pin order |
| `make signoff` | the base to GDS, the ECO rounds, the views, the sign-off command on both levels and the project's own checks on both final netlists and layouts (about 2 hours from a clean checkout; outside CI); `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make checks-bad` | shows the floorplan, chain, scan, four-state and layout checks failing on their bad inputs |
| `make check-clock-tree-bad` | shows the clock-tree check failing on the final layout against a 40 ps clock slew limit |
| `make check-eco-size-bad`, `make check-frozen-shapes-bad` | show the ECO size and frozen-shape checks failing on copies of the base with 5% of its cells swapped, and with a moved macro and a missing strap |

Each stage is rebuilt when the content of its inputs changes. `build/` holds every built file and is not
committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module a file |
| `models/` | the simulation model of the `fakeregfile_128x64` macro |
| `tb/` | the testbench and its reference model |
| `constraints/` | the SDC of both modes |
| `flow/` | the Yosys and OpenROAD scripts, one a stage, and their settings |
| `eco/` | the ECO rounds, one OpenROAD script a round |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations of both levels, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, the run records and layout pictures |
| `tests/cases/` | test inputs that the project writes |
