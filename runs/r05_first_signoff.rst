==================================
r05 First whole sign-off run
==================================

``make signoff`` of commit 671aad8, run in a fresh clone of the repository with an empty build folder, on 8
threads and 12 for routing. It built every stage from synthesis to GDS and the hand-off views, ran the sign-off
command on the final database and netlist in modes ``func`` and ``shift`` at SS, TT and FF, and then the scan
shift simulation, the four-state simulation and the layout report. The RTL is that of commit 3a79bc1, which is
frozen with this run. The stage run times were as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Time (s)
   * - synthesis to placement
     - 620
   * - clock tree
     - 243
   * - global route, repair and detailed route
     - 9,763
   * - fill, GDS and parasitics
     - 268
   * - hand-off views
     - 239
   * - sign-off command
     - about 710

Stages
======

The placement and the clock tree equal run r04. Global routing had no overflow (M2 40.0%, M3 39.9% used). Its
repair against 1.25 ns took SS setup from -56.2 to -26.3 ps and inserted 3,780 hold buffers, which left FF hold
at +8.7 ps against the 20 ps margin. Detailed routing went from 25,209 violations after its first pass to 0 after
its ninth, in 8,875 s. From the sixth pass on it worked on 2 or 3 spacing violations on M3 and M6 beside the
``entry_clk`` nets of head-store entries 38 and 43 (about x = 154 to 165 um, y = 22 to 26 um), one tile at a
time on one thread. The figures of the flow's own final report (``6_final.txt``) are listed below (worst slack in
ps, extracted parasitics).

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Stage
     - SS setup, 1.25 ns
     - SS setup, 1.2987 ns
     - SS hold
     - FF hold
   * - tree, repaired and legalized
     - +3.8
     - +42.1
     - +30.3
     - +11.7
   * - global route, repaired
     - -26.3
     -
     - +35.3
     - +8.7
   * - final
     - -26.0
     - +22.7
     - +9.5
     - +7.0

The final database has 61,299 cells (and 305,296 fill cells), 9,129.3 um2 of cell area, 54.5% utilization of the
core, and 498.6 mm of signal wire. The routed layout is ``r05_final.png``.

Sign-off command
================

The command's verdict was SIGNOFF FAIL. Every check but two passed all of its items. The rest failed only on the
pending rows that named them before this run, which the command asks to remove, because nothing failed under them::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst _64000_/B 0.3249 ns (at most 0.32)
    OPEN  record       0 of 1 items passed
            error run: runs/signoff.csv has no row for tudela_ir: run once with --record, and commit it
    figures: setup_slack_ns=0.022665 hold_slack_ns=0.006323 power_mw=96.216 timed_endpoints=44623

The failures are classified by check below, as the next work.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Result
     - Next work
   * - electrical
     - one pin at 324.9 ps against the 320 ps slew limit at SS, in both modes
     - a slew repair on the routed database, with the ECO's first round
   * - record
     - no row yet in ``runs/signoff.csv``
     - the command was run again with ``--record`` on the same build (the same figures, 16 of them written);
       ``runs/signoff.csv`` is committed
   * - pending rows
     - 17 checks passed every item and failed only on their pending row
     - the rows are removed from ``signoff/pending``

The passing checks gave these figures: setup +22.7 ps at 1.2987 ns at SS (``u_elig.prep_forward`` to
``u_elig.upd_be[28]``), hold +6.3 ps at FF (``scan_in[6]`` to a head-store SI pin), 96.2 mW at TT in the
``workload`` run (75.4 mW of it in the macros), a static drop of 0.99% on VSS and 0.96% on VDD, clock skew of
54.3 ps and port skew of 18.1 ps on ``clk`` at SS, 85 crossings classified, and the final netlist proved equal to
the synthesized one on 656 outputs and 10,310 registers with ``scan_en`` and ``test_mode`` at 0. The gate-level
runs pass on the synthesized and the final netlists. The DRC deck ran on 52 of the die's 260 windows, as the
command draws them, and found no violation outside the 15 rules that stock blocks also break. LVS is a trace of
metal and vias to the cells' pins, since the kit has no LVS deck.

Project checks
==============

The scan shift simulation passed through all ten chains of the final netlist, and the four-state simulation
passed on the RTL, the synthesized netlist and the final netlist. The layout report failed on one item::

    MISS  utilization 0.916 placed, 0.947 expected after the tree, target 0.53

It counted the 305,296 fill cells as placed cells, and it added the allowance for the tree to a database that
already has its tree. The report now leaves fill out and adds no allowance once the tree is built, and on the same
database it passes: utilization 54.5%, row utilization 0.699 in the band, 0.579 in the logic channel, SLVT share
0.1% of 61,299 cells, bus pin order kept, ten chains as stitched. The slack report gave WNS +22.7 ps at
1.2987 ns and 212 instances on paths under 50 ps of slack, the first estimate of the ECO's size.

The clock-tree check was not part of ``make signoff`` at commit 671aad8. Run separately on the same final database
(``scripts/check_clock_tree.tcl`` of commit 1cfe4b1), it passed. Its figures at SS are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 24 24

   * - Clock
     - Worst slew (ps)
     - Insertion (ps)
     - Skew at sinks (ps)
     - Sinks
   * - ``clk``
     - 72.3
     - 243.5 to 303.3
     - 59.8
     - 9,145
   * - ``bus_clk``
     - 51.1
     - 140.9 to 156.4
     - 15.5
     - 1,090
   * - ``cfg_clk``
     - 30.9
     - 66.1 to 70.3
     - 4.2
     - 87

Second make signoff, commit 488f81f
===================================

``make signoff`` was run again in a fresh clone of commit 488f81f, which holds the pending list above, the
layout report that leaves fill out, the clock-tree check in the target and ``runs/signoff.csv``. The clone used
the build folder of this run. The stamps of that commit named each input's path, and an earlier
``make checks-bad`` had reached the same folder by its absolute path, so the power grid and both placement stages
were rebuilt (the placed database came out bit-identical to r04's). The clock tree, routing, final and view
stages were up to date and were not rebuilt. The stamps now hash contents only (commit d6dc468). The command's
lines::

    PASS  lock         2 of 2 items passed
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst _64000_/B 0.3249 ns (at most 0.32)
    PASS  record       18 of 18 items passed
    SIGNOFF OPEN tudela_ir (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults

Every other check passed all of its items, and so did the project's checks: the scan shift simulation, the
four-state simulation of the RTL and both netlists, the layout report and the clock-tree check. ``make signoff``
ended without a failure, since the command's OPEN verdict exits 0.

Weaknesses seen in this run
===========================

- Hold repair of the scan inputs added 11,388 buffers (7,608 after the tree and 3,780 after global routing), a
  fifth of the cells, against 10,310 scan flops. The chains are stitched by location before the tree, so
  neighbours on a chain can sit on different leaf buffers, and the 15 and 20 ps margins apply to every SI pin.
- Detailed routing took 2.5 hours, most of it on a few tiles of the dense head-store region in the east, where
  the row utilization is 0.70.
- The worst ``clk`` path has -26.0 ps of slack at 1.25 ns in the flow's own report, so the ECO must gain at least
  that on it, and 212 instances lie on paths under 50 ps of slack at 770 MHz.
