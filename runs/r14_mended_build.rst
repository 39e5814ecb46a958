=========================================================
r14 Second build of the mended RTL from an empty folder
=========================================================

Run r14 is one ``make -j2 signoff SIGNOFF_ARGS=--record`` of commit ba9471c in a fresh clone whose build folder
was empty, started at 15:21 on 27 December, after the machine had been restarted without run r13's build folder. It is the first
whole build with the one-thread repairs and the post-route stage that routes the whole block, and it builds the
same scripts and RTL as run r13 (whose stages before post-route ran at commit 43edf8f with files that those
stages do not read changed since). The base is run r14, the derivative run q10, the ECO revision run e05 and the grade run g05.

Builds
======

Both levels routed with 0 violations in the routing stage and again in the post-route stage, which routed the
whole block from its guides. The base's post-route detailed routing took 54.5 minutes (7 iterations, peak
25.3 GB), against 26 minutes in run r13, while the derivative's sign-off ran beside it. The figures of the flow's
reports are listed in the table below, with run r13's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flow's report
     - r14 / q10
     - r13 / q09
   * - base at 1.25 ns, extracted, before post-route repair (SS setup, SS hold, FF hold)
     - -5.2, +12.7, -0.0 ps
     - -3.7, +12.9, -0.0 ps
   * - base post-route repair
     - 56 cells added (50 hold buffers), 3 resized
     - 47 added (41 hold buffers), 3 resized
   * - base final at 1.2987 ns, setup and FF hold
     - +23.4, +1.7 ps; 51,945 cells
     - +28.8, +1.8 ps; 51,936 cells
   * - derivative at 1.2 ns, extracted, before post-route repair
     - -10.6, +12.6, -0.1 ps
     - -10.7, +12.2, -1.6 ps
   * - derivative final at 1.25 ns, setup and FF hold
     - +39.7, +0.9 ps
     - +41.1, +2.0 ps

Both levels differ from run r13 already in their routed databases, before any post-route repair. Run r13's build
folder no longer exists, so the databases were not compared and the first stage that differs is not known. The
synthesized netlists have the same cell counts (47,130 and 39,783). The one-thread repairs made one tree-stage
database in repeated runs on one machine (run r13); whether the difference comes from an earlier stage, from
the routing stages or from the other machine was not read.

Sign-off of the base and the derivative
=======================================

The derivative and the base were signed off on this build while its later stages ran: ``make q48-signoff-level
SIGNOFF_ARGS=--record`` from 18:27 and ``make signoff-level SIGNOFF_ARGS=--record`` from 19:33, each with a lock
file of its own (``HEAVY_LOCK``) and ``SIGNOFF_JOBS=4``, so that they ran beside the post-route stage and ECO round
1. The command's last lines::

    SIGNOFF PASS tudela_ir_q48: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tudela_ir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check (scan shift, four-state simulation, layout report, clock-tree check) passed on both. The
figures are listed in the table below; those of the command come from its report.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Base, r14
     - Derivative, q10
   * - setup at SS
     - +23.4 ps at 1.2987 ns
     - +39.7 ps at 1.25 ns
   * - hold at FF and SS
     - +1.7 and +11.5 ps
     - +0.9 and +13.5 ps
   * - cells synthesized, routed (layout report)
     - 47,130 and 51,945
     - 39,783 and 44,403
   * - die, utilization with the tree and repair
     - 24,547 um2, 51.8%
     - 19,963 um2 (goal passed), 53.4%
   * - static drop, worse rail
     - 1.00% (VSS)
     - 0.74% (VSS)
   * - power at TT, ``workload``
     - 96.1 mW at 770 MHz (75.4 mW in the macros)
     - 82.4 mW at 800 MHz (64.4 mW in the macros)
   * - ``clk`` at SS, clock-tree check: worst slew, insertion, skew
     - 242.7 ps at ``clkbuf_0_clk/A``, 293.2 to 339.5 ps, 46.3 ps
     - 112.2 ps at ``clkbuf_0_clk_entry/A``, 238.0 to 288.2 ps, 50.2 ps
   * - ``clk`` port's wire
     - 26.0 fF to two buffers 111.7 and 171.9 um from the pin
     - entry buffer beside the pin
   * - SLVT share (layout report)
     - 0.1%
     - 0.2%

The base's ``clk`` root buffer takes 242.7 ps of slew at SS from the port's 26.0 fF of wire, against 73.2 ps
and 12.5 fF on the base of release 1.1 (clock-tree check on run r11's base). It is within the 320 ps limit and
counted in insertion and skew, and the sign-off's slew check at the sinks passes (50.0 ps of 60 at TT). The
derivative's entry buffer (``flow/clock_entry.tcl``) is not applied to the base.

ECO round 1
===========

ECO round 1 ran on the base's final database from about 19:30. Its repair added 9 cells and resized 4 (setup from -1.0
to +10.1 ps at 1.25 ns, FF hold from +1.7 to +2.2 ps, with estimates for the changed nets). Its incremental
detailed routing went from 71 to 10 violations and then stopped on a pin without access (DRT-1231) on
``u_elig.prep_arrival[4]$_DFF_P_/D``. The round took that net's wires off and routed again in the same
session, which ran all 64 iterations and left 10 violations, so the round stopped with an error and the build
with it::

    drc_violations     10
    Error: round_1.tcl, 170 detailed routing left 10 violations, see build/tudela_ir_eco/reports/round_1_drc.rpt

This is the failure that run r13 saw in the post-route stage: a detailed routing started again in one session
after DRT-1231 does not reach 0. The commit of this record makes an ECO round route again in a new session instead
(``eco/access.tcl``, ``eco/run_round.sh``): the nets of the pins that DRT-1231 names are listed in
``round_N_access_nets.txt``, the session ends with status 3, and the round runs again from its start, taking
the listed nets' wires off before the new session's first detailed routing.

Run e05 is ECO round 1 again on the same base database with these two files, started at 20:32. Its first
session made the same repair (9 added, 4 resized, setup +10.1 ps and FF hold +2.2 ps with estimates), met
DRT-1231 on the same pin, listed its net ``_42505_`` and ended with status 3. The second session made the same
repair, took the wires off ``_42505_`` and started its detailed routing at 21:11. That routing, the session's
first, met no pin without access and went from 71 to 10, 10 and 0 violations in four iterations. The round took
4,478 s for both sessions. Its report, on extracted parasitics::

    start           SS setup     -1.0       -1.5  hold     11.5        0.0  FF setup    273.4        0.0  hold      1.7        0.0
    repaired        SS setup     10.1        0.0  hold     11.5        0.0  FF setup    274.0        0.0  hold      2.2        0.0
    rerouted        SS setup      9.1        0.0  hold     11.5        0.0  FF setup    274.0        0.0  hold      0.4        0.0
    cells_added        9
    cells_resized      4
    cells              51954
    slvt_share         0.0007 (36 cells)
    drc_violations     0

The lookup of a pin's net in ``eco/access.tcl`` repeats that of ``reroute_changes`` in ``flow/incremental.tcl``,
which is left unchanged because the post-route stage hashes it and would lay out the signed-off base and
derivative again.

The ECO revision's views were written at 21:56. Its sign-off ran on them with the commands of ``make
signoff`` for round 1 (``signoff run signoff/tudela_ir_eco.toml -D round=1 --record`` with a lock file of its own
and 4 jobs, then the project checks), beside the grade's round 2. The command's last line::

    SIGNOFF PASS tudela_ir_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +9.1 ps at 1.25 ns, hold +0.4 ps at FF and +13.4 ps at SS, 1.00% static drop, 98.6 mW at
TT in ``workload`` at 800 MHz, and the frozen check (logic, ports, pins, pin order, outline) passed with 0 changes.
Every project check passed on it: scan shift, four-state simulation, layout report, clock-tree check at
1.25 ns, ECO size (13 cells touched, 0.03%, limit 2,077) and frozen shapes.

The 833 MHz grade, run g05
==========================

The grade's round 2 (``eco/g833_round_2.tcl``, with ``eco/access.tcl`` and ``eco/run_round.sh`` of commit 2e05798)
ran on run e05's round 1 from 21:56, beside the ECO revision's sign-off. It swapped 150 cells to SLVT by shared
failing endpoints and added 17 hold buffers, met no pin without access, and routed with 0 violations in its
first session; the round took 2,503 s. Its report, on extracted parasitics at 1.2 ns::

    start           SS setup    -40.9   -13044.9  hold     10.9        0.0  FF setup    257.2        0.0  hold      0.4        0.0
    repaired        SS setup     12.0        0.0  hold     10.9        0.0  FF setup    266.6        0.0  hold      2.4        0.0
    rerouted        SS setup     12.1        0.0  hold     11.0        0.0  FF setup    267.0        0.0  hold      2.3        0.0
    cells_added        17
    cells_resized      150
    cells              51971
    slvt_share         0.0036 (186 cells)
    drc_violations     0

Its views were written at 22:45. Its sign-off (``make signoff-g833 SIGNOFF_ARGS=--record``) had passed the
equivalence check when it was ended at 22:55 with the session, before any verdict. The same command ran again on
the same build (round and views unchanged, ``SIGNOFF_JOBS=8``) from 23:41 on 27 December to 00:15. The
command's last line::

    SIGNOFF PASS tudela_ir_g833: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +12.1 ps at 1.2 ns, hold +2.3 ps at FF and +10.8 ps at SS, 1.00% static drop, 101.3 mW at TT
in ``workload`` at 1.2 ns, and the frozen check passed with 0 changes. Every project check passed: scan shift,
four-state simulation of RTL and netlist, layout report (51.8%, SLVT share 0.4% of 51,971 cells), clock-tree check
at 1.2 ns (``clk`` worst slew 242.7 ps, insertion 290.7 to 339.5 ps, skew 48.8 ps at SS), ECO size over both
rounds (26 added and 154 resized, 180 of 51,945 cells, 0.35%, limit 2,077) and frozen shapes (12 macros, 30,859
VDD and 31,508 VSS shapes as in the base).

Stage repeat, run p01
=====================

On 27 December, beside the grade's sign-off, the base's stages were run again one at a time in another clone of
commit ba9471c on this machine, each from run r14's own input files (copied from r14's build folder), and each
output was compared byte for byte with r14's before r14's own output was put back for the next stage::

    SAME 1_synth.v
    SAME 2_1_floorplan.odb
    SAME 2_2_scan.odb
    SAME 2_3_pdn.odb
    SAME 3_1_place_global.odb
    SAME 3_place.odb
    DIFF 4_cts.odb

The two tree-stage databases differ in 130 bytes. Their DEF files are byte-equal and their logs differ only in
run times. A dump of every net's pins and every instance, in database order, differs in four instances and their
output nets only, ``hold9586`` to ``hold9589`` on the ``tod`` input nets, which stand in another order, and in the
order of the VDD and VSS pins that follow from it; sorted, the dumps are equal. These four are among the 1,377
buffers of the stage's hold repair, which runs on one thread. Global routing visits nets in database order, so the
routing that follows can differ. Which part of the repair orders them is not traced.

On 28 December, in the same clone, the routing stage ran again from r14's own tree-stage database (00:09 to 01:12,
12 threads, beside the CI run of commit a59650d): its global-route and routed databases were byte-equal to
r14's (``SAME 5_1_groute.odb``, ``SAME 5_route.odb``), with the same violation counts in every iteration. The
base's tree stage then ran twice more from r14's placement, each in a folder of its own, beside the post-route
stage's repeat; both gave r14's database byte for byte, and so differ from the first repeat's. The derivative's
tree stage, run once from q10's placement, gave q10's database byte for byte. So the tree stage gives r14's
database in two of three runs on this machine, and the other database in one, which ran beside an 8-job sign-off
run; what decides it is not known.

The post-route stage then ran again from the repeated routed database (01:32 to 02:38), and the final stage from
its output (02:52 to 03:00). The post-route and final databases and the final DEF were byte-equal to r14's
(``SAME 5_3_post_route.odb``, ``SAME 6_final.odb``, ``SAME 6_final.def``). The final SPEF differs only in its
``*DATE`` line, and the final GDS only in the dates of its library and structure headers: its 11,220,012 records
are equal with those dates left out.

What the run leaves
===================

- ``tudela_ir`` and ``tudela_ir_q48`` are signed off on the mended RTL from this build, and their rows of
  ``runs/signoff.csv`` are renewed from it.
- ``tudela_ir_eco`` is signed off on the mended RTL (run e05), and its row of ``runs/signoff.csv`` is renewed.
- ``tudela_ir_g833`` is signed off on the mended RTL (run g05), and its row of ``runs/signoff.csv`` is renewed.
- Runs r13 and r14 differ, so the repeat of a whole build is not shown. Run again from r14's inputs, every stage
  up to detailed placement and the routing, post-route and final stages repeated byte for byte (GDS and SPEF
  apart from their dates), and the base's tree stage gave another database in one of three runs (run p01).
