# Tudela-IR

Tudela-IR is the interleaved traffic regulator of one 400GbE uplink of a fronthaul aggregation chip, in ASAP7.
It takes frame descriptors from the queue manager into 64 shaper queues (16 ports by 4 classes), computes for the
head of every queue the time at which its eCPRI flow's token bucket lets it leave, keeps the heads in order of
that time in a 64-cell systolic sorter, and releases the earliest head to the egress scheduler once the time of
day reaches it. A 544-bit bus from the packet buffer passes through the block on its own clock. The block is one
flat level, `tudela_ir`, of 46,354 synthesized cells (51,416 routed) and twelve `fakeregfile_128x64` macros. It is
signed off at 770 MHz, brought to 800 MHz by a timing ECO on the frozen routed database (`tudela_ir_eco`), and to
833 MHz by a further ECO round of that revision (`tudela_ir_g833`). A derivative with 48 queues (16 ports by 3
classes) and ten macros, `tudela_ir_q48`, is implemented on its own and signed off at 800 MHz. The released layouts
and their figures below are of the RTL before commit e8e3290, which mends the reset timing of `in_ready` (design
review T-2). With the mended RTL the base, its ECO revision and the derivative are laid out again and signed off (runs
r14, e05 and q10, below); its grade is open.

![Routed layout, run r07](runs/r07_final.png)

Routed layout of run r07, the base of release 1.0.1 (186.7 x 124.2 um core): queue and flow macros in two rows on
the north and south edges with their pin channels to the west, the logic channel between them, and the through-bus
band on the east side, whose M5 and M7 wires run from the north to the south edge.

## Targets and results

The released levels' figures below come from one `make signoff SIGNOFF_ARGS=--record` of commit 2a6a82e in a
fresh clone whose build folder was empty (runs r09, e03 and g03, `runs/r09_release_1_1.rst`). It gave **SIGNOFF
PASS** for the 770 MHz base `tudela_ir` (28 checks passed), the 800 MHz revision `tudela_ir_eco` (29 checks passed)
and the 833 MHz grade `tudela_ir_g833` (29 checks passed), and every project check passed on all three netlists and
layouts. Its base and ECO databases are byte-equal to those of release 1.0.1 (runs r07, e02 and r08). Figures come
from the sign-off command unless the table says otherwise.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock, base | 770 MHz (1.2987 ns) at SS, 0.63 V, 100 C, 5% OCV | setup +38.7 ps, TNS 0, modes func and shift | r09, 2a6a82e |
| Main clock, ECO | 800 MHz (1.25 ns) at SS, 5% OCV | setup +10.3 ps, TNS 0, modes func and shift (`tudela_ir_eco`, round 1) | e03, 2a6a82e |
| Main clock, 833 MHz grade | 833 MHz (1.2 ns) at SS, 5% OCV | setup +10.4 ps, TNS 0, modes func and shift (`tudela_ir_g833`, round 2) | g03, 2a6a82e |
| Hold | at SS and FF, 8 ps uncertainty | base +2.2 ps at FF, +15.2 ps at SS; ECO +2.4 ps at FF, +15.6 ps at SS; grade +2.1 ps at FF, +15.4 ps at SS | r09, e03, g03 |
| Slew, capacitance, fanout | cell library limits (320 ps slew) | no violation on any level | r09, e03, g03 |
| Size | about 48,000 cells, 48 to 64 queues | 46,354 cells synthesized, 51,416 routed (51,418 on the grade), 64 queues | r09, g03 |
| Outline | about 1.5:1, 53% utilization | 186.7 x 124.2 um core, die 24,547 um2; 51.4% with the tree and repair (project layout report) | r09 |
| Routing layers | M1 to M7 | signals on M2 to M7, 0 router violations; drc, lvs and routing pass. Antennas are not applicable: the ASAP7 technology LEF states no antenna rules | r09, e03, g03 |
| Static IR drop | 3% per rail, 2 mW a macro | 0.96% (base), 0.97% (ECO), 0.97% (grade) | r09, e03, g03 |
| Power | (figure only) | 95.7 mW at TT in the `workload` run at 770 MHz, 75.4 mW of it in the macros; 98.2 mW at 800 MHz and 100.9 mW at 833 MHz (estimates: typical-only macro view) | r09, e03, g03 |
| SLVT share | at most 28% of cells | 0.2% (base), 0.22% (ECO), 0.70% (grade) (project layout report) | r09, e03, g03 |
| Clock trees | slew, skew and insertion measured by the project | `clk`: 73.2 ps worst slew, 241.3 to 304.1 ps insertion, 62.8 ps skew at SS on the base (73.0, 241.3 to 304.0 and 62.7 ps on the grade); passes on every level | r09, g03 |
| Queue head to sorter stamp | at most 11 cycles | 10 cycles, 11 with a held event (RTL assertion in every bench run) | b01, 5e3c978 |
| Enqueue rate | above 595.24 M descriptors/s | 710.71 M/s at 770 MHz (`workload`); 759.58 M/s in the workload at `+period_ns=1.2` (the grade's power run) | r09, g03 |
| Release rate | above 595.24 M descriptors/s | 676.83 M/s at 770 MHz (`workload`); 729.38 M/s in the workload at `+period_ns=1.2` (the grade's power run) | r09, g03 |
| ECO size | at most 4% of instances, SLVT at most 28% | ECO: 29 cells resized (threshold swaps) and 1 buffer added, none removed or moved: 30 of 51,416, 0.06%. Grade, all rounds: 279 resized and 2 added, 281 of 51,416, 0.55% (limit 2,056; project ECO size check) | e03, g03 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | every run passes, gate-level runs pass on every netlist, 99.6% lines and 99.1% branches, 27 of 30 and 19 of 20 mutants (r09, e03, g03); on the mended RTL, every run passes, 99.6% and 99.1%, 29 of 30 and 19 of 20 mutants (b03, 15558a6; gate-level runs pass on the netlists of runs r13, q09, r14 and q10) | r09, e03, g03, b03 |

### The 48-queue derivative

The derivative's figures come from run q04, which rebuilt it from its tree stage with the clock entry (settings of
commit 604e486) and signed it off with `make q48-signoff-level` from commit a5f24e4 (`runs/q04_clock_entry.rst`):
**SIGNOFF PASS** for `tudela_ir_q48` (29 checks passed, the outline goal among them) with every project check
passing. Its bench figures are those of run b02 (commit 6958e11). The released levels' figures above hold
unchanged beside it: the files that their stamps hash are byte-unchanged (runs r10 and q04). A build of all four
levels from an empty folder at commit a5f24e4 (run r12) stopped in the base's post-route stage, so release 1.2 is
not declared (below).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock | 800 MHz (1.25 ns) at SS, 5% OCV, setup uncertainty at least 37.5 ps | setup +50.2 ps, TNS 0, modes func and shift (39 ps uncertainty) | q04, a5f24e4 |
| Timing lead | placed and repaired against about 1.2 ns | +64.8 ps placed (q02), +44.7 ps after the tree, +50.2 ps routed at 1.25 ns (+0.2 ps at 1.2 ns) | q04, 604e486 |
| Hold | at SS and FF, 8 ps uncertainty | +2.0 ps at FF, +13.8 ps at SS | q04, a5f24e4 |
| Size | about 39,000 cells, 48 queues (limit file: 52,000) | 40,762 cells synthesized, 44,801 routed, ten macros | q04 |
| Outline | about 1.5:1, 53% utilization, sized from the first placed run; goal: die 19,150 to 20,250 um2 (locked limits) | 168.4 x 111.24 um core (172.746 x 115.56 um die, 19,963 um2, goal passed), 53.5% with the tree and repair; derivation in `doc/plan.rst`, section 12.2 | q01, q04 |
| Routing layers | M2 to M7 for signals, M7 top | 0 router violations; drc, lvs and routing pass | q04 |
| Static IR drop | 3% per rail, 2 mW a macro | 0.74% | q04 |
| Power | (figure only) | 82.5 mW at TT in the `workload` run at 800 MHz, 64.4 mW of it in the macros (estimate) | q04 |
| SLVT share | at most 28%, below about 22% in the flow | 0.2% (project layout report) | q04 |
| Clock trees | slew, skew and insertion measured by the project | `clk`: entry buffer 3.0 um from the pin, port load 2.5 fF (28.3 fF in q02); 118.9 ps worst slew (input of the head-store gates' root buffer, 157 um from the entry; 181.4 ps in q02), 239.7 to 296.4 ps insertion, 56.7 ps skew at SS; passes at every corner and mode (clock-tree check at 1.25 ns) | q04 |
| Enqueue and release rates | above 595.24 M descriptors/s at 1.25 ns | 746.6 and 713.4 M/s (`workload`) | q04, b02 |
| Bench, coverage, mutants | as for the base, at 48 queues | every run passes, gate-level runs pass, 99.6% lines and 99.1% branches, 29 of 30 and 19 of 20 mutants (q04, b02); on the mended RTL, every run passes, 99.6% and 99.1%, 29 of 30 and 19 of 20 mutants (b03, 15558a6) | q04, b02, b03 |
| Class 3 | dropped, counted, no credit at 48 queues | `credits` checks it at 48 queues; `make bench-class3-bad` fails a top that serves class 3 | b02 |

### The mended RTL, runs r14 and q10

The figures of the mended RTL come from run r14 (`runs/r14_mended_build.rst`): one `make -j2 signoff
SIGNOFF_ARGS=--record` of commit ba9471c in a fresh clone whose build folder was empty. The base (r14) and the
derivative (q10) were signed off on that build with `make signoff-level SIGNOFF_ARGS=--record` and `make
q48-signoff-level SIGNOFF_ARGS=--record`, which renewed their rows of `runs/signoff.csv`: **SIGNOFF PASS** for
`tudela_ir` at 770 MHz (28 checks passed) and for `tudela_ir_q48` at 800 MHz (28 checks passed, its outline goal
among them), and every project check passed on both. ECO round 1 on that base (run e05, in two sessions after
DRT-1231) gave **SIGNOFF PASS** for `tudela_ir_eco` at 800 MHz (29 checks passed): setup +9.1 ps at 1.25 ns, hold
+0.4 ps at FF and +13.4 ps at SS, 1.00% static drop, 98.6 mW, 9 cells added and 4 resized; its row of
`runs/signoff.csv` is renewed from it. The grade is not signed off on the mended RTL (Open).

| Target | Specification | Base `tudela_ir`, run r14 | Derivative `tudela_ir_q48`, run q10 |
|---|---|---|---|
| Main clock | 770 MHz on the base, 800 MHz on the derivative, at SS, 5% OCV | setup +23.4 ps at 1.2987 ns, TNS 0, modes func and shift | setup +39.7 ps at 1.25 ns, TNS 0, modes func and shift |
| Hold | at SS and FF, 8 ps uncertainty | +1.7 ps at FF, +11.5 ps at SS | +0.9 ps at FF, +13.5 ps at SS |
| Slew, capacitance, fanout | cell library limits | no violation (worst slew 298 ps of 320) | no violation (worst slew 281 ps of 320) |
| Size | about 48,000 cells (base), about 39,000 (derivative) | 47,130 cells synthesized, 51,945 routed | 39,783 cells synthesized, 44,403 routed; die 19,963 um2 (goal 19,150 to 20,250 passed) |
| Routing | M2 to M7 for signals | 0 violations, 0 opens and 0 shorts; drc and lvs pass | 0 violations, 0 opens and 0 shorts; drc and lvs pass |
| Static IR drop | 3% per rail | 1.00% (VSS), 0.97% (VDD) | 0.74% (VSS), 0.70% (VDD) |
| Power | (figure only) | 96.1 mW at TT in `workload` at 770 MHz (estimate) | 82.4 mW at TT in `workload` at 800 MHz (estimate) |
| Clock trees | slew within 320 ps, port skew within the limits | `clk` port skew 16.5 ps at SS; root buffer input 242.7 ps at SS (below) | `clk` port skew 20.6 ps at SS; worst `clk` slew 112.2 ps at SS |
| Bench, coverage, mutants | as for release 1.1 | every run passes, gate-level runs pass, 99.6% and 99.1%, 29 of 30 and 19 of 20 mutants (b03) | every run passes, gate-level runs pass, 99.6% and 99.1%, 29 of 30 and 19 of 20 mutants (b03) |

Run r13 (`runs/r13_reset_fix_build.rst`) had built and signed off the same scripts and RTL before (setup +28.6
ps and hold +1.8 ps on the base, +41.1 and +2.0 ps on the derivative). Run r14's routed databases already differ
from r13's, so the build does not repeat yet (below).

## Release 1.1

Release 1.1 is commit f7b55e1. It differs from commit 2a6a82e only by the record that the `make signoff` of
2a6a82e wrote (`runs/signoff.csv`, which gained the grade's rows), so its build is that of 2a6a82e (runs r09, e03
and g03). The release runs of the sign-off command (`--release`) of the three levels passed from a checkout of
f7b55e1 on that build (`runs/rel11_release.rst`). It holds the 770 MHz base (`tudela_ir`), the 800 MHz ECO
revision (`tudela_ir_eco`, round 1) and the 833 MHz grade (`tudela_ir_g833`, round 2). Its RTL has the reset
fault of design review T-2: `in_ready` is a plain register, so a descriptor offered at the 3rd `clk` edge after
`rst_n` falls is taken and lost. Its base and ECO databases
and views are those of release 1.0.1, apart from the dates in GDS and SPEF.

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
base (runs r13 and r14, which differ), and release 1.1's databases are rebuilt from commit 2a6a82e. Floorplan, macros, pins, power grid
and margins are unchanged. The 800 MHz and 833 MHz work is a set of ECO rounds on the base's final database
(`eco/`); every round script runs on the mended base as well, so none is left outside the build.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design review table
(`doc/design_review.rst`), the full-size RTL, the self-checking testbench with its reference model, the constraints
for modes `func` and `shift`, the flow from synthesis through scan, placement, clock trees, routing, post-route
repair, fill and GDS to the hand-off views, the sign-off of the 770 MHz base, of the 800 MHz ECO revision and of
the 833 MHz grade (runs r09, e03 and g03), their views (`make views`: GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF, SDC of each mode, pin order), the ECO size and frozen-shape checks, and a build that repeats: three builds
from empty folders (runs r07, r08 and r09) gave byte-equal databases from synthesis to ECO round 1, and two (runs
g02 and g03) byte-equal databases of the grade's round 2, with the flow of release 1.1 (but see runs r12 and r14 under
open). The engine's stage
registers stay without clock gates, settled by measurement in `doc/plan.rst`, section 8. The project's own checks
(floorplan and chains, scan shift simulation, four-state simulation, layout report, clock-tree check, ECO size,
frozen shapes) each fail on their bad input (`make checks-bad`, `make check-clock-tree-bad`, `make
check-eco-size-bad`, `make check-frozen-shapes-bad`). The bench's `reset_alone` holds `in_valid` at 1 through
`rst_n` pulses that fall between edges, and fails the RTL before the `in_ready` fix (run b03).

The 833 MHz grade is one round (`eco/g833_round_2.tcl`) on ECO round 1. It swapped to SLVT the 250 cells that
the most failing endpoints at 1.2 ns share and added one hold buffer, which took WNS from -39.7 to +10.4 ps (runs
g01 and g02). Sizing, buffering and moves, planned as later rounds, were not needed.

The 48-queue derivative `tudela_ir_q48` is closed at its targets, not yet released: it passed its sign-off at
800 MHz with every project check and its outline goal (run q04), its testbench runs every
test at 48 and at 64 queues (run b02), and CI runs its bench, coverage, mutants, early flow and checks beside the
base's. Its stages run the shared scripts with its own settings (`flow/tudela_ir_q48.tcl`, read by
`flow/level.tcl`), its tree stage places an entry buffer beside the `clk` and `cfg_clk` pins
(`flow/clock_entry.tcl`), and the heavy stages of all levels run one at a time under a lock in the Makefile. The
clock-tree check reads the SDC at the period of the level that it judges, states that period in its report, and
gives the load of each clock pin.

Open:
- The grade of the mended RTL is not signed off, and its row of `runs/signoff.csv` is still that of release 1.1. Run r14 built the base and the derivative with 0 violations and signed them off
  (above), but its ECO round 1 met a pin without access (DRT-1231) in its incremental routing, and the routing
  started again in the same session left 10 violations after 64 iterations, so the build stopped there
  (`runs/r14_mended_build.rst`). An ECO round now ends its session on DRT-1231 and runs again in a new one
  (`eco/access.tcl`, `eco/run_round.sh`). With it, ECO round 1 on run r14's base (run e05) ended its first session on DRT-1231 on net `_42505_`,
  and its second session routed with 0 violations; `tudela_ir_eco` then gave SIGNOFF PASS (above). The grade's
  round 2 on it had not ended at this commit.
- Release 1.2 is not declared. The flow now runs every repair on one thread, which run r12 named as the cure for
  its tree stage's two possible databases (four repeats of r13's base tree stage were byte-equal), and the RTL has
  changed, so no build from main can be byte-equal to release 1.1. A release of the mended design needs a build
  from an empty folder with SIGNOFF PASS on all four levels, and the release runs.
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
  derivative). Run r13's build folder was gone, so the first stage that differs was not found.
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
- Hold at FF is small: +2.2 ps on the base, +2.4 ps on the ECO revision, +2.1 ps on the grade and +2.0 ps on the
  derivative, since the repairs aim at 2 ps on extracted parasitics. It meets the specification with its 8 ps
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
  repair now runs on one thread; five runs of r13's base tree stage gave one database, but the whole build of run
  r14 did not repeat run r13's (Open). Setting `ECO_THREADS` changes ECO round 1's thread count and therefore its result.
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
