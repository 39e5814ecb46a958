==================================
r06 Lean base: hold, slew, routing
==================================

Run r06 rebuilt the base from synthesis to GDS on 8 threads, with 12 for routing. It carries three fixes, each
aimed at a cause that run r05 showed. Scan chains are now restitched by clock leaf after the tree, and the hold
margins are cut to the drift that r05 measured. The double-spacing rule is taken off the head-store entry trees.
A post-route stage now repairs slew, setup and hold on extracted parasitics. Synthesis, floorplan and placement
are the same as in r05, and the placed database came out the same. The stages ran at commit dfc235a; the
post-route and final stages ran again at 356f80c and c6c15d6, after the two failures described below.

Hold buffers
============

In r05, 9,304 of the 11,388 hold buffers fed scan inputs (``scripts/hold_census.tcl`` on r05's routed database).
A sample of those paths at FF after the tree showed the cause. Neighbours on a chain hung on different gated
head-store trees, such as ``head[53]`` to ``head[18]``, which differ by one tree level. With 29 ps of
clock-to-output, 5 ps of hold time and the 8 ps uncertainty, 26 to 31 ps of skew left -5 ps without buffers, and
the 15 ps margin of the tree stage asked for two buffers on each such step. The fix has two parts.

- ``flow/scan_restitch.tcl`` restitches each clock domain after the tree, leaf by leaf. It keeps the chains'
  lengths, their scan ports and the rule that a synchronizer's first stage directly precedes its second.
  The steps between leaves along the chains fell from 6,769 to 1,016.
- The hold margin is now 5 ps after the tree (r05 drifted 3 ps from there to global route) and 5 ps at global
  route (r05 drifted 2 ps from there to sign-off). The post-route stage repairs what is left with 2 ps on
  extracted parasitics.

The counts by stage and by the pin that each buffer chain ends on are given in the table below. A buffer chain
that ends on an ``A`` pin mostly feeds an input port's buffer (649 of the 725 such pins in the final
database), so it lengthens a hold path from an input port, most of them on the through bus.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Stage
     - r05 total
     - r06 total
     - r06 SI
     - r06 D
     - r06 port buffer A
     - r06 other
   * - after the tree
     - 7,608
     - 1,249
     - 149
     - 277
     - 703
     - 120
   * - global route
     - 3,780
     - 151
     - 35
     - 0
     - 113
     - 3
   * - post-route
     - (no stage)
     - 58
     - 1
     - 0
     - 55
     - 2
   * - final database
     - 11,388
     - 1,458
     - 185
     - 277
     - 871
     - 125

Detailed routing
================

In r05 the last four passes of detailed routing worked on two or three spacing faults beside the root nets of
the ``entry_clk`` trees of head-store entries 38 and 43, which carried the tree builder's double-spacing rule
through the densest rows::

    violation type: Metal Spacing
        srcs: net:clknet_0_u_head_store.head\[43\].entry_clk
        bbox = (154.1150, 25.6960) - (154.1650, 25.7280) on Layer M6

The rule now stays on the ``clk`` and ``cfg_clk`` trunks only, and is taken off the 128 nets of the entry trees.
With 9,930 fewer hold buffers as well, the figures of the routing stage changed as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r05
     - r06
   * - global-route usage, M2 and M3
     - 40.0% and 39.9%
     - 39.9% and 40.8%
   * - violations after the first pass
     - 25,209
     - 21,876
   * - passes to zero violations
     - 9
     - 7
   * - detailed routing time (12 threads)
     - 8,875 s
     - 1,384 s
   * - route stage time
     - 9,763 s
     - 1,778 s
   * - peak memory of detailed routing
     - 30.0 GB
     - 24.2 GB

Post-route stage
================

``flow/post_route.tcl`` works on the routed database. It extracts it in a session of its own, reads that SPEF
at SS and FF, and repairs slew and capacitance with a 5% margin, setup at 1.25 ns and hold with 2 ps, in mode
``flow`` and then hold in mode ``shift``. It then places the new and resized cells with every other cell locked,
destroys the wires of the changed nets and routes them again. Its first two runs failed.

- The first run extracted inside the editing session. Extraction drops the router's patches from the wires in
  memory, and the incremental detailed route then saw the whole layout as broken::

      Error: checkConnectivity break, net _00001_
      Completing 30% with 934127 violations.
      Segmentation fault

  Extraction ahead of the edits now runs in a child session (``flow/extract.tcl``).
- The second run met every check of mode ``flow``. But the final report of mode ``shift`` showed hold at FF at
  -2.5 ps on ``tod_q[2]/D`` and three more functional inputs, whose port budgets differ in that mode. Hold is now
  also repaired in mode ``shift``, which added 51 buffers.

In the third run the stage took SS setup at 1.25 ns from -10.0 to +3.2 ps with 5 threshold swaps. It added 5
slew buffers and 58 hold buffers, and rerouted their nets to zero violations in 819 s. Its worst path is
``u_elig.upd_be[6]``, at +3.2 ps at 1.25 ns. The worst endpoints of each group at 1.25 ns after the stage are
listed below (``5_3_paths.txt``, mode ``flow``, extracted).

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Group
     - Worst endpoint
     - Slack at 1.25 ns (ps)
   * - ``clk``
     - ``u_elig.upd_be[6]`` D, then ``u_elig.upd_be[7]`` and ``u_release.out_desc[52]``
     - +3.2, +4.0, +4.0
   * - ``bus_clk``
     - output ``bus_out_data[13]``
     - +190.3
   * - ``cfg_clk``
     - output ``scan_out[9]``
     - +4,530.7
   * - path delay
     - ``u_bus_pipe.bus_out_side[15]`` D
     - +399.9

Figures
=======

The flow's own final report (``6_final.txt``, extracted parasitics) gave the figures in the table below. Times are
worst slacks in ps.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Mode and period
     - SS setup
     - SS hold
     - FF hold
     - r05 SS setup
     - r05 FF hold
   * - func, 1.2987 ns
     - +51.9
     - +16.4
     - +3.3
     - +22.7
     - +7.0
   * - func, 1.25 ns
     - +3.2
     - +16.4
     - +3.3
     - -26.0
     - +7.0
   * - shift
     - +4,159.8
     - +16.4
     - +2.1
     -
     -

The final database has 51,373 cells (r05: 61,299), 8,404.7 um2 of cell area (r05: 9,129.3) and no slew,
capacitance or fanout violation.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit c6c15d6 whose build folder was that of this
run. The stamps matched up to the final stage, which ran again for the new GDS script (``flow/gds.tcl``), and the
views and the whole sign-off command followed. The clone lay outside the project's checkout, so the command found
no lock to compare with and reported lock as not applicable. Its lines::

    FAIL  electrical   13 of 14 items passed, 152 s
            fail pending/*: nothing fails under the pending row tudela_ir:electrical: remove the row
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tudela_ir (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

Every slew, capacitance and fanout item passed, so the only failure was the pending row of r05's slew, which is
now removed. The record was written and is committed. The command's figures were setup +51.9 ps at 1.2987 ns at
SS, hold +3.3 ps at FF and +16.1 ps at SS, 95.7 mW at TT in the ``workload`` run (75.4 mW in the macros, 5.5 mW
in the clock network), a static drop of 0.96%, clock skew of 51.1 ps and port skew of 18.3 ps on ``clk`` at SS,
and 523.1 mm of signal wire with no router violation.

The project's checks all passed on the final netlist and layout. The scan shift ran through all ten chains, and
the four-state simulation passed on the RTL and both netlists. The layout report gave a utilization of 51.4% with
the tree and repair against the 53% target, row utilizations of 0.615 in the band and 0.551 in the logic channel,
an SLVT share of 0.2% of 51,373 cells, WNS +43.7 ps at 1.2987 ns and 47 instances on paths under 50 ps of slack,
the ECO's size estimate. The clock-tree check passed, with the figures at SS listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 24 24

   * - Clock
     - Worst slew (ps)
     - Insertion (ps)
     - Skew at sinks (ps)
     - Sinks
   * - ``clk``
     - 73.2
     - 243.1 to 301.1
     - 58.0
     - 9,145
   * - ``bus_clk``
     - 49.6
     - 137.5 to 153.8
     - 16.3
     - 1,090
   * - ``cfg_clk``
     - 31.2
     - 67.2 to 71.3
     - 4.1
     - 87

The layout report's slack of +43.7 ps is 8.2 ps below the command's and the flow's +51.9 ps. The report reads the
SS libraries as a single corner with one SPEF, and the difference was not traced further.

Not checked in this run: the antenna rules, which the ASAP7 technology LEF does not state, so the command reports
them as not applicable.

Base sign-off, commit 185594b
=============================

``make signoff`` was run again in a fresh clone of commit 185594b inside the project's workspace, so that the
command found the lock, with the build folder of this run. That commit holds the pending list without the slew row
and ``runs/signoff.csv`` from the run above. No stage was rebuilt; the command and the project's checks ran. The
command's last lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tudela_ir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The scan shift simulation through all ten chains, the four-state simulation of the RTL and both netlists, the
layout report and the clock-tree check passed again with the figures above, and ``make signoff`` ended without a
failure. The base is frozen at this commit.

Weaknesses seen in this run
===========================

- The post-route stage sources the SDC in mode ``shift`` for its second hold repair and then in mode ``flow``
  again. Mode ``flow`` sets no case analysis, so ``scan_en`` and ``test_mode`` stayed at 1 for the rest of that
  session: its ``rerouted`` line and ``5_3_paths.txt`` were timed with them held. No repair came after that
  point, and the final stage and the sign-off command time each mode afresh. The stage belongs to the frozen
  base and is left as it is; the ECO rounds remove the case analysis before they return to mode ``flow``.
- Hold at FF is +3.3 ps, the least margin of any check, because every stage now repairs hold close to zero.
