========
Run log
========

Each row below is one run of the flow that decided something. Figures are at SS (0.63 V, 100 C) with 5% OCV,
10% on the macros, and the setup uncertainty of the sign-off limits. Placement runs have ideal clocks, so their
slack leaves out clock skew; routed runs are timed with parasitics extracted from the layout. The macro views are typical only, so every slack that crosses a macro is an
estimate. Each run has a short record beside this file.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 12 10 10 10 8 10 18

   * - Run
     - Commit
     - Stage
     - WNS 1.25 / 1.2987 ns (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - 08927ed
     - placement
     - +14.1 / +62.8
     - 0
     - not timed
     - 0
     - not run
     - 8,035
     - ``r01_first_placement.rst``
   * - r02
     - f04b82b
     - placement, scan chains
     - +0.5 / +49.2
     - 0
     - not timed
     - 0
     - not run
     - 7,975
     - ``r02_scan_stitched.rst``
   * - r03
     - 7ff1581
     - routed, GDS (trial, no scan chains)
     - -0.9 / +23.5
     - -0.9 / 0
     - -3.3 at FF
     - 0
     - 0
     - 8,461
     - ``r03_trial_route.rst``
   * - r04
     - 34f85ec
     - clock tree, scan chains (routing not finished)
     - +3.8 / +42.1
     - 0
     - +11.7 at FF
     - 
     - 
     - 8,849
     - ``r04_tree_with_chains.rst``
   * - r05
     - 671aad8
     - ``make signoff`` from a clean clone: routed, GDS, views, whole sign-off run
     - -26.0 / +22.7
     - -53.1 / 0
     - +6.3 at FF
     - 0
     - 0
     - 9,129
     - ``r05_first_signoff.rst``
   * - r06
     - c6c15d6
     - restitched chains, post-route repair: routed, GDS, views, whole sign-off run
     - +3.2 / +51.9
     - 0 / 0
     - +3.3 at FF
     - 0
     - 0
     - 8,405
     - ``r06_lean_base.rst``
   * - e01
     - b57bd0f
     - ECO round 1 on the frozen base: 35 threshold swaps, incremental route, GDS, sign-off at 1.25 ns
     - +13.4 / not timed
     - 0 / 0
     - +3.3 at FF
     - 0
     - 0
     - 8,405
     - ``e01_eco_round_1.rst``
   * - r07
     - 4420dd3
     - ``make signoff`` from a fresh clone with an empty build folder, after the fixes for repeatable builds: routed, GDS, views, whole sign-off run
     - -10.0 / +38.7
     - -26.6 / 0
     - +2.2 at FF
     - 0
     - 0
     - 8,409
     - ``r07_repeatable_build.rst``
   * - e02
     - 4420dd3
     - ECO round 1 on r07's base in the same build: 29 threshold swaps and one buffer, incremental route, GDS, sign-off at 1.25 ns
     - +10.3 / not timed
     - 0 / 0
     - +2.4 at FF
     - 0
     - 0
     - 8,409
     - ``e02_eco_round_1.rst``
   * - r08
     - 4420dd3
     - second build from another empty folder, through ECO round 1, compared with r07 and e02 file by file
     - as r07 (equal databases)
     - as r07
     - as r07
     - 0
     - 0
     - 8,409
     - ``r07_repeatable_build.rst``
   * - g01
     - 4420dd3
     - paths of e02 at 1.2 ns and a timing-only trial of the 833 MHz round's swaps (no routing, no sign-off)
     - -39.7 at 1.2 ns, +10.6 after 250 swaps
     - -9,329.7 at 1.2 ns
     - +1.6 at FF after the swaps
     - not run
     - not run
     - 8,409
     - ``g01_833_paths.rst``
   * - g02
     - e301d5a
     - 833 MHz round 2 on e02 in the build of release 1.0.1: 250 SLVT swaps by shared failing endpoints, one hold buffer, incremental route, GDS, sign-off at 1.2 ns without a record row
     - +10.4 at 1.2 ns
     - 0
     - +2.1 at FF
     - 0
     - 0
     - 8,409
     - ``g02_833_round_2.rst``
   * - r09
     - 2a6a82e
     - ``make signoff`` of all three levels from a fresh clone with an empty build folder, base
     - -10.0 / +38.7 (equal to r07)
     - -26.6 / 0
     - +2.2 at FF
     - 0
     - 0
     - 8,409
     - ``r09_release_1_1.rst``
   * - e03
     - 2a6a82e
     - ECO round 1 in the build of r09 (equal to e02)
     - +10.3 / not timed
     - 0 / 0
     - +2.4 at FF
     - 0
     - 0
     - 8,409
     - ``r09_release_1_1.rst``
   * - g03
     - 2a6a82e
     - 833 MHz round 2 in the build of r09 (equal to g02), sign-off at 1.2 ns with its record row
     - +10.4 at 1.2 ns
     - 0
     - +2.1 at FF
     - 0
     - 0
     - 8,409
     - ``r09_release_1_1.rst``
   * - r10
     - 77857d3
     - stamps of the release 1.1 build (r09, e03, g03) under the derivative's scripts: nothing rebuilt
     - equal to r09
     - equal to r09
     - equal to r09
     - not run
     - not run
     - 8,409
     - ``r10_released_stamps.rst``

The runs of the 48-queue derivative ``tudela_ir_q48`` are listed in the table below. It is signed off at 1.25 ns
and placed and repaired against 1.2 ns, so its slack is given at both periods, at SS, with hold at FF and SS.

.. list-table::
   :header-rows: 1
   :widths: 7 9 22 14 14 12 8 6 8 10

   * - Run
     - Commit
     - Stage
     - WNS 1.2 / 1.25 ns (ps)
     - TNS 1.2 / 1.25 ns (ps)
     - Hold FF / SS (ps)
     - SLVT
     - DRC
     - Cell area (um2)
     - Record
   * - q01
     - 77857d3
     - placement, outline scaled from the base
     - +2.0 / +52.0
     - 0 / 0
     - not timed
     - 0.0%
     - not run
     - 6,773
     - ``q01_first_placement.rst``
   * - q01
     - 77857d3
     - clock trees and repair
     - +1.1 / +28.0
     - 0 / 0
     - -0.1 / +12.9 at 1.25 ns
     - 0.0%
     - not run
     - 7,088
     - ``q01_first_placement.rst``
   * - q02
     - fa57443
     - placement, outline from q01
     - +14.8 / +64.8
     - 0 / 0
     - not timed
     - 0.0%
     - not run
     - 6,766
     - ``q02_derivative_signoff.rst``
   * - q02
     - fa57443
     - clock trees and repair
     - +2.0 / +44.7
     - 0 / 0
     - +1.9 / +11.8 at 1.25 ns
     - 0.0%
     - not run
     - 7,083
     - ``q02_derivative_signoff.rst``
   * - q02
     - fa57443
     - detailed route, post-route repair, fill
     - 0.0 / +35.5
     - 0 / 0
     - +2.1 / +17.1
     - 0.1%
     - 0
     - 7,092
     - ``q02_derivative_signoff.rst``
   * - q02
     - 555bee5
     - sign-off at 1.25 ns with its record row, SIGNOFF PASS
     - not timed / +35.0
     - not timed / 0
     - +2.1 / +17.1
     - 0.1%
     - 0
     - 7,092
     - ``q02_derivative_signoff.rst``
   * - q03
     - a8e1fb2
     - ``make -j2 signoff`` of all four levels from an empty build folder (run r11), sign-off at 1.25 ns; databases equal to q02
     - not timed / +35.0
     - not timed / 0
     - +2.1 / +17.1
     - 0.1%
     - 0
     - 7,092
     - ``r11_four_levels.rst``
   * - q04
     - 604e486
     - clock entry: tree stage onwards on q02's build, clock trees and repair
     - +2.0 / +44.7
     - 0 / 0
     - +1.9 / +7.5 at 1.25 ns
     - 0.0%
     - not run
     - 7,083
     - ``q04_clock_entry.rst``
   * - q04
     - 604e486
     - detailed route, post-route repair, fill
     - +0.2 / +50.2
     - 0 / 0
     - +2.0 / +13.8
     - 0.2%
     - 0
     - 7,093
     - ``q04_clock_entry.rst``
   * - q04
     - a5f24e4
     - views and sign-off at 1.25 ns with the outline goal, SIGNOFF PASS
     - not timed / +50.2
     - not timed / 0
     - +2.0 / +13.8
     - 0.2%
     - 0
     - 7,093
     - ``q04_clock_entry.rst``
   * - q06
     - a5f24e4
     - trial: clock entry with repeaters on its wires, tree stage only (``q06_entry_repeaters.tcl``); not routed, not released
     - +2.0 / +44.7
     - 0 / 0
     - +1.9 / +9.7 at 1.25 ns
     - 0.0%
     - not run
     - 7,081
     - ``q04_clock_entry.rst``
   * - q07
     - a5f24e4
     - trial: as q06 with chains of equal length (``ENTRY_BALANCED=1``), tree stage only; not routed, not released
     - +2.0 / +44.7
     - 0 / 0
     - +1.9 / +16.9 at 1.25 ns
     - 0.0%
     - not run
     - 7,083
     - ``q04_clock_entry.rst``
   * - q08
     - 96308b2
     - q07's balanced repeaters in the tree stage, from the tree stage on q04's build: routed, views, sign-off at 1.25 ns: SIGNOFF FAIL (repeaters and nets of one name, refused by Yosys); the flow went back to q04's tree stage
     - -9.0 / +41.0
     - -10.6 / 0
     - +2.1 / +13.2
     - not read
     - 0
     - 7,093
     - ``q04_clock_entry.rst``
   * - q05
     - a5f24e4
     - ``make -j2 signoff`` of all four levels from an empty build folder (run r12): the derivative through its views (flow's final report); the run stopped before any sign-off. Tree stage numbered differently from q04's
     - +0.7 / +50.7
     - 0 / 0
     - +2.0 / +13.7
     - not run
     - not run
     - not read
     - ``r12_four_levels.rst``
   * - r13
     - 7c8769b
     - ``make -j2 signoff`` of all four levels from an empty build folder, with the ``in_ready`` fix: the base's final database (flow's final report), the whole block routed again after post-route repair
     - +1.4 / +28.8
     - 0 / 0
     - +1.8 at FF, +11.5 at SS
     - 0
     - 0
     - 8,495
     - ``r13_reset_fix_build.rst``
   * - q09
     - 7c8769b
     - the derivative of run r13 (flow's final report at 1.25 and 1.2 ns)
     - +41.1 at 1.25; -8.9 at 1.2
     - 0 / -16.9
     - +2.0 at FF, +12.5 at SS
     - 0
     - 0
     - 7,077
     - ``r13_reset_fix_build.rst``
   * - r14
     - ba9471c
     - ``make -j2 signoff`` of all four levels from an empty build folder, the second with the ``in_ready`` fix: the base's final database (flow's final report); SIGNOFF PASS. The build stopped in ECO round 1 (run e05)
     - -1.0 / +23.4
     - -1.5 / 0
     - +1.7 at FF, +11.5 at SS
     - 0
     - 0
     - 8,496
     - ``r14_mended_build.rst``
   * - q10
     - ba9471c
     - the derivative of run r14 (flow's final report at 1.25 and 1.2 ns); SIGNOFF PASS
     - +39.7 at 1.25; -10.3 at 1.2
     - 0 / -18.5
     - +0.9 at FF, +12.8 at SS
     - 0
     - 0
     - 7,077
     - ``r14_mended_build.rst``
   * - e05
     - 2e05798
     - ECO round 1 on run r14's base in two sessions: the first met DRT-1231 and ended, the second routed with 0 violations (flow's report, at 1.25 ns); SIGNOFF PASS
     - +9.1 / -
     - 0 / -
     - +0.4 at FF, +10.9 at SS
     - 0
     - 0
     - not read
     - ``r14_mended_build.rst``
   * - g05
     - 2e05798
     - 833 MHz round 2 on run e05 in the build of r14, in one session (flow's report at 1.2 ns); sign-off at 1.2 ns with its record row; SIGNOFF PASS
     - +12.1 at 1.2 ns
     - 0
     - +2.3 at FF, +10.8 at SS
     - 0
     - 0
     - 8,498
     - ``r14_mended_build.rst``
   * - p01
     - ba9471c
     - the base's stages from synthesis to the final stage run again, one at a time, from run r14's own inputs on the same machine, outputs compared with r14's: equal up to detailed placement and in the routing, post-route and final stages (GDS and SPEF apart from their dates); the tree stage gave another database in one of three runs (same DEF, four hold buffers created in another order); the derivative's tree stage, once, equal
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - ``r14_mended_build.rst``

The base, ECO round 1 and the grade's round 2 of run r11 (runs r11, e04 and g04, ``r11_four_levels.rst``) are
byte-equal to those of runs r09, e03 and g03, and each gave SIGNOFF PASS with its record row. Run r12 (commit
a5f24e4, ``r12_four_levels.rst``) stopped in the base's post-route stage on pins without access (DRT-1231): its
base tree stage had numbered four new nets and four new buffers in another order than r09's, and its routing
diverged; 27 runs of its base tree stage from its placement traced this to the setup repair on eight threads, which gave
one of two databases, while eight runs with it on one thread gave one database.

The bench, coverage and mutant runs on the RTL are recorded in ``b01_bench_mutants.rst`` and, at both sizes, in
``b02_bench_q48.rst`` and, for the RTL with the ``in_ready`` fix, in ``b03_reset_inflow.rst``, with its rate probe, the release runs of
each level in ``rel1_release.rst`` (release 1.0), ``rel101_release.rst`` (release 1.0.1) and ``rel11_release.rst``
(release 1.1), and the paths and plan of the 833 MHz grade in ``g01_833_paths.rst``.
``signoff.csv`` is generated by the sign-off command (``SIGNOFF_ARGS=--record``), here from the build of run r14
for ``tudela_ir`` and of run q10 for ``tudela_ir_q48`` (``make signoff-level`` and ``make q48-signoff-level`` on
that build), and of runs e05 for ``tudela_ir_eco`` and g05 for ``tudela_ir_g833`` (their sign-offs with ``--record`` on
that build). Its ``record`` check compares later runs with it.
The check-clock-tree bad case of commit 1cfe4b1 is recorded in ``c01_clock_check_bad.rst``.
The layout pictures (``r01_place.png`` and later ones) are generated by ``flow/picture.py`` from the run's DEF and
copied here.
