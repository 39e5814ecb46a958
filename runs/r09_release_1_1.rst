=================================================
r09 Build and sign-off of release 1.1
=================================================

Run r09 is one ``make signoff SIGNOFF_ARGS=--record`` of commit 2a6a82e in a fresh clone whose build folder was
empty, on 12 threads for the tools and one for the timer. Commit 2a6a82e adds the 833 MHz grade to ``make eco``,
``make views`` and ``make signoff`` and changes nothing that the base or the ECO revision reads. The run built the
base (r09), ECO round 1 (e03) and the grade's round 2 (g03), their views, and ran the sign-off command and the
project checks on all three levels. It took 11,191 s (3 h 7 min), of which the three sign-off runs and the project
checks took 3,734 s.

Repeat of the builds
====================

Every database of the run was compared byte for byte with the build of release 1.0.1 (runs r07, e02 and the
grade's round 2 of run g02, made from commit e301d5a on that build):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Database
     - r09 against r07, e02, g02
   * - ``1_synth.v`` and ``2_1_floorplan.odb`` to ``6_final.odb``, every stage
     - equal
   * - ECO round 1, ``round_1.odb``
     - equal
   * - grade round 2, ``round_2.odb``
     - equal

The views of all three levels (``make views``) were compared too: LEF, netlist, Liberty at each corner, SDC of each
mode and pin order were byte-equal, the SPEF files equal apart from their date line, and the GDS files equal once
the dates of their library and structure records were left out. With run r08, three builds from empty folders
have given the same base and ECO databases, and two the same grade database.

Sign-off
========

The command's last lines for each level::

    signoff 1.6d: tudela_ir (block, asap7)
    SIGNOFF PASS tudela_ir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff 1.6d: tudela_ir_eco (block, asap7)
    SIGNOFF PASS tudela_ir_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    signoff 1.6d: tudela_ir_g833 (block, asap7)
    SIGNOFF PASS tudela_ir_g833: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. The project checks passed on every level:
scan shift through ten chains, four-state simulation, the layout report, the clock-tree check, and for the ECO
revision and the grade the ECO size and frozen-shape checks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base (r09)
     - ECO (e03)
     - Grade (g03)
   * - ``clk`` period
     - 1.2987 ns
     - 1.25 ns
     - 1.2 ns
   * - setup at SS, modes func and shift
     - +38.7 and +4,138.4 ps
     - +10.3 and +4,138.7 ps
     - +10.4 and +4,210.9 ps
   * - hold at FF and at SS
     - +2.2 and +15.2 ps
     - +2.4 and +15.6 ps
     - +2.1 and +15.4 ps
   * - ``clk`` skew at SS, port register skew
     - 56.9, 20.1 ps
     - 56.5, 20.0 ps
     - 56.8, 20.2 ps
   * - placed cells, cell area
     - 51,416, 8,408.8 um2
     - 51,417, 8,409.1 um2
     - 51,418, 8,409.2 um2
   * - cells changed against the base
     -
     - 29 resized, 1 added
     - 279 resized, 2 added
   * - static IR drop, worse rail
     - 0.96%
     - 0.97%
     - 0.97%
   * - power at TT in the workload at the level's period (macros)
     - 95.7 mW (75.4)
     - 98.2 mW (77.3)
     - 100.9 mW (79.4)
   * - router violations
     - 0
     - 0
     - 0

Power and IR drop are estimates, since the macros' views give typical power only, and so is the slack of every
path through a macro.

The ``--release`` runs were not part of this run. They ran on its build from a checkout of the commit that
carries its ``runs/signoff.csv`` (``rel11_release.rst``).
