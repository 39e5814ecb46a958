=================================================
r11 Build and sign-off of all four levels
=================================================

Run r11 is one ``make -j2 signoff SIGNOFF_ARGS=--record`` of commit a8e1fb2 in a fresh clone whose build folder was
empty. It built the base (r11), ECO round 1 (e04), the grade's round 2 (g04) and the 48-queue derivative (q03),
two levels side by side, with detailed routing, post-route repair, the ECO rounds and the sign-off runs held to one
at a time by the Makefile's lock. The four builds and their views took 2 h 31 min, from 16:51 to 19:22. The stage
times in each ``logs/runtime.txt`` include the time that a heavy stage waited for the lock, so the base's routing
shows 3,539 s, of which about 1,500 s were spent waiting for the derivative's routing. No job was killed.

Repeat of the builds
====================

Every database was compared byte for byte with the build of release 1.1 (runs r09, e03 and g03) and, for the
derivative, with the build of run q02, as listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Database
     - r11 against
   * - base, ``1_synth.v`` and ``2_1_floorplan.odb`` to ``6_final.odb``, every stage
     - equal to r09
   * - ECO round 1, ``round_1.odb``
     - equal to e03
   * - grade round 2, ``round_2.odb``
     - equal to g03
   * - derivative, ``1_synth.v`` and ``2_1_floorplan.odb`` to ``6_final.odb``, every stage
     - equal to q02

The views of the four levels were compared too. Of the 36 views of the released levels, 24 (LEF, netlist,
Liberty at each corner, SDC of each mode and pin order) were byte-equal, and the GDS and SPEF files were equal once
the dates of the GDS library and structure records and the SPEF date line were left out. The derivative's 12
views compared the same way with those of q02. The released levels are therefore those of release 1.1, built
anew beside the derivative.

Sign-off
========

The run took 13,453 s (3 h 44 min) and ended with status 0. The command's last line for each level::

    SIGNOFF PASS tudela_ir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tudela_ir_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tudela_ir_g833: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tudela_ir_q48: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project checks passed on every level: scan shift through ten chains, four-state simulation of the RTL and
netlists, the floorplan check and layout report, the clock-tree check, and for the ECO revision and the grade the
ECO size and frozen-shape checks. The figures that ``--record`` wrote to ``runs/signoff.csv`` were equal to those
already there (runs r09, e03, g03 and q02), so the file did not change. The testbench of commit a8e1fb2 is the one
of run b02 before its case for survivor 29, which later commits added; the bench, coverage and mutant figures of
the later testbench are in ``b02_bench_q48.rst``.
