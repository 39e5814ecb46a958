# Tudela-IR

Tudela-IR is the interleaved traffic regulator of one 400GbE uplink of a fronthaul aggregation chip, in ASAP7.
It takes frame descriptors from the queue manager into 64 shaper queues (16 ports by 4 classes), computes for the
head of every queue the time at which its eCPRI flow's token bucket lets it leave, keeps the heads in order of
that time in a 64-cell systolic sorter, and releases the earliest head to the egress scheduler once the time of
day reaches it. A 544-bit bus from the packet buffer passes through the block on its own clock. The block is one
flat level, `tudela_ir`, of about 48,800 cells and twelve `fakeregfile_128x64` macros. It is to be signed off at
770 MHz and then brought to 800 MHz by a timing ECO on the frozen routed database.

![Placed layout, run r02](runs/r02_place.png)

Placed layout of run r02 (186.7 x 124.2 um core): queue and flow macros in two rows on the north and south edges
with their pin channels to the west, the logic channel between them, and the through-bus band on the east side.

## Targets and results

The design is **not signed off**. The figures below are the latest measured ones, each with the run and the
commit that gave it. Placement figures have ideal clocks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock, base | 770 MHz (1.2987 ns) at SS, 0.63 V, 100 C, 5% OCV | WNS +49.2 ps, TNS 0 after placement with scan chains; +24.9 ps in the sign-off command on a routed trial without chains | r02, f04b82b; r03, 7ff1581 |
| Main clock, ECO | 800 MHz (1.25 ns) | WNS +0.5 ps, TNS 0 after placement; ECO not started | r02, f04b82b |
| Hold at FF | 8 ps uncertainty | -3.3 ps on 1 of 11,328 endpoints (routed trial); +11.7 ps after the tree with scan chains | r03, 7ff1581; r04, 34f85ec |
| Size | about 48,000 cells, 48 to 64 queues | 48,609 cells, 64 queues | r02, f04b82b |
| Outline | about 1.5:1, 53% utilization | 186.7 x 124.2 um, 49.6% placed (the outline allows 700 um2 for the tree and hold repair) | r02, f04b82b |
| Routing layers | M1 to M7 | routed on M2 to M7 with 0 violations; drc, lvs and routing checks pass (routed trial) | r03, 7ff1581 |
| Static IR drop | 3% per rail, 2 mW a macro | not run | |
| SLVT share | at most 28% of cells | 0% | r02, f04b82b |
| Queue head to sorter stamp | at most 11 cycles | 10 cycles, 11 with a held event (RTL assertion in every bench run) | b01, 5e3c978 |
| Enqueue rate | above 595.24 M descriptors/s | 710.71 M/s at 770 MHz (`workload`) | b01, 5e3c978 |
| Release rate | above 595.24 M descriptors/s | 676.83 M/s at 770 MHz (`workload`) | b01, 5e3c978 |
| ECO size | at most 4% of instances | not started; 67 instances on paths under 50 ps at 770 MHz | r02, f04b82b |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs, coverage passes, 27 of 30 and 19 of 20 | b01, 5e3c978 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design review table
(`doc/design_review.rst`), the full-size RTL, the self-checking testbench with its reference model, the constraints
for modes `func` and `shift`, and the flow through placement with the floorplan, power grid, scan flop swap and ten
scan chains stitched by location. The project's own checks (floorplan and chains, scan shift simulation, four-state
simulation, layout report) each fail on their bad input under `tests/cases/` (`make checks-bad`).

Known weaknesses: the bench runs with 64 queues only, since it may not override parameters, so the 48-queue build
is not exercised by it. Four mutants survive the bench (`runs/b01_bench_mutants.rst`). The engine's stage registers
have no clock gates.

Open (each is listed in `signoff/pending` with its reason): a clock tree, routing and GDS of the flow's own
database with scan chains (run r03 is a trial without them; r04 reached the tree), the last hold and
slew misses after routing, the hand-off views, a whole sign-off run, RTL freeze, and the ECO. See
`runs/README.rst` for the run table.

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
