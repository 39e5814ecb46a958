=================================================
g02 Round 2 of the 833 MHz grade
=================================================

Round 2 (``eco/g833_round_2.tcl`` with ``eco/g833_swaps.tcl``, as committed in ed45629 and unchanged since) ran by
``make g833`` on ECO round 1 of the build of release 1.0.1 (runs r07 and e02, commit 4420dd3), from a checkout of
commit e301d5a, on 12 threads with the timer on one. It took 1,210 s. It follows the plan of run g01: threshold
swaps of the cells that the most failing endpoints share, then the repair commands, then placement of the changed
cells and routing of the changed nets.

Swaps
=====

The swap steps at 1.2 ns (mode ``flow``, SS, round 1's extracted parasitics, 10 ps margin, 50 cells a step) were
these (``round_2_swaps.txt``)::

    swap step  1:  1662 endpoints under 10 ps, WNS -39.7 ps, TNS -9329.4 ps, 0 cells swapped
    swap step  2:   155 endpoints under 10 ps, WNS -38.1 ps, TNS -1313.4 ps, 50 cells swapped
    swap step  3:    63 endpoints under 10 ps, WNS -25.2 ps, TNS -332.7 ps, 100 cells swapped
    swap step  4:    23 endpoints under 10 ps, WNS -21.6 ps, TNS -102.7 ps, 150 cells swapped
    swap step  5:     5 endpoints under 10 ps, WNS -6.3 ps, TNS -13.8 ps, 200 cells swapped
    swap step  6:     0 endpoints under 10 ps, WNS 10.6 ps, TNS 0.0 ps, 250 cells swapped

The first 50 cells, those on the shared chains of run g01, took 1,507 of the 1,662 endpoints out of the margin.
``repair_design`` found nothing to repair and ``repair_timing -setup`` no setup violation. Hold repair in mode
``flow`` found one endpoint under 2 ps at FF (the write address of queue macro 4, +1.6 ps) and inserted one hold
buffer, after which the worst was +2.4 ps. The changed cells were placed with every other cell locked (no cell
moved), and 671 nets were rerouted. Detailed routing went from 1,708 violations after its first pass to 0 after
its sixth.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (extracted parasitics)
     - ECO round 1 (e02)
     - Round 2
   * - SS setup at 1.2 ns, WNS, mode func
     - -39.7
     - +10.4
   * - SS setup at 1.2 ns, TNS
     - -9,329.4
     - 0
   * - hold at FF, func and shift
     - +2.4 and +2.6
     - +2.1 and +2.6
   * - hold at SS
     - +15.5
     - +15.2
   * - cells touched this round
     - 30 (round 1)
     - 250 resized (SLVT swaps), 1 added
   * - cells touched by all rounds (``scripts/check_eco_size.tcl``)
     - 30 (0.06%)
     - 281 (0.55%): 279 resized, 2 added; limit 2,056
   * - SLVT share of cells
     - 0.22% (112 cells)
     - 0.70% (362 cells)
   * - slew, capacitance and fanout violations
     - 0
     - 0
   * - router violations
     -
     - 0

The worst setup path after the round is in the state update, from ``u_elig.prep_be[24]`` to ``u_elig.upd_be[7]``
(+10.4 ps), followed by four more into ``u_elig.upd_be[*]`` from ``u_elig.prep_forward`` within 7 ps of it. The
worst hold path at FF runs from ``u_queue_mem.desc_data[41]`` to ``u_head_store.head[29].data[44]`` (+2.1 ps).

The slack line after the repairs showed -9.6 ps of hold at FF, which the routed and extracted timing and the
sign-off run (+2.1 ps) do not show. A replay of the round up to that line, on the same databases and SPEF without
routing, traced it to ``order_pins`` (``flow/pins.tcl``, the first step of ``place_changed``). The hold buffer
left two nets out of pin order, ``net8472`` and ``net11344``, and reconnecting their pins dropped their extracted
parasitics (11.09 and 6.13 fF of wire to 0). The round estimates no parasitics, so both were timed without wire,
and the path from ``u_ingress.ingress_qid[0]`` through ``place8473`` to the write address of queue macro 5 arrived
about 12 ps early. No repair runs after ``order_pins``, so the database was not changed by it, but the line after
the repairs is not a reliable hold figure in a round that adds buffers. The single ``RSZ-0033`` in the log is the
shift-mode repair's (the flow-mode repair printed ``RSZ-0046`` and ``RSZ-0032``), which found no endpoint under
2 ps in that mode (+2.6 ps at FF).

Sign-off of the round
=====================

``make signoff-g833`` on that build (no ``--record``, since the grade had no row in ``runs/signoff.csv`` yet) gave::

    SIGNOFF FAIL tudela_ir_g833 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tudela_ir_g833: run once with --record, and commit it

Every other check passed: setup +10.4 ps at 1.2 ns at SS in modes func and shift, hold +2.1 ps at FF and +15.4 ps
at SS, IR drop 0.97%, power 100.9 mW at TT in the workload at 1.2 ns (79.4 mW of it in the macros, estimate),
clock slew 46.0 ps, skew 56.8 ps, and equivalence with the base's synthesized netlist and with the RTL. The
workload run at ``+period_ns=1.2`` (the activity run of the power check) measured 759.58 M descriptors/s enqueued
and 729.38 M/s released, against 595.24 M/s. The project checks passed on the round's netlist and layout: scan
shift through ten chains, four-state simulation, the layout report at 1.2 ns (+10.4 ps, 4,018 instances within
50 ps), the clock-tree check, the ECO size check (281 cells, 0.55%) and the frozen-shape check (12 macros, 30,859
VDD and 31,508 VSS shapes as in the base).

The grade is signed off by the ``make signoff`` of all three levels from an empty build folder that writes its
record row (run r09 and its rounds); this run only showed that round 2 meets 1.2 ns on the database of release
1.0.1. Methods 2 and 3 of the plan in run g01 (sizing and buffering, moves) were not needed and not run.
