===============================
e01 ECO round 1 at 800 MHz
===============================

Round 1 (``eco/round_1.tcl``) ran on the final database of the frozen base, run r06 at commit 185594b, with
``make eco`` on 12 threads. It extracts the base in a session of its own and reads that SPEF at SS and FF. It then
queries the paths at 1.25 ns and repairs them: slew and capacitance with a 5% margin, setup with a 10 ps margin,
then hold with 2 ps in mode ``flow`` and again in mode ``shift``. The changed cells are placed with every other
cell locked, and the nets of changed cells are routed again. Fill is restored, and the round writes
``round_1.odb``, its DEF, GDS and SPEF under ``build/tudela_ir_eco/``. The round ran first from an earlier, uncommitted
copy of the script (968 s) and then at commit b57bd0f (1,043 s), with the same result.

Changes
=======

Setup repair at 1.25 ns found 257 instances under 10 ps of slack and swapped 35 cells from LVT or RVT to SLVT.
No cell was added, removed or moved, and no hold, slew or capacitance repair was needed. The figures of the round's
report (``round_1.txt``, extracted parasitics, times in ps) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Base (r06)
     - Round 1
   * - SS setup at 1.25 ns, mode func, WNS
     - +3.2
     - +13.4
   * - SS setup at 1.25 ns, TNS
     - 0
     - 0
   * - hold at FF, func and shift
     - +3.3 and +2.1
     - +3.3 and +2.0
   * - instances under 10 ps of setup slack
     - 257
     - 0
   * - cells touched (``scripts/check_eco_size.tcl``)
     - 
     - 35 resized, 0 added, removed or moved (0.07% of 51,373; limit 2,054)
   * - SLVT share of cells
     - 0.2%
     - 0.23% (120 cells)
   * - slew, capacitance and fanout violations
     - 0
     - 0
   * - router violations
     - 0
     - 343 after the first pass of the incremental route, 0 after the sixth

The incremental detailed route took 550 s. The round's log reports ``rerouting 102 nets, 0 of them had wires``:
the nets of the swapped cells had no wires left when the round destroyed them. The cause was not traced, and the
router routed them all again. The macros and the supply shapes equal the base's (``scripts/check_frozen_shapes.tcl``:
12 macros, 30,859 VDD and 31,508 VSS shapes). Both project checks fail on their bad databases
(``make check-eco-size-bad``: 2,526 cells swapped in Vt, 4.92%; ``make check-frozen-shapes-bad``: one macro moved
and one M5 strap removed).

Sign-off of the round
=====================

The first run of ``signoff run signoff/tudela_ir_eco.toml --record`` gave SIGNOFF FAIL on power and IR drop::

    FAIL  power        4 of 5 items passed, 473 s
            fail period/clk: the workload test=workload runs clk at 1.298 ns, and the mode func signs it off
            at 1.25 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 473 s
    SIGNOFF FAIL tudela_ir_eco (not signed off): 27 passed; failed: power, ir

The configuration now runs the workload with ``+period_ns=1.25`` ahead of the bench's default. With that, power
and IR drop passed (98.2 mW at TT, ``--only power,ir --record``). Every other check passed in the first run. Setup
was +13.4 ps at 1.25 ns at SS and hold +3.3 ps at FF, and equivalence with the base's synthesized netlist and with
the RTL was proved. The frozen check kept logic, ports, pins, pin order and outline.

Not checked in the round: the practice round on run r05's database was stopped after its second detailed-routing
pass and gave no result. Antennas are not applicable, because the kit states no antenna rules.

Whole sign-off
==============

``make signoff`` of commit cd18020 ran in a fresh clone inside the project's workspace, with the build folder of
runs r06 and e01. No stage of either database was rebuilt; the views of both were written, the command ran on
both levels, and the project's checks ran on both final netlists and layouts. The command's last lines::

    SIGNOFF PASS tudela_ir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed, 272 s
    PASS  power        5 of 5 items passed, 650 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tudela_ir_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

On the ECO's netlist and layout the scan shift passed through all ten chains and the four-state simulation
passed. The layout report passed (utilization 51.4%, SLVT share 0.2%), and so did the clock-tree check (``clk``:
73.2 ps worst slew, 243.2 to 301.2 ps insertion, 58.0 ps skew at SS). The ECO size check counted 35 cells touched
of 51,373 (0.07%), and the frozen-shape check found the base's macros and supply shapes. ``make signoff`` ended
without a failure. The layout report times at the base's period of 1.2987 ns for both levels (+43.7 ps, 53
instances under 50 ps for the ECO), so its slack is not a figure of the 800 MHz revision.
