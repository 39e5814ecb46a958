=================================================
g01 Paths at 1.2 ns and the plan of the 833 MHz grade
=================================================

The 833 MHz grade times ``clk`` at 1.2 ns with the limits of the base (``signoff/tudela_ir_g833.toml``). Its
rounds start from ECO round 1 of the 800 MHz revision. This record reads the paths at 1.2 ns on that database,
plans the rounds from them, and gives what was run of the plan. The grade is **not signed off**: no round of it
has been routed and signed off from a clean build (see the last section).

Paths at 1.2 ns on ECO round 1
==============================

``scripts/eco_paths.tcl`` timed ECO round 1 of the build of release 1.0.1 (run e02, commit 4420dd3) at 1.2 ns in
mode ``func`` at SS, with the round's extracted SPEF read before the SDC, as the sign-off command reads them. It
traced the worst path to each failing endpoint and counted the cells of their data part (clock tree cells left out).
Its full report is not committed; the figures are these:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure at 1.2 ns, SS, mode func
     - ECO round 1 (e02)
   * - WNS, TNS
     - -39.7 ps, -9,329.7 ps
   * - failing endpoints
     - 992
   * - instances on their worst paths
     - 3,895: 2,344 RVT, 1,523 LVT, 24 SLVT, 4 other
   * - instances shared by 2, 10, 100, 500 or more failing endpoints
     - 587, 257, 33, 16

Failing endpoints by unit and register (indices as ``*``):

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Unit
     - Registers
     - Endpoints
   * - sorter insert and shift
     - ``u_sorter.sort_cell[*].u_cell.stamp[*]`` 632, ``.qid[*]`` 162, ``.valid`` 14, ``u_sorter.group_due[*]`` 6
     - 814
   * - queue control (occupancy counts, read slots)
     - ``u_queue_ctrl.g_queue[*].g_used.count[*]`` 50, ``read_slot[*]`` 2
     - 52
   * - release (head-store read to the output)
     - ``u_release.skid_desc[*]`` 34, ``out_desc[*]`` 29
     - 63
   * - state update and multiply
     - ``u_elig.upd_be[*]`` 28, ``upd_g[*]`` 16, ``prep_a_plus_d_minus_b[*]`` 12, ``prep_refresh_be[*]`` 2,
       ``mul2_duration[*]`` 1
     - 59
   * - queue read mux into the macros
     - ``u_queue_mem.g_macro[*].u_sram.u_macro/ren_in``
     - 4

By start and end unit, 690 failing paths run from ``u_ingress`` into the sorter, 118 within the sorter, 52 from the
sorter into queue control, 45 within ``u_elig``, 34 from ``u_ingress`` and 28 from the sorter into the release
unit, and 21 from input ports. Ports take no failing endpoint at the outputs.

The paths share a few chains. 724 of the 992 endpoints have their worst path through one chain of 15 cells from
``u_ingress.ingress_qid[1]``: ``_43169_`` to ``_43267_`` and ``_44187_``/``_44188_`` (NAND, AND3, OR3, OA211,
AO21, OR4, mostly RVT) with the buffers ``place9038``, ``place9040`` and ``place9057``; it starts at the ingress queue number and ends
in the sort cells' ``stamp`` and ``qid`` registers. 808 endpoints pass through ``_52177_`` (OR2), ``_52178_``
(OA21, SLVT) and the buffer ``place6638`` (BUFx6f), and 143 through the chain ``_51972_`` to ``_52175_`` (AND5,
OR3, AND4, AO21). Which function of the RTL each chain computes was not traced. The worst endpoint, ``u_sorter.sort_cell[0].u_cell.qid[0]``
at -39.7 ps, is on 183 paths.

Plan of the rounds
==================

The cells on the failing paths are 60% RVT and 39% LVT, and the few chains above carry most of the failing
endpoints, so the first method is a threshold swap of the shared cells: the most shared first, since one swap there
buys slack on hundreds of endpoints. The cap of 28% SLVT allows about 14,000 SLVT cells; the 4% of 51,416 allows
about 2,056 touched cells, of which round 1 used 30. The rounds are:

1. **Round 2, swaps by sharing** (``eco/g833_round_2.tcl`` with ``eco/g833_swaps.tcl``). From the timing at 1.2 ns
   (mode ``flow``, SS, round 1's extracted parasitics), swap to SLVT the 50 cells on the most failing worst paths
   within a 10 ps margin, update the timing, and repeat until no endpoint is within the margin or 1,800 cells are
   swapped. Then repair slews, the setup that is left (sizing and buffering by ``repair_timing``) and hold at 2 ps
   in modes ``flow`` and ``shift``, place the changed cells with every other cell locked, and route the changed
   nets again.
2. **Sizing and buffering where load or length is the cause.** If the swaps stop short, the report of the cells
   that remain names the nets with the largest load or length on the failing paths; those get larger drivers or a
   split of the load, by ``repair_timing`` with
   ``-sequence`` limited to sizing and buffering.
3. **Moves.** Cells far from their loads on the remaining paths are moved by detailed placement around them.

Hold at FF is checked after every round: a swap to SLVT speeds the fast corner too, and the base has only about
2 ps of hold margin at FF.

What was run
============

A timing-only session applied the swaps of round 2 to round 1's database at 1.2 ns without placing or routing
anything (``swap_shared 10 50 1800``; same SPEF): 250 cells in 6 steps of 50 brought the endpoints within 10 ps
from 1,662 to 0, and WNS from -39.7 to +10.6 ps at SS in modes ``flow`` and ``func``. Hold at FF went from +2.4
to +1.6 ps in modes ``flow`` and ``func``, and was +1.6 ps in ``shift``; that is under the round's 2 ps margin, so
the round's hold repair would add buffers there. With round 1's 30 cells, 280 of the 2,056 allowed cells would be
touched (0.5%), and SLVT would be about 0.7% of the cells. These are projections on unchanged parasitics, not
sign-off figures.

Round 2 was started once on run e01's round 1 (the database of release 1.0, whose nets were not yet in pin order).
It swapped 322 cells to reach the 10 ps margin, found no hold violation, and was stopped in its detailed route: the
first pass of the reroute had 24,194 violations. That database's 49,141 nets out of pin order had been reconnected
first; whether that caused the violations was not traced. On a database built with ``flow/pins.tcl`` the nets are
already in order. No round of the grade has been routed on the database of release 1.0.1, and the grade has no sign-off run. A
round's detailed route needs about 24 GB, and the release build of 1.0.1, its release runs and its repeat (run
r08) held the memory for routing while this record was written. The configuration, the round, its views and ``make signoff-g833`` are in place and are not part of
``make signoff``. The 833 MHz grade is open.

Round 2 was later routed on the build of release 1.0.1 (run g02) and signed off in the build of release 1.1 (run
g03).
