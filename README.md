# Tudela-IR

Tudela-IR is the interleaved traffic regulator of one 400GbE uplink of a fronthaul aggregation chip, in ASAP7.
It takes frame descriptors from the queue manager into 64 shaper queues (16 ports by 4 classes), computes for the
head of every queue the time at which its eCPRI flow's token bucket lets it leave, keeps the heads in order of
that time in a 64-cell systolic sorter, and releases the earliest head to the egress scheduler once the time of
day reaches it. A 544-bit bus from the packet buffer passes through the block on its own clock. The block is one
flat level, `tudela_ir`, of 47,130 synthesized cells (51,945 routed) and twelve `fakeregfile_128x64` macros. It is
signed off at 770 MHz, brought to 800 MHz by a timing ECO on the frozen routed database (`tudela_ir_eco`), and to
833 MHz by a further ECO round of that revision (`tudela_ir_g833`). A derivative with 48 queues (16 ports by 3
classes) and ten macros, `tudela_ir_q48`, is implemented on its own and signed off at 800 MHz.

Main builds the RTL whose `in_ready` is 0 from the edge at which the synchronized reset acts (commit e8e3290,
design review T-2), and all four levels of it are signed off on one build (runs r14, e05, g05 and q10, below).
It is not released: release 1.1 (below) holds the three levels of the RTL before that mend.

![Routed layout, run r14](runs/r14_final.png)

Routed layout of run r14, the base that main builds (186.7 x 124.2 um core): queue and flow macros in two rows on
the north and south edges with their pin channels to the west, the logic channel between them, and the
through-bus band on the east side, whose M5 and M7 wires run from the north to the south edge.

## Targets and results

The figures below come from one build of commit ba9471c in a fresh clone whose build folder was empty (run r14,
`runs/r14_mended_build.rst`). Its `make -j2 signoff SIGNOFF_ARGS=--record` built the base (run r14) and the
derivative (run q10) and signed both off, and then stopped in ECO round 1 on a pin without access (DRT-1231).
ECO round 1 (run e05) and the grade's round 2 (run g05) then ran on that base's database with the ECO scripts
of commit 2e05798, which end a round's session after DRT-1231 and run it again in a new one; no file that the
base's or the derivative's stages read changed. Each level's sign-off ran with `--record` on that build, and gave
**SIGNOFF PASS** for the 770 MHz base `tudela_ir` (28 checks passed), the 800 MHz revision `tudela_ir_eco` (29),
the 833 MHz grade `tudela_ir_g833` (29) and the 800 MHz derivative `tudela_ir_q48` (28, its outline goal among
them). Every project check passed on all four netlists and layouts. `runs/signoff.csv` holds the recorded
figures of these four runs. Figures come from the sign-off command unless the table says otherwise; the macro
views are typical only, so power and every slack through a macro are estimates.

| Target | Specification | Base `tudela_ir`, r14 | ECO `tudela_ir_eco`, e05 | Grade `tudela_ir_g833`, g05 | Derivative `tudela_ir_q48`, q10 |
|---|---|---|---|---|---|
| Main clock | at SS (0.63 V, 100 C), 5% OCV: 770 MHz (1.2987 ns) on the base, 800 MHz (1.25 ns) on the ECO revision and the derivative, 833 MHz (1.2 ns) on the grade | setup +23.4 ps, TNS 0 in modes func and shift | setup +9.1 ps, TNS 0 | setup +12.1 ps, TNS 0 | setup +39.7 ps, TNS 0 |
| Hold | at SS and FF, 8 ps uncertainty | +1.7 ps at FF, +11.5 ps at SS | +0.4 ps at FF, +13.4 ps at SS | +2.3 ps at FF, +10.8 ps at SS | +0.9 ps at FF, +13.5 ps at SS |
| Slew, capacitance, fanout | cell library limits (320 ps slew) | no violation; worst slew 298 ps | no violation; 298 ps | no violation; 298 ps | no violation; 281 ps |
| Size | about 48,000 cells at 64 queues, about 39,000 at 48 | 47,130 synthesized, 51,945 routed | 51,954 routed | 51,971 routed | 39,783 synthesized, 44,403 routed, ten macros |
| Outline | about 1.5:1, 53% utilization; derivative's goal (locked limits): die 19,150 to 20,250 um2 | 186.7 x 124.2 um core, die 24,547 um2; 51.8% with the tree and repair (project layout report) | the base's (frozen check: 0 changes) | the base's (frozen check: 0 changes) | 168.4 x 111.24 um core, die 19,963 um2, goal passed; 53.4%; derivation in `doc/plan.rst`, section 12.2 |
| Routing | signals on M2 to M7, M7 top | 0 violations, opens and shorts; drc, lvs and routing pass | as the base | as the base | as the base |
| Antennas | kit rules | not applicable: the ASAP7 technology LEF states no antenna rules | as the base | as the base | as the base |
| Static IR drop | 3% per rail, 2 mW a macro | 1.00% | 1.00% | 1.00% | 0.74% |
| Power | figure only: TT, `workload` run | 96.1 mW at 770 MHz, 75.4 mW of it in the macros | 98.6 mW at 800 MHz | 101.3 mW at 833 MHz | 82.4 mW at 800 MHz, 64.4 mW in the macros |
| SLVT share | at most 28% of cells | 0.1% (project layout report) | 0.1% (36 cells) | 0.4% (186 cells) | 0.2% |
| Clock trees | slew within 320 ps; skew and insertion measured by the project (clock-tree check, SS) | `clk`: worst slew 242.7 ps (root buffer input, Open), insertion 293.2 to 339.5 ps, skew 46.3 ps; port skew 16.5 ps (sign-off) | 242.6 ps, 291.1 to 339.6 ps, 48.5 ps; port skew 17.9 ps | 242.7 ps, 290.7 to 339.5 ps, 48.8 ps; port skew 18.1 ps | `clk`: entry buffer 3.0 um from the pin (port load 2.5 fF); worst slew 112.2 ps, insertion 238.0 to 288.2 ps, skew 50.2 ps; port skew 20.6 ps |
| ECO size | at most 4% of the base's instances, SLVT at most 28% | (base) | 9 added, 4 resized: 13 of 51,945, 0.03% (project ECO size check; frozen shapes pass) | both rounds: 26 added, 154 resized: 180, 0.35% (limit 2,077) | (not an ECO) |
| Queue head to sorter stamp | at most 11 cycles | 10 cycles, 11 with a held event (RTL assertion in every bench run, b03) | same RTL | same RTL | same RTL |
| Enqueue and release rates | above 595.24 M descriptors/s | 710.71 and 676.83 M/s at 770 MHz (`workload`) | as the base (the same bench run) | as the base | 746.6 and 713.4 M/s at 800 MHz |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | every run passes at 64 and 48 queues, 99.6% lines and 99.1% branches, 29 of 30 and 19 of 20 mutants at each size (b03, commit 15558a6); gate-level runs pass on the netlist of each level (sign-off's gatesim) | gate-level runs pass | gate-level runs pass | as for the base, at 48 queues; `credits` checks that class 3 is dropped, counted and given no credit, and `make bench-class3-bad` fails a top that serves it (b02) |

Run r13 (`runs/r13_reset_fix_build.rst`) had built and signed off the same scripts and RTL before (setup +28.6
ps and hold +1.8 ps on the base, +41.1 and +2.0 ps on the derivative). Run r14's routed databases differ from
r13's, so the build does not repeat yet; repeats of the base's stages from r14's own inputs differ only in the
tree stage, in one of its three runs (Open).

## Release 1.1

Release 1.1 is commit f7b55e1. It differs from commit 2a6a82e only by the record that the `make signoff` of
2a6a82e wrote (`runs/signoff.csv`, which gained the grade's rows), so its build is that of 2a6a82e (runs r09, e03
and g03). The release runs of the sign-off command (`--release`) of the three levels passed from a checkout of
f7b55e1 on that build (`runs/rel11_release.rst`). It holds the 770 MHz base (`tudela_ir`), the 800 MHz ECO
revision (`tudela_ir_eco`, round 1) and the 833 MHz grade (`tudela_ir_g833`, round 2). Its RTL has the reset
fault of design review T-2: `in_ready` is a plain register, so a descriptor offered at the 3rd `clk` edge after
`rst_n` falls is taken and lost. Its base and ECO databases and views are those of release 1.0.1, apart from the
dates in GDS and SPEF. Its figures come from one `make signoff SIGNOFF_ARGS=--record` of commit 2a6a82e in a fresh
clone whose build folder was empty (runs r09, e03 and g03, `runs/r09_release_1_1.rst`), which gave SIGNOFF PASS
for the three levels with every project check passing:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 770 MHz base, 800 MHz ECO, 833 MHz grade, at SS, 5% OCV | setup +38.7 ps (base), +10.3 ps (ECO), +10.4 ps (grade), TNS 0, modes func and shift | r09, e03, g03 |
| Hold | at SS and FF, 8 ps uncertainty | base +2.2 ps at FF, +15.2 ps at SS; ECO +2.4 and +15.6 ps; grade +2.1 and +15.4 ps | r09, e03, g03 |
| Size | about 48,000 cells | 46,354 cells synthesized, 51,416 routed (51,418 on the grade) | r09, g03 |
| Outline | about 1.5:1, 53% utilization | 186.7 x 124.2 um core, die 24,547 um2; 51.4% with the tree and repair | r09 |
| Static IR drop | 3% per rail | 0.96% (base), 0.97% (ECO), 0.97% (grade) | r09, e03, g03 |
| Power | figure only | 95.7 mW at 770 MHz, 98.2 mW at 800 MHz, 100.9 mW at 833 MHz (TT, `workload`) | r09, e03, g03 |
| SLVT share | at most 28% | 0.2% (base), 0.22% (ECO), 0.70% (grade) | r09, e03, g03 |
| Clock trees | measured by the project | `clk`: 73.2 ps worst slew, 241.3 to 304.1 ps insertion, 62.8 ps skew at SS on the base | r09 |
| ECO size | at most 4% | ECO: 29 resized and 1 added, 0.06%; grade, all rounds: 279 resized and 2 added, 0.55% | e03, g03 |
| Bench, coverage, mutants | as above | every run passes, gate-level runs pass, 99.6% lines and 99.1% branches, 27 of 30 and 19 of 20 mutants | r09 |

The 48-queue derivative of the RTL before the mend (run q04, `runs/q04_clock_entry.rst`, SIGNOFF PASS with setup
+50.2 ps at 1.25 ns) was not released.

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

The RTL was frozen at commit 671aad8 (files last changed in commit 3a79bc1, apart from the derivative's top
`rtl/tudela_ir_q48.sv`, which only sets `QUEUES` to 48 on `tudela_ir`). It changed once since, in commit e8e3290,
where `rtl/ir_ingress.sv` ANDs `in_ready` with the synchronized reset (design review T-2); `design.json` is
byte-equal to that of release 1.1. The base of releases 1.0.1 and 1.1 was frozen at commit 4420dd3: netlist function, floorplan, macros, pins and
power grid, and the scripts that build its database. It was first frozen at 185594b, and its build scripts
changed once before release 1.1, so that two builds give the same database (`doc/plan.rst`, section 11). The
`in_ready` fix changes its netlist function, and the build scripts changed again in commits e8e3290 (every repair
on one thread) and 7c8769b (the post-route stage routes the whole block), so `make` on main builds the mended
base (runs r13 and r14, which differ), its ECO revision and its grade (runs e05 and g05), and release 1.1's databases are rebuilt from commit 2a6a82e. Floorplan, macros, pins, power grid
and margins are unchanged. The 800 MHz and 833 MHz work is a set of ECO rounds on the base's final database
(`eco/`); every round script runs on the mended base as well, so none is left outside the build.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design review table
(`doc/design_review.rst`), the full-size RTL, the self-checking testbench with its reference model, the constraints
for modes `func` and `shift`, the flow from synthesis through scan, placement, clock trees, routing, post-route
repair, fill and GDS to the hand-off views, the sign-off of the four levels of the mended RTL on one build (runs
r14, e05, g05 and q10) and of the three levels of release 1.1 (runs r09, e03 and g03), their views (`make views`: GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF, SDC of each mode, pin order), the ECO size and frozen-shape checks, and a build that repeats: three builds
from empty folders (runs r07, r08 and r09) gave byte-equal databases from synthesis to ECO round 1, and two (runs
g02 and g03) byte-equal databases of the grade's round 2, with the flow of release 1.1 (but see runs r12 and r14 under
open). The engine's stage
registers stay without clock gates, settled by measurement in `doc/plan.rst`, section 8. The project's own checks
(floorplan and chains, scan shift simulation, four-state simulation, layout report, clock-tree check, ECO size,
frozen shapes) each fail on their bad input (`make checks-bad`, `make check-clock-tree-bad`, `make
check-eco-size-bad`, `make check-frozen-shapes-bad`). The bench's `reset_alone` holds `in_valid` at 1 through
`rst_n` pulses that fall between edges, and fails the RTL before the `in_ready` fix (run b03).

The 800 MHz revision is ECO round 1 (`eco/round_1.tcl`) on the base's final database. On the mended base (run
e05) it added 9 cells and resized 4, which took setup at 1.25 ns from -1.0 to +9.1 ps. Its first session met a pin
without access (DRT-1231) and ended, and its second session routed with 0 violations. The 833 MHz grade is one
round (`eco/g833_round_2.tcl`) on ECO round 1. It swaps to SLVT the cells that the most failing endpoints at 1.2 ns
share and then repairs hold. On the mended base (run g05) it swapped 150 cells and added 17 hold buffers, which
took setup at 1.2 ns from -40.9 to +12.1 ps, and routed in one session. On release 1.1's base the same round
swapped 250 cells and added one buffer (runs g01 to g03). Sizing, buffering and moves, planned as later rounds,
were not needed.

The 48-queue derivative `tudela_ir_q48` is closed at its targets, not yet released: it passed its sign-off at
800 MHz with every project check and its outline goal (run q10), its testbench runs every
test at 48 and at 64 queues (run b03), and CI runs its bench, coverage, mutants, early flow and checks beside the
base's. Its stages run the shared scripts with its own settings (`flow/tudela_ir_q48.tcl`, read by
`flow/level.tcl`), its tree stage places an entry buffer beside the `clk` and `cfg_clk` pins
(`flow/clock_entry.tcl`), and the heavy stages of all levels run one at a time under a lock in the Makefile. The
clock-tree check reads the SDC at the period of the level that it judges, states that period in its report, and
gives the load of each clock pin.

Open:
- Release 1.2 is not declared. The four levels of the mended RTL are signed off on the build of run r14, but the
  `make signoff` of that build stopped in ECO round 1, and the ECO rounds ran after it with the scripts of commit
  2e05798. No `make signoff` of one commit has passed from an empty folder on the mended RTL, and the release runs
  of the sign-off command (`--release`) were not made. The RTL and the flow have changed since release 1.1, so no
  build from main is byte-equal to it.
- The derivative's `clk` tree still has 112.2 ps of slew at SS at the input of a root buffer in run q10 (118.9 ps
  at the head-store gates' root in q04), against 73.2 ps on the base of release 1.1. The entry buffer took the wire off the pin (28.3 to 2.5 fF), but the
  157 um from the entry buffer to that root, which the tree builder puts at the centre of the 48 gates, is one
  unbuffered wire whose own resistance and capacitance set its slew (115 ps at TT and FF too). It is within the
  320 ps limit and counted in the insertion delay and skew. Two trials at the tree stage only (runs q06 and q07,
  `runs/q04_clock_entry.rst`) put repeaters at most 55 um apart on the entry's wires: the estimated slew at that
  root fell from 144.6 to 26.7 ps. With chains of their own lengths the spread of insertion grew from 36 to 58 ps;
  with chains of equal length (q07) it stayed within 3 ps of q04's at the tree stage and 4 ps at global route,
  where that root's slew was 29.2 ps against 163.1. Run q08 put q07's repeaters into the tree stage and routed
  the derivative (setup +41.0 ps at 1.25 ns, hold +2.1 ps at FF in the flow's report), but its sign-off failed
  because the repeaters and their nets had the same names, which Yosys refuses in the final netlist; the tree
  stage is back at q04's, and the repeaters with apart names are the next change.
- The base that main builds (run r14) has the worst `clk` slew of its tree at the input of its root buffer:
  242.7 ps at SS, from 26.0 fF of wire between the `clk` pin and two buffers 111.7 and 171.9 um away, against
  73.2 ps and 12.5 fF on the base of release 1.1. It is within the 320 ps limit and counted in insertion (293.2 to
  339.5 ps at SS) and skew, and the sign-off's clock slew check at the sinks passes. The derivative's entry buffer
  (`flow/clock_entry.tcl`) would take this wire off the pin, but is not applied to the base.
- The whole build does not repeat yet. Runs r13 and r14 built the same scripts and RTL from empty folders, and
  their routed databases differ before any post-route repair (at 1.25 ns before that repair, base setup -3.7
  against -5.2 ps; final setup +28.6 against +23.4 ps on the base, hold at FF +2.0 against +0.9 ps on the
  derivative). Run r13's build folder was gone. The base's stages were then run again on this machine, each from
  run r14's own inputs (run p01, `runs/r14_mended_build.rst`): synthesis, floorplan, scan, power grid, global and
  detailed placement, routing, post-route repair and the final stage gave byte-equal outputs (GDS and SPEF apart
  from their dates), and the tree stage gave another database in one of three runs. That database's DEF and log are equal to r14's, but its hold repair (on one thread) created four of its
  1,377 hold buffers, those on the `tod` input nets (`hold9586` to `hold9589`), in another order, so the
  database's object order and the supply nets' pin order differ, and routing reads the database in that order.
  What decides the order inside the repair is not traced.
- `signoff/pending` is empty, and `tb/pending` is not in the repository.

Known weaknesses:
- One mutant survives the bench in the draw of all modules and one in control logic at each size, 29 of 30 and
  19 of 20 caught at both (`runs/b02_bench_q48.rst`, commit 6958e11, and `runs/b03_reset_inflow.rst`, commit
  15558a6). Survivors 15 (64 queues) and 100 (48; 101 in b02's draw) keep a queue macro's read enable on, survivor 12 (48) inverts one head-store clock gate, which writes the entry half a
  cycle early, and survivor 93 (64) needs an unsorted sorter; no test at the ports reaches them. Survivor 29 at 64
  queues now fails `control`, whose new case reads the last row of section 10 of the interface specification as
  specified behaviour (a clamped frame), as `spread` does.
- The base's `clk` pin drives 78 um of wire to a buffer that repair placed (12.5 fF at SS, from the clock-tree
  check of commit a5f24e4 on run r11's base); the released levels keep it, since their databases are frozen. The derivative's entry step is not applied to them.
- The entry buffer adds one buffer to the derivative's `cfg_clk` insertion (66.9 to 80.4 ps at SS), whose root
  already stood 12 um from the pin; it is kept so that both trees that the builder makes start the same way.
- Hold at FF is small on the mended build: +1.7 ps on the base, +0.4 ps on the ECO revision, +2.3 ps on the
  grade and +0.9 ps on the derivative (+2.2, +2.4 and +2.1 ps on release 1.1), since the repairs aim at 2 ps on
  extracted parasitics and the ECO round's routing took 1.8 ps from its estimate. It meets the specification with its 8 ps
  uncertainty, but timing of the chip with the block's views leaves no more hold margin than that.
- In an ECO round, `order_pins` drops the parasitics of the nets that it reconnects, so the slack line that a
  round prints after its repairs times those nets without wire. In round 2 of the grade it showed -9.6 ps of hold
  at FF where the routed and extracted round has +2.1 ps (`runs/g02_833_round_2.rst`). No repair runs after it,
  so the databases are not changed by it.
- The post-route stage of the frozen base leaves the case analysis of mode `shift` set after its second hold
  repair, so its last report lines are timed with it (`runs/r06_lean_base.rst`). The ECO round removes it.
- Two tool commands gave other results from run to run: `optimize_mirroring` (replaced by `flow/mirror.tcl`) and
  the repairs with a multithreaded timer (the timer runs on one thread, and each net's pins are put in name order
  after repairs). Four builds (r07, r08, r09, r11) gave equal databases, but run r12 showed a further cause:
  `repair_timing` on eight threads numbered its new objects in an order that changed from run to run. Every
  repair now runs on one thread; five runs of r13's base tree stage gave one database, but the tree stage of run
  r14 run again from its own placement did not (Open). Setting `ECO_THREADS` changes ECO round 1's thread count and therefore its result.
- A detailed routing started again in one OpenROAD session after DRT-1231 left violations in run r13. The
  post-route stage therefore routes the whole block from its guides, which costs about as long as the routing
  stage's detailed routing. In run r14 the ECO round's routing again in its session left 10 violations, so an ECO
  round now ends its session on DRT-1231 and runs again from its start in a new session (`eco/run_round.sh`), which
  repeats its repairs (about 10 minutes) before it routes.
- Incremental detailed routing of the whole block needs about 24 GB, so no two can run side by side on a 47 GB
  machine.

## Use

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS signs the design off), Yosys
with `read_slang`, OpenROAD, Verilator, KLayout, Python 3, GNU make and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs (`.ci/run`), for the base and then the derivative: the bench, coverage and mutants on the RTL through `signoff`, the flow through global placement, `signoff run --early` on its database, the floorplan and chain check, the shift simulation and the four-state check |
| `make place` | synthesis, floorplan, scan flop swap, power grid and placement in `build/tudela_ir/` |
| `make eco` | the 800 MHz ECO rounds (`eco/round_*.tcl`) on the base's final database, in `build/tudela_ir_eco/`, and the 833 MHz grade's rounds (`eco/g833_round_*.tcl`) on the last of them, in `build/tudela_ir_g833/` |
| `make views` | the hand-off views of the three databases in each build folder's `views/`: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF at each corner (one nominal extraction of ASAP7, so the three files are the same and the chip's own wire derate applies to hold), SDC of each mode, pin order |
| `make signoff` | the base and the derivative to GDS, the ECO rounds, the views, the sign-off command on the four levels and the project's own checks on their final netlists and layouts (3 h 7 min for the three released levels from a clean checkout in run r09, and 3 h 44 min for all four levels with `make -j2 signoff` in run r11; outside CI). Detailed routing, post-route repair, ECO rounds and sign-off runs hold a lock (`build/.heavy.lock`), so `make -j2 signoff` builds two levels side by side with one heavy job at a time; `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make g833`, `make g833-views`, `make signoff-g833` | the 833 MHz grade alone: its rounds from ECO round 1 into `build/tudela_ir_g833/`, their views at 1.2 ns, and the sign-off command and project checks on them (each also part of `make eco`, `make views` and `make signoff`) |
| `make q48`, `make q48-signoff-level` | the 48-queue derivative to its views in `build/tudela_ir_q48/`, and its sign-off command and project checks at 1.25 ns (both also part of `make all` and `make signoff`); `make q48-TARGET` runs any target for the derivative |
| `make checks-bad` | shows the floorplan, chain, scan, four-state and layout checks failing on their bad inputs, and the bench failing a 48-queue top that serves class 3 (`make bench-class3-bad`) |
| `make check-clock-tree`, `make q48-check-clock-tree` | slew, insertion and skew of every clock tree at SS, TT and FF in modes func and shift, and the load of each clock pin, on the final layout with the SDC at the level's period (`CLOCK_PERIOD_PS` for an ECO round or the grade) |
| `make check-clock-tree-bad` | shows the clock-tree check failing on the final layout against a 40 ps clock slew limit |
| `make check-eco-size-bad`, `make check-frozen-shapes-bad` | show the ECO size and frozen-shape checks failing on copies of the base with 5% of its cells swapped, and with a moved macro and a missing strap |

Each stage is rebuilt when the content of its inputs changes. `build/` holds every built file and is not
committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module a file, and the derivative's top `tudela_ir_q48` |
| `models/` | the simulation model of the `fakeregfile_128x64` macro |
| `designs/` | the design file of the 48-queue derivative |
| `tb/` | the testbench and its reference model, sized by `IR_QUEUES` |
| `constraints/` | the SDC of both modes |
| `flow/` | the Yosys and OpenROAD scripts, one a stage, their shared settings, the derivative's settings with the driver that reads them after the shared ones, and the derivative's tree stage with its clock entry (`clock_entry.tcl`) |
| `eco/` | the ECO rounds, one OpenROAD script a round (`round_*.tcl` at 800 MHz, `g833_round_*.tcl` at 833 MHz) |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations of the four levels, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, the run records and layout pictures |
| `tests/cases/` | test inputs that the project writes |
