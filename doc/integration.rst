====================================
Tudela-IR Integration Notes
====================================

1 Block in the chip
===================

The chip carries two instances of ``tudela_ir``, one for each 400GbE uplink. The instances share nothing inside,
and each sits in the path of its uplink's packet-buffer bus, which enters on its north edge and leaves on its south
edge toward the egress MAC. The queue manager drives the west edge, and the egress scheduler takes released
descriptors on the east edge. The port behaviour is specified in the interface specification, and the floorplan
and budgets in the block specification.

The block ships in three revisions: one for each stepping of the chip, and a faster grade of the second stepping.
A derivative with 48 queues for a chip variant with three traffic classes a port is a product of its own, given
in section 12.
They have the same function, outline, macros, pins and power grid, so one LEF abstract and one pin order serve all
three. They differ in their cells and therefore in their netlist, Liberty, SPEF and SDC. The revisions are listed
in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 16 30 36

   * - Revision
     - ``clk``
     - Sign-off configuration
     - Database
   * - base, first stepping
     - 770 MHz, 1.2987 ns
     - ``signoff/tudela_ir.toml``
     - ``build/tudela_ir/``, built by ``make``
   * - ECO, second stepping
     - 800 MHz, 1.25 ns
     - ``signoff/tudela_ir_eco.toml``
     - ``build/tudela_ir_eco/``, built by ``make eco``
   * - 833 MHz grade, second stepping
     - 833 MHz, 1.2 ns
     - ``signoff/tudela_ir_g833.toml``
     - ``build/tudela_ir_g833/``, built by ``make eco``

The ECO revision and the grade are made by timing ECO rounds on the routed base database. The rounds resize, swap,
add or move cells and touch at most 4% of the instances in all, and each round is proved equivalent to the frozen
RTL. The grade's rounds start from the ECO revision's round 1 and are numbered on from 2.

The base is signed off at 770 MHz and frozen at commit 4420dd3 (run r07). The ECO revision is signed off at
800 MHz after round 1 (run e02), which swapped the threshold voltage of 29 cells, added one buffer and changed
nothing else. The grade is signed off at 833 MHz after its round 2 on that revision (run g03), which swapped 250
more cells to SLVT and added one hold buffer. All three gave SIGNOFF PASS in one ``make signoff`` of commit 2a6a82e
in a fresh clone with an empty build folder (runs r09, e03 and g03), whose base and ECO databases are byte-equal
to those of release 1.0.1 (runs r07 and e02). Release 1.1 carries the three revisions, and its base and ECO databases
are those of release 1.0.1. Its netlists predate the ``in_ready`` fix of the interface specification, section 11:
in them ``in_ready`` is a plain register, which still takes a descriptor at the 3rd ``clk`` edge after ``rst_n``
falls, so with those views the queue manager must count the transfers of the first three edges as lost. The
mended RTL is laid out by ``make`` on main: its base gave SIGNOFF PASS at 770 MHz in run r14 (setup +23.4 ps at
SS, hold +1.7 ps at FF, ``runs/r14_mended_build.rst``), and its ECO
revision at 800 MHz in run e05 (setup +9.1 ps, hold +0.4 ps at FF), and its grade at 833 MHz in run g05 (setup
+12.1 ps, hold +2.3 ps at FF), all on the build of run r14. That build's views (``make views``) cover all levels
of the mended RTL, but none is released. Figures marked r07 and e02 in these notes hold for release 1.1 too, and figures marked
g03 come from the grade. Release 1.0 (commit cd18020, runs r06 and e01) had other databases, and its views must
not be mixed with those of 1.0.1 or 1.1. The pins, floorplan and power grid are those of the frozen base and are
shared by all revisions.

Hold at FF is +2.2 ps on the base, +2.4 ps on the ECO revision and +2.1 ps on the grade of release 1.1, and +1.7,
+0.4 and +2.3 ps on those of the mended RTL (runs r14, e05 and g05), so the chip's timing with the block's views
leaves little hold margin at the block's ports and inside it.

2 Pins
======

Signal pins sit on the die edge, on the layers and in the order of the table below. Buses run from bit 0, and the
pitches are those of the frozen base. The exact shapes are in the LEF abstract and the pin-order file (section 11).

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 56 16

   * - Edge
     - Layer
     - Pins
     - Ports, in order
     - Pitch
   * - west
     - M4
     - 216
     - from north to south: ``ctl_req``, ``ctl_we``, ``ctl_addr``, ``ctl_wdata``, ``ctl_ack``, ``ctl_rdata``,
       ``cfg_clk``, ``cfg_rst_n``, ``in_valid``, ``in_ready``, ``in_qid``, ``in_desc``, ``clk``, ``rst_n``,
       ``in_credit_valid``, ``in_credit_qid``, ``tod``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 0.24 um
   * - east
     - M4
     - 72
     - from north to south: ``out_valid``, ``out_ready``, ``out_qid``, ``out_desc``
     - 0.72 um
   * - north
     - M5, M7
     - 546
     - from west to east: ``bus_rst_n``, ``bus_clk``, then ``bus_in_data``, ``bus_in_side``
     - 0.128 um a pair
   * - south
     - M5, M7
     - 544
     - from west to east: ``bus_out_data``, ``bus_out_side``
     - 0.128 um a pair

The west and east pins lie over the logic channel between the two macro rows (y from 38.5 to 90.1 um). The
through bus takes a band at the east end of the north and south edges, from ``bus_*_data[0]`` at the west end to
``bus_*_side[31]`` at the east end (x from 153.1 to 187.9 um). Even bits are on M5 and odd bits on M7. Bit N
enters on the north edge and leaves on the south edge at the same x, so a bus routed straight through the instance
needs no reordering. The bus passes through two register stages on ``bus_clk`` and is not read by the regulator
(interface specification, section 9).

3 Clocks, resets and scan
=========================

The chip must provide the clocks of the table below. They are asynchronous to one another, and the block
synchronizes every crossing itself. The insertion delay is the mean arrival at the block's registers, which the
Liberty view of each revision also gives.

.. list-table::
   :header-rows: 1
   :widths: 12 24 10 30 24

   * - Clock
     - Frequency
     - Edge
     - Insertion delay SS, TT, FF (r07)
     - Serves
   * - ``clk``
     - 770 MHz, 800 MHz on the ECO revision, 833 MHz on the grade
     - west
     - 253.9, 190.8, 157.1 ps (253.8, 190.7, 157.1 on the grade, g03); on the mended base of run r14, 313.4, 238.7,
       198.9 ps (clock-tree check)
     - regulator, ``tod``, queue manager and egress scheduler ports
   * - ``bus_clk``
     - 1.0 GHz
     - north
     - 132.4, 99.5, 81.5 ps
     - the two through-bus stages
   * - ``cfg_clk``
     - 100 MHz
     - west
     - 61.6, 45.2, 36.3 ps
     - the control port

Each clock has its own active-low reset pin (``rst_n``, ``bus_rst_n``, ``cfg_rst_n``). A reset pin may be asserted
and released at any time, passes through a two-flop synchronizer in its domain, and must be held low for at least
4 cycles of its own clock. After ``rst_n`` rises, the flow table is rewritten for 128 cycles and ``in_ready`` rises
at the 131st ``clk`` edge. What each reset does alone is given in the interface specification, section 11.

``tod`` must be a free-running count of nanoseconds in the ``clk`` domain that wraps at 2^28. Both instances may
share one time of day.

``scan_en`` and ``test_mode`` must be tied to 0 in functional use. For scan shift both are 1, and all three clock
pins run at 100 MHz. In test mode each reset pin drives its domain directly, without the synchronizer. The chains
are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Length
   * - 0 to 7
     - ``clk``
     - 1,141 or 1,142 flip-flops
   * - 8
     - ``bus_clk``
     - 1,090 flip-flops
   * - 9
     - ``cfg_clk``
     - 87 flip-flops

4 Queue manager
===============

The queue manager sends each descriptor with its queue number ``{class, port}`` and must count credits for every
queue. It starts with 16 credits per queue, spends one on each transfer, and gets one back on each
``in_credit_valid`` pulse for the queue on ``in_credit_qid``. It must start again with a full set of credits after
every ``rst_n`` of the block. A descriptor for a full queue, or for a queue that the block does not build (class 3
with 48 queues), is dropped and counted in DROP_COUNT. ``in_ready`` depends on no queue's occupancy, so a queue
without credits never holds up the others.

The arrival time in a descriptor must be at or before ``tod`` when it is sent, and a frame must not wait in its
queue so long that it is too old when it becomes head. These and the other limits are listed in the interface
specification, section 10.

5 Egress scheduler
==================

The egress scheduler takes descriptors on ``out_*`` by valid/ready. It may hold ``out_ready`` low, but never for
longer than the interface specification allows in section 10, because stamps held longer leave the window in which
the block can order them.

6 Configuration software
========================

After every ``rst_n``, software waits for STATUS.ready and then writes the static word of each flow in use
(FLOW_RATE, then FLOW_BURST). The table walk sets every rate to 0, which lets a flow through unshaped. The burst of
a flow must cover the duration of its largest frame at its rate. CLAMP_COUNT and OLD_ARRIVAL_COUNT should read 0 in
a correct system, and DROP_COUNT reads 0 while the queue manager keeps to its credits.

7 Port budgets
==============

Each interface leaves the outside logic the share of its clock period in the table below, as input delay for an
input and as output delay for an output. The delays count from the mean arrival of the block's own clock at its
registers, so the chip's clock tree must balance the logic outside against the block's insertion delay (section 3).
The skew between the port registers of one clock was at most 20.1 ps at SS in r07 and 20.2 ps in g03.

.. list-table::
   :header-rows: 1
   :widths: 26 20 10 15 15 14

   * - Interface
     - Ports
     - Share
     - Base, 770 MHz
     - ECO, 800 MHz
     - Grade, 833 MHz
   * - Descriptor in and credits
     - ``in_*``
     - 40%
     - 519.5 ps
     - 500 ps
     - 480 ps
   * - Descriptor out
     - ``out_*``
     - 50%
     - 649.4 ps
     - 625 ps
     - 600 ps
   * - Time of day
     - ``tod``
     - 50%
     - 649.4 ps
     - 625 ps
     - 600 ps
   * - Through bus
     - ``bus_in_*``, ``bus_out_*``
     - 45%
     - 450 ps
     - 450 ps
     - 450 ps
   * - Control
     - ``ctl_*``
     - 40%
     - 4,000 ps
     - 4,000 ps
     - 4,000 ps
   * - Scan
     - ``scan_in``, ``scan_out``
     - 50%
     - of the chain's clock
     - of the chain's clock
     - of the chain's clock

``in_credit_valid``, ``out_valid`` and ``ctl_ack`` come straight from registers, and ``in_ready`` from its
register through one AND with the synchronized ``rst_n`` (a plain register in the views of release 1.1). ``in_valid`` and ``out_ready`` drive only a first
register stage. The reset pins are timed to the first synchronizer stage only,
within one period of their clock.

8 Supply and static drop
========================

The block has one supply, VDD and VSS. Its supply pins are 18 vertical M7 straps of each net, 0.544 um wide at a
pitch of 10.8 um, which run over the whole core height. The chip's grid must connect to every strap.

Of the chip's static drop budget, the block takes 3% of the supply on each rail (18.9 mV at 0.63 V), counted from
its M7 pins to every cell. The chip's grid up to those pins must keep within the rest of the chip's budget, because
the two drops add. The drop was analysed with ideal supplies on the M7 pins and 2 mW for each macro, and is given
in the table below with the power of the workload.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Figure
     - Limit
     - Base, run r07
     - Grade, run g03
   * - static drop, worse rail
     - 3%
     - 0.96% (6.8 mV), estimate
     - 0.97% (6.8 mV), estimate
   * - power at TT in the sustained workload at the revision's ``clk``
     -
     - 95.7 mW at 770 MHz, 75.4 mW of it in the macros, estimate
     - 100.9 mW at 833 MHz, 79.4 mW of it in the macros, estimate

9 Keep-outs
===========

The block uses M1 to M7, with signals on M2 to M7, and the LEF abstract obstructs M1 to M7 over the whole outline
(190.998 x 128.52 um). Chip routing may therefore cross the block on M8 and above only. The core is 2.16 um inside
the die edge on every side, and the pins lie on the die edge itself. Inside the block, each macro has a hard
keep-out of 2 um and a pin channel of 10 um on its west side, and the through-bus band ends 3 um from the east die
edge. The abstract carries no halo, so the spacing to neighbouring blocks is set by the chip's floorplan.

10 Macro views
==============

The twelve ``fakeregfile_128x64`` macros have abstract views of the ASAP7 PDK with typical timing and power only.
Their timing is derated by 10% at every corner, against 5% for the cells and nets. The slack of every path
through a macro rests on that view and is an estimate, at every corner of every revision. So is the macro power,
and with it the power and the static drop of section 8.

11 Databases and views
======================

Each revision is rebuilt from a clean checkout with the installed tools. ``make`` runs the base flow, one stage a
database from synthesis to the final routed database and its GDS in ``build/tudela_ir/``. ``make eco`` then runs
the ECO rounds from the base's final database into ``build/tudela_ir_eco/``, and the grade's rounds from the last
of them into ``build/tudela_ir_g833/``. ``make views`` writes the hand-off views of the three revisions into the
``views/`` folder of each build folder, and ``make signoff`` rebuilds all three and runs the sign-off command on
each configuration. The views are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Use
   * - GDS
     - layout for the chip's assembly, DRC and LVS
   * - LEF abstract
     - outline, pins, obstructions and M7 supply pins, for placement and routing of the chip
   * - Liberty SS, TT, FF
     - timing model of the ports at each corner, for the chip's static timing analysis
   * - Verilog netlist
     - final netlist with scan, for simulation, equivalence and LVS
   * - SPEF SS, TT, FF
     - parasitics of the routed block, for timing of the chip with the netlist. Every corner uses the one nominal
       extraction of ASAP7, so the three SPEF files are the same and the chip's own wire derate applies to hold
   * - SDC ``func``, ``shift``
     - the block's constraints in each mode, with the revision's ``clk`` period
   * - pin order
     - edge, layer, position and bit of every pin, written from the database

12 The 48-queue derivative
==========================

``tudela_ir_q48`` is a product of its own for the chip variant whose radio units carry three traffic classes a
port. It is the regulator with 48 queues, signed off at 800 MHz (1.25 ns) in an implementation of its own, with an
outline, macros, pins, power grid and views that differ from those of ``tudela_ir``. Its ports, clocks, resets,
modes, scan chains and port budgets are those of the base, and sections 1 to 10 apply to it except where this
section gives other values. What differs at the ports is given in the interface specification, section 13. The
queue manager must leave class 3 unused, because a descriptor for queues 48 to 63 is dropped without a credit.

The figures of this section come from run q04, which rebuilt the derivative with its clock entry and gave SIGNOFF
PASS at 1.25 ns (``runs/q04_clock_entry.rst``); the derivative is not part of a release yet. With the ``in_ready``
fix it was laid out again from an empty build folder in run q10 and gave SIGNOFF PASS at 1.25 ns with setup
+39.7 ps, hold +0.9 ps at FF and +13.5 ps at SS, 0.74% static drop and 82.4 mW (``runs/r14_mended_build.rst``);
outline, macros and pins are unchanged. The figures are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - ``tudela_ir_q48``, run q04
   * - outline
     - die 172.746 x 115.56 um, core 2.16 um inside on every side
   * - macros
     - ten ``fakeregfile_128x64``: three queue and two flow macros on each of the north and south edges
   * - setup at SS, 1.25 ns
     - +50.2 ps
   * - hold at FF and SS
     - +2.0 ps and +13.8 ps
   * - ``clk`` insertion delay SS, TT, FF (mean at the port registers)
     - 243.6, 186.3, 154.5 ps
   * - ``bus_clk`` and ``cfg_clk`` insertion delay at SS
     - 113.2 and 73.6 ps
   * - skew between the port registers of one clock at SS
     - 22.3 ps
   * - load of the clock pins at SS (``clk``, ``cfg_clk``, ``bus_clk``)
     - 2.51, 2.50 and 2.57 fF: each pin drives one buffer within 3.5 um
   * - static drop, worse rail (limit 3%)
     - 0.74% (5.2 mV), estimate
   * - power at TT in the sustained workload at 800 MHz
     - 82.5 mW, 64.4 mW of it in the macros, estimate
   * - scan chains 0 to 7, 8, 9
     - 916 or 917, 1,090 and 87 flip-flops

Each clock pin of the derivative drives a single buffer next to it (``clk_entry_buffer``,
``cfg_clk_entry_buffer``, ``bus_clk_root_buffer``), so the chip's clock driver sees about 2.5 fF a pin, with the
driving cell of the SDC (``BUFx4``) giving 10 to 20 ps of slew at the buffer's input. On the base, ``clk`` drives
78 um of wire to its first buffer (12.5 fF at SS).

The pins keep the edges, layers and order of section 2, at positions of their own. The west pins lie from 42.3 to
73.3 um at a pitch of 0.144 um and the east pins from 39.0 to 76.5 um at 0.528 um, over a logic channel that is
40 um high. The through-bus pins lie from x = 133.7 to 169.7 um on the north and south edges, with bit N at the same
x on both. The supply pins are 16 vertical M7 straps of each net, 0.544 um wide at a pitch of 10.8 um. The LEF
abstract obstructs M1 to M7 over the whole outline, so chip routing may cross the block on M8 and above only.

The port budgets are those of section 7 at 1.25 ns: 500 ps for ``in_*``, 625 ps for ``out_*`` and ``tod``, 450 ps
for the through bus and 4,000 ps for the control port. ``make q48`` builds the derivative into
``build/tudela_ir_q48/`` with its views in ``views/`` (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF at
each corner from the one nominal extraction as in section 11, SDC of each mode at 1.25 ns and pin order), and ``make q48-signoff-level`` signs it off with
``signoff/tudela_ir_q48.toml``. The views of the derivative and those of the base must not be mixed, because the
two blocks differ in outline and pin positions.
