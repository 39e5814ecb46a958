# Tudela-IR

Tudela-IR is the interleaved traffic regulator of one 400GbE uplink of a fronthaul aggregation chip, in ASAP7.
It takes frame descriptors from the queue manager into 64 shaper queues (16 ports by 4 classes), computes for the
head of every queue the time at which its eCPRI flow's token bucket lets it leave, keeps the heads in order of
that time in a 64-cell systolic sorter, and releases the earliest head to the egress scheduler once the time of
day reaches it. A 544-bit bus from the packet buffer passes through the block on its own clock. The block is one
flat level, `tudela_ir`, of about 48,800 cells and twelve `fakeregfile_128x64` macros. It is to be signed off at
770 MHz and then brought to 800 MHz by a timing ECO on the frozen routed database.

![Routed layout, run r05](runs/r05_final.png)

Routed layout of run r05 (186.7 x 124.2 um core): queue and flow macros in two rows on the north and south edges
with their pin channels to the west, the logic channel between them, and the through-bus band on the east side,
whose M5 and M7 wires run from the north to the south edge.

## Targets and results

The design is **not signed off**. The first whole sign-off run, r05, built every stage from a clean clone of
commit 671aad8 to GDS and gave SIGNOFF FAIL on two items: one pin 4.9 ps over the slew limit, and the record file
that it had not yet written. `make signoff` of commit 488f81f on the same build gave **SIGNOFF OPEN**, with 28
checks passed and only that slew open, and every project check passed (`runs/r05_first_signoff.rst`). Figures
come from the sign-off command unless the table says otherwise.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock, base | 770 MHz (1.2987 ns) at SS, 0.63 V, 100 C, 5% OCV | setup +22.7 ps, TNS 0, modes func and shift | r05, 671aad8 |
| Main clock, ECO | 800 MHz (1.25 ns) | -26.0 ps, TNS -53.1 ps in the flow's final report; ECO not started | r05, 671aad8 |
| Hold | at SS and FF, 8 ps uncertainty | +6.3 ps at FF, +9.3 ps at SS | r05, 671aad8 |
| Slew | 320 ps (cell libraries) | one pin at 324.9 ps at SS (open) | r05, 671aad8 |
| Size | about 48,000 cells, 48 to 64 queues | 46,354 cells synthesized, 61,299 routed (11,388 of them hold buffers), 64 queues | r05, 671aad8 |
| Outline | about 1.5:1, 53% utilization | 186.7 x 124.2 um, 54.5% with the tree and repair (project layout report) | r05, 671aad8 |
| Routing layers | M1 to M7 | signals on M2 to M7, 0 router violations; drc, lvs, routing and antenna pass | r05, 671aad8 |
| Static IR drop | 3% per rail, 2 mW a macro | 0.96% on VDD, 0.99% on VSS | r05, 671aad8 |
| Power | (figure only) | 96.2 mW at TT in the `workload` run, 75.4 mW of it in the macros | r05, 671aad8 |
| SLVT share | at most 28% of cells | 0.1% (project layout report) | r05, 671aad8 |
| Clock trees | slew, skew and insertion measured by the project | `clk`: 72.3 ps worst slew, 243.5 to 303.3 ps insertion, 59.8 ps skew at SS; passes | r05, 488f81f |
| Queue head to sorter stamp | at most 11 cycles | 10 cycles, 11 with a held event (RTL assertion in every bench run) | b01, 5e3c978 |
| Enqueue rate | above 595.24 M descriptors/s | 710.71 M/s at 770 MHz (`workload`) | r05, 671aad8 |
| Release rate | above 595.24 M descriptors/s | 676.83 M/s at 770 MHz (`workload`) | r05, 671aad8 |
| ECO size | at most 4% of instances | not started; 212 instances on paths under 50 ps at 770 MHz (project layout report) | r05, 671aad8 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs, gate-level runs pass on both netlists, 99.6% lines and 99.1% branches, 27 of 30 and 19 of 20 mutants | r05, 671aad8 |

## RTL freeze

The RTL is frozen at commit 671aad8. Its files (`rtl/`, `models/`, `design.json`) were last changed in commit
3a79bc1, and the coverage check gave 99.6% of lines and 99.1% of branches with no exclusion. A later RTL change
needs a reason from a report, a review row or a failing test, which its commit names.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design review table
(`doc/design_review.rst`), the full-size RTL, frozen, the self-checking testbench with its reference model, the
constraints for modes `func` and `shift`, and the flow from synthesis through scan, placement, clock trees,
routing, fill and GDS to the hand-off views in `build/tudela_ir/views/`. One `make signoff` from a clean clone
reached GDS and a verdict in both modes (run r05). The project's own checks (floorplan and chains, scan shift
simulation, four-state simulation, layout report, clock-tree report) each fail on their bad input under
`tests/cases/` (`make checks-bad`, `make check-clock-tree-bad`).

Open (each is listed in `signoff/pending` with its figure): one slew of 324.9 ps against 320 ps, the engine's
stage clock gates that the block architecture calls for, and the 800 MHz ECO.

Known weaknesses: stage stamps named each input's path up to commit 488f81f, so a build folder reached by
another path was rebuilt; since d6dc468 they hash contents only, and existing build folders rebuild once. The
bench runs with 64 queues only, since it may not override parameters, so the 48-queue build
is not exercised by it. Four mutants survive the bench (`runs/b01_bench_mutants.rst`). Hold repair of the scan
inputs adds 11,388 buffers, and detailed routing takes 2.5 hours, most of it in the dense head-store region
(`runs/r05_first_signoff.rst`).

## Use

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS signs the design off), Yosys
with `read_slang`, OpenROAD, Verilator, KLayout, Python 3, GNU make and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs (`.ci/run`): the bench on the RTL through `signoff`, the flow through global placement, `signoff run --early` on its database and the floorplan check |
| `make place` | synthesis, floorplan, scan flop swap, power grid and placement in `build/tudela_ir/` |
| `make signoff` | every stage to GDS, the hand-off views, the whole sign-off run and the project's own checks on the final netlist and layout (hours; outside CI); `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make checks-bad` | shows the floorplan, chain, scan, four-state and layout checks failing on their bad inputs |
| `make check-clock-tree-bad` | shows the clock-tree check failing on the final layout against a 40 ps clock slew limit |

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
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, the run records and layout pictures |
| `tests/cases/` | test inputs that the project writes |
