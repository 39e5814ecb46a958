====================================================
q02 The 48-queue derivative to GDS and its sign-off
====================================================

The run of ``tudela_ir_q48`` through every stage with the outline sized in run q01, from the settings of commit
fa57443 with ``make q48-level-views``, and its sign-off with ``make q48-signoff-level SIGNOFF_ARGS=--record`` on
that build from commit 555bee5. Every stage was built anew, since the outline changed the inputs of all of them.
The views stage was run twice: the first run stopped because its corner sessions read the base's settings, which
commit 555bee5 fixed (``flow/level_openroad``).

Timing by stage
===============

The flow synthesizes, places and repairs against 1.2 ns and reports each stage also at the sign-off period of
1.25 ns, at SS with scan flops, clock gates, 5% OCV, 10% on the macros and 39 ps of setup uncertainty. Placement
has ideal clocks, and the routed stages are timed on extracted parasitics. The figures are listed in the table
below (``reports/3_place.txt``, ``4_cts.txt``, ``5_route.txt``, ``5_3_post_route.txt`` and ``6_final.txt``).

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 16 12 10

   * - Stage
     - WNS / TNS at 1.2 ns (ps)
     - WNS / TNS at 1.25 ns (ps)
     - Hold FF / SS (ps)
     - SLVT share
     - Cells
   * - placement
     - +14.8 / 0
     - +64.8 / 0
     - not timed
     - 0.0%
     - 42,618
   * - clock trees and repair
     - +2.0 / 0
     - +44.7 / 0
     - +1.9 / +11.8
     - 0.0%
     - 44,691
   * - global route, after repair
     - -10.1 / -315.8
     - not reported
     - +3.6 / +19.1
     - not reported
     - 44,787
   * - detailed route, extracted
     - -4.0 / -5.4
     - not reported
     - -0.5 / +14.0
     - not reported
     - 44,787
   * - post-route repair, rerouted
     - 0.0 / 0
     - not reported
     - +2.3 / +21.0
     - not reported
     - 44,795
   * - final, with fill
     - 0.0 / 0
     - +35.5 / 0
     - +2.1 / +17.1
     - 0.1%
     - 44,795

Placed timing at 1.25 ns was +64.8 ps and after the tree +44.7 ps, well inside the 5% of the period (62.5 ps) that
the plan allows before routing. Post-route repair resized two cells to a lower threshold voltage and added seven
hold buffers and one slew buffer, and rerouting left no violation. The lead of 50 ps kept +35.5 ps at 1.25 ns
after routing, where the base's flow without it ended at -10.0 ps.

Global routing had no overflow, with 39.9% of the M2 and 40.0% of the M3 capacity in use
(``reports/5_1_groute.txt``).

Sign-off
========

The command gave ``SIGNOFF PASS tudela_ir_q48: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` with the figures below::

    figures: bench_enqueue_mfps=746.6 bench_release_mfps=713.4 bench_cycles=4925 synth_cells=40762
    die_area_um2=19963 core_area_um2=18736 cell_area_um2=7091.7 wire_length_um=4.1951e+05 power_mw=82.484
    period_ns=1.25 setup_slack_ns=0.03496 hold_slack_ns=0.002064 timed_endpoints=37071 exceptions=11

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup at SS, 1.25 ns, modes func and shift
     - +35.0 ps, TNS 0; +4,149 ps in shift
   * - hold at FF, TT and SS
     - +2.1, +6.9 and +17.1 ps
   * - die and core
     - 172.746 x 115.56 um (19,963 um2), core 168.426 x 111.24 um
   * - utilization, cells, taps and macros over the core
     - 53.5% (project layout report 0.535 with the tree and repair)
   * - row utilization: bus band, logic channel, macro rows
     - 0.648, 0.583, 0.290
   * - static drop, worse rail
     - 0.74% (5.2 mV)
   * - power at TT in ``workload`` at 800 MHz
     - 82.5 mW, 64.4 mW of it in the macros (estimate: typical-only macro view)
   * - ``clk`` insertion at SS, TT and FF (mean)
     - 252.7, 187.6 and 153.2 ps
   * - ``clk`` skew and port-register skew at SS
     - 41.0 ps and 15.6 ps
   * - workload at ``+period_ns=1.25``
     - 746.6 M/s enqueue and 713.4 M/s release
   * - coverage, mutants
     - 99.6% lines, 99.1% branches; 29 of 30 and 19 of 20
   * - router violations, wire length
     - 0, 419,505 um

Every project check passed on the final netlist and layout: the scan shift through all ten chains (chains 0 to 7
of 916 or 917 flops on ``clk``, chain 8 of 1,090 on ``bus_clk``, chain 9 of 87 on ``cfg_clk``), the four-state
simulation of the RTL, the synthesized and the final netlist, the floorplan and chain check (ten macros), the
layout report at 1.25 ns (WNS +35.0 ps, 40 instances under 50 ps, SLVT 0.1%) and the clock-tree check at every
corner and mode (``clk`` worst slew 181.4 ps at the root buffer's input against 320 ps, skew 45.5 ps at SS).

.. image:: q02_final.png
