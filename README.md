# Tudela-IR

Tudela-IR is the interleaved traffic regulator of one 400GbE uplink of a fronthaul aggregation chip, in ASAP7.
It takes frame descriptors from the queue manager into 64 shaper queues (16 ports by 4 classes), computes for the
head of every queue the time at which its eCPRI flow's token bucket lets it leave, keeps the heads in order of
that time in a 64-cell systolic sorter, and releases the earliest head to the egress scheduler once the time of
day reaches it. A 544-bit bus from the packet buffer passes through the block on its own clock. The block is one
flat level, `tudela_ir`, of 46,354 synthesized cells (51,416 routed) and twelve `fakeregfile_128x64` macros. It is
signed off at 770 MHz and brought to 800 MHz by a timing ECO on the frozen routed database (`tudela_ir_eco`).

![Routed layout, run r07](runs/r07_final.png)

Routed layout of run r07, the base of release 1.0.1 (186.7 x 124.2 um core): queue and flow macros in two rows on
the north and south edges with their pin channels to the west, the logic channel between them, and the through-bus
band on the east side, whose M5 and M7 wires run from the north to the south edge.

## Targets and results

Every figure below comes from one `make signoff SIGNOFF_ARGS=--record` of commit 4420dd3 in a fresh clone whose
build folder was empty (runs r07 and e02, `runs/r07_repeatable_build.rst`). It gave **SIGNOFF PASS** for the
770 MHz base `tudela_ir` (28 checks passed) and for the 800 MHz revision `tudela_ir_eco` (29 checks
passed), and every project check passed on both netlists and layouts. A second build of the same commit from
another empty folder gave byte-equal databases (run r08). Figures come from the sign-off command unless the table
says otherwise.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock, base | 770 MHz (1.2987 ns) at SS, 0.63 V, 100 C, 5% OCV | setup +38.7 ps, TNS 0, modes func and shift | r07, 4420dd3 |
| Main clock, ECO | 800 MHz (1.25 ns) at SS, 5% OCV | setup +10.3 ps, TNS 0, hold +2.4 ps at FF, modes func and shift (`tudela_ir_eco`) | e02, 4420dd3 |
| Main clock, 833 MHz grade | 833 MHz (1.2 ns) at SS, 5% OCV | **not signed off**: -39.7 ps and 992 failing endpoints on ECO round 1 before any grade round (project path census); see below | g01, 4420dd3 |
| Hold | at SS and FF, 8 ps uncertainty | base +2.2 ps at FF, +15.2 ps at SS; ECO +2.4 ps at FF, +15.6 ps at SS | r07, e02 |
| Slew, capacitance, fanout | cell library limits (320 ps slew) | no violation on either level | r07, e02 |
| Size | about 48,000 cells, 48 to 64 queues | 46,354 cells synthesized, 51,416 routed, 64 queues | r07 |
| Outline | about 1.5:1, 53% utilization | 186.7 x 124.2 um core, die 24,547 um2; 51.4% with the tree and repair (project layout report) | r07 |
| Routing layers | M1 to M7 | signals on M2 to M7, 0 router violations; drc, lvs and routing pass. Antennas are not applicable: the ASAP7 technology LEF states no antenna rules | r07, e02 |
| Static IR drop | 3% per rail, 2 mW a macro | 0.96% (base), 0.97% (ECO) | r07, e02 |
| Power | (figure only) | 95.7 mW at TT in the `workload` run at 770 MHz, 75.4 mW of it in the macros; 98.2 mW at 800 MHz (estimates: typical-only macro view) | r07, e02 |
| SLVT share | at most 28% of cells | 0.2% (base), 0.22% (ECO) (project layout report) | r07, e02 |
| Clock trees | slew, skew and insertion measured by the project | `clk`: 73.2 ps worst slew, 241.3 to 304.1 ps insertion, 62.8 ps skew at SS; passes | r07 |
| Queue head to sorter stamp | at most 11 cycles | 10 cycles, 11 with a held event (RTL assertion in every bench run) | b01, 5e3c978 |
| Enqueue rate | above 595.24 M descriptors/s | 710.71 M/s at 770 MHz (`workload`) | r07 |
| Release rate | above 595.24 M descriptors/s | 676.83 M/s at 770 MHz (`workload`) | r07 |
| ECO size | at most 4% of instances, SLVT at most 28% | 29 cells resized (threshold swaps) and 1 buffer added, none removed or moved: 30 of 51,416, 0.06% (limit 2,056; project ECO size check) | e02 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | every run passes, gate-level runs pass on both netlists, 99.6% lines and 99.1% branches, 27 of 30 and 19 of 20 mutants | r07 |

## Release 1.0.1

Release 1.0.1 is commit 71e5272. It differs from commit 4420dd3 only by the record that the `make signoff` of
4420dd3 wrote (`runs/signoff.csv`) and a layout picture, so its build is that of 4420dd3. The release runs of the
sign-off command (`--release`) of both levels passed from a checkout of 71e5272 on the build of that `make
signoff`, made from a fresh clone with an empty build folder (`runs/rel101_release.rst`). It holds
the 770 MHz base (`tudela_ir`, run r07) and the 800 MHz ECO revision (`tudela_ir_eco`, round 1, run e02), and it
replaces release 1.0. Its databases differ from those of release 1.0, since the flow now builds the same databases
in every build (below); function, floorplan, macros, pins and power grid are unchanged.

Release 1.0 (commit cd18020, runs r06 and e01) was signed off in a fresh clone whose build folder was that of r06
and e01, so its databases were not rebuilt from an empty folder (`runs/rel1_release.rst`).

## Freeze

The RTL is frozen at commit 671aad8; its files (`rtl/`, `models/`, `design.json`) were last changed in commit
3a79bc1. The base is frozen at commit 4420dd3: netlist function, floorplan, macros, pins and power grid, and the
scripts that build its database, so that `make` rebuilds it. It was first frozen at 185594b; its build scripts
changed once since, so that two builds give the same database (`doc/plan.rst`, section 11). The 800 MHz and
833 MHz work is a set of ECO rounds on its final database (`eco/`).

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design review table
(`doc/design_review.rst`), the full-size RTL, the self-checking testbench with its reference model, the constraints
for modes `func` and `shift`, the flow from synthesis through scan, placement, clock trees, routing, post-route
repair, fill and GDS to the hand-off views, the sign-off of the 770 MHz base and of the 800 MHz ECO revision
(runs r07 and e02), their views (`make views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each
mode, pin order), the ECO size and frozen-shape checks, and a build that repeats: two builds of commit 4420dd3
from empty folders gave byte-equal databases from synthesis to ECO round 1 (run r08). The engine's stage
registers stay without clock gates, settled by measurement in `doc/plan.rst`, section 8. The project's own checks
(floorplan and chains, scan shift simulation, four-state simulation, layout report, clock-tree check, ECO size,
frozen shapes) each fail on their bad input (`make checks-bad`, `make check-clock-tree-bad`, `make
check-eco-size-bad`, `make check-frozen-shapes-bad`).

Open: the 833 MHz grade (`tudela_ir_g833`, 1.2 ns). Its sign-off configuration (`signoff/tudela_ir_g833.toml`),
its first round (`eco/g833_round_2.tcl`: SLVT swaps of the cells that the most failing endpoints share, then
repair), its views and `make signoff-g833` are in place, outside `make signoff`. On ECO round 1 at 1.2 ns, 992
endpoints fail by up to 39.7 ps, and a timing-only trial of the round's swaps reached +10.6 ps with 250 cells; no
round of the grade has been routed on the database of release 1.0.1, and none is signed off
(`runs/g01_833_paths.rst`). The testbench is locked; `tb/pending` is not in the repository, and
`signoff/pending` is empty.

Known weaknesses:
- The bench runs with 64 queues only, since it may not override parameters, so the 48-queue build is not
  exercised by it.
- Four mutants survive the bench (`runs/b01_bench_mutants.rst`).
- Hold at FF is small: +2.2 ps on the base, since the post-route stage repairs to 2 ps on extracted parasitics.
- The post-route stage of the frozen base leaves the case analysis of mode `shift` set after its second hold
  repair, so its last report lines are timed with it (`runs/r06_lean_base.rst`). The ECO round removes it.
- Two tool commands gave other results from run to run: `optimize_mirroring` (replaced by `flow/mirror.tcl`) and
  the repairs with a multithreaded timer (the timer now runs on one thread, and each net's pins are put in name
  order after repairs). Two builds were compared; a cause that shows in fewer than one build in two may remain.
  Setting `ECO_THREADS` changes ECO round 1's thread count and therefore its result.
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
| `make eco` | the 800 MHz ECO rounds (`eco/round_*.tcl`) on the base's final database, in `build/tudela_ir_eco/` |
| `make views` | the hand-off views of both databases in each build folder's `views/`: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF at each corner, SDC of each mode, pin order |
| `make signoff` | the base to GDS, the ECO rounds, the views, the sign-off command on both levels and the project's own checks on both final netlists and layouts (2 h 24 min from a clean checkout in run r07; outside CI); `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make g833`, `make g833-views`, `make signoff-g833` | the rounds of the 833 MHz grade from ECO round 1 into `build/tudela_ir_g833/`, their views at 1.2 ns, and the sign-off command and project checks on them (not yet run to the end; not part of `make signoff`) |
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
| `eco/` | the ECO rounds, one OpenROAD script a round (`round_*.tcl` at 800 MHz, `g833_round_*.tcl` at 833 MHz) |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations of the three levels, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, the run records and layout pictures |
| `tests/cases/` | test inputs that the project writes |
