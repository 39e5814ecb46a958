=================================================
q01 First placement of the 48-queue derivative
=================================================

The first run of ``tudela_ir_q48`` through synthesis, floorplan, scan flop swap, power grid, placement and the clock
tree, from commit 77857d3 with ``make q48-cts``. Its outline was scaled from the base, and its purpose was the cell
area after the tree and hold repair, from which the derivative's outline is sized.

Size
====

Synthesis for 1.2 ns with LVT and RVT gave 40,762 cells and ten macros (``reports/1_synth_cells.txt``), 4.5% over
the estimate of about 39,000 and 88% of the base's 46,354::

    40772 8.59E+03 cells
    Chip area for module '\tudela_ir_q48': 8594.625460

Outline
=======

The run's outline took the base's placed cell area and tree and hold repair scaled by the planned cell count
(6,800 and 600 um2) with 120 um2 of taps, for a core of 171.0 x 113.4 um (420 rows). The run's figures are listed
in the table below (``reports/3_place.txt`` and ``reports/4_cts.txt``).

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Figure
     - Value
   * - cells placed, after the tree and hold repair
     - 42,662 and 44,710
   * - cell area placed, after the tree and hold repair (um2)
     - 6,773.2 and 7,087.7
   * - taps and macros (um2)
     - 123.1 and 2,809.0
   * - utilization, placed
     - 50.1%
   * - setup WNS at 1.2 / 1.25 ns, placed (ps)
     - +2.0 / +52.0
   * - setup WNS at 1.2 / 1.25 ns after the tree and repair (ps)
     - +1.1 / +28.0
   * - hold at FF after the tree and repair, at 1.25 ns (ps)
     - -0.1 (repaired again after routing)
   * - global route overflow at placement
     - 0
   * - M2 and M3 usage at placement
     - 38.2% and 38.9% (base r07: 38.7% and 38.9%)

From these, (6,773 + 315 + 123 + 2,809) / 0.53 = 18,905 um2, which is 168.4 x 112.3 um at 1.5:1 and 412 rows
(111.24 um) after rounding to 8k + 4 rows. The logic channel between the macro rows is then 40.0 um high. The
settings of run q02 carry this outline. The run was not routed.

The congestion of the channel was read from the global route that placement runs (``reports/3_place_groute.txt``):
no gcell overflowed on any layer, so the router wrote no list of congested gcells, and the usage of each layer
stayed within 1.5 points of the base's. A picture of the congestion by region was not drawn. Run q02, with the
smaller outline, again had no overflow at placement (M2 38.8%, M3 39.9%) and at the routing stage (M2 39.9%, M3
40.0%).

.. image:: q01_place.png
