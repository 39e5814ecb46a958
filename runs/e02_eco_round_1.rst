=====================================================
e02 ECO round 1 at 800 MHz on the base of release 1.0.1
=====================================================

Round 1 (``eco/round_1.tcl``, unchanged in what it repairs since run e01; the stage now sets the timer to one
thread and puts repaired nets' pins in name order) ran on the final database of run r07 within the ``make signoff``
of commit 4420dd3, in a fresh clone with an empty build folder, on 12 threads. It took 1,113 s. Its report
(``round_1.txt``, extracted parasitics, times in ps, mode ``flow`` unless named) is summarized below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Base (r07)
     - Round 1
   * - SS setup at 1.25 ns, WNS (mode func after the round)
     - -10.0
     - +10.3
   * - SS setup at 1.25 ns, TNS
     - -26.6
     - 0
   * - hold at FF, func and shift
     - +2.2 and +2.6
     - +2.4 and +2.6
   * - instances under 10 ps of setup slack
     - 226
     - 0
   * - cells touched (``scripts/check_eco_size.tcl``)
     -
     - 29 resized, 1 added, 0 removed or moved (30 of 51,416, 0.06%; limit 2,056)
   * - SLVT share of cells
     - 0.2%
     - 0.22% (112 cells)
   * - slew, capacitance and fanout violations
     - 0
     - 0
   * - router violations
     -
     - 184 after the first pass of the incremental route, 0 after the fourth

Setup repair swapped 29 cells to SLVT and ``repair_design`` added one buffer; nothing was removed or moved. The
round rerouted 76 nets, 75 of which still had their wires (``runs/r07_repeatable_build.rst``). The base of r07 misses
1.25 ns by 10.0 ps where r06's met it by 3.2 ps, so this round needed 29 swaps where e01 needed 35 on r06's base;
r06 and r07 were built by the scripts before and after the changes of run r07.

Sign-off of the round
=====================

``signoff run signoff/tudela_ir_eco.toml --record`` within that ``make signoff`` gave::

    SIGNOFF PASS tudela_ir_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup was +10.3 ps at 1.25 ns at SS in modes func and shift, hold +2.4 ps at FF and +15.6 ps at SS, IR drop 0.97%,
power 98.2 mW at TT in the workload at 1.25 ns (77.3 mW of it in the macros, estimate). The frozen check kept
logic, ports, pins, pin order and outline, and equivalence with the base's synthesized netlist and with the RTL was
proved. ``record`` is not applicable in a run that writes the record. The project checks passed on the round's
netlist and layout: scan shift through ten chains, four-state simulation, the layout report at 1.25 ns (+10.3 ps,
5,008 instances within 50 ps at that period), the clock-tree check, the ECO size check (30 cells, 0.06%) and the
frozen-shape check (12 macros, 30,859 VDD and 31,508 VSS shapes as in the base).
