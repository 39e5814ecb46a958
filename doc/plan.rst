==========================================
Tudela-IR Interleaved Traffic Regulator
==========================================

Block specification and implementation plan
-------------------------------------------

1 Design
========

Tudela-IR is the interleaved traffic regulator of one 400GbE uplink in a fronthaul aggregation chip. The chip
gathers 16 radio-unit ports onto two uplinks and carries one regulator for each. The block takes frame
descriptors from the queue manager into 64 shaper queues (16 input ports by 4 classes). For the head of every
queue it computes the time at which the token bucket of the frame's eCPRI flow lets the frame leave, keeps the
heads in order of that time in a systolic sorter, and hands the earliest head to the egress scheduler once the
time of day reaches it. In this way the block bounds the latency of every flow. A 544-bit bus from the packet
buffer passes through the block from north to south on its own clock and has no logical link to the regulator.

The block is one flat level, ``tudela_ir``, in the ASAP7 PDK with routing on M1 to M7. It contains twelve
``fakeregfile_128x64`` macros (128 words of 64 bits, one read and one write port). The base design is signed off
at 770 MHz. The 800 MHz bin of the second stepping is reached by timing ECO rounds on the routed base database,
with the netlist function, floorplan, macros, pins and power grid frozen.

The behaviour at the ports and registers is specified in the interface specification (``interface.rst``), and
the duties of the surrounding chip are given in the integration notes (``integration.rst``).

2 Units
=======

Every unit is one SystemVerilog module in its own file under ``rtl/``. The parameter ``QUEUES`` sets the number
of shaper queues, sorter cells, head-store entries and queue macros (``QUEUES/8``). It accepts 48 or 64 only, and
an initial assertion in ``tudela_ir`` stops simulation on any other value. The queue number is
``{class, port}``, so 48 queues give three classes to all 16 ports. The design is built with 64 queues. The only
smaller size is 48, which is taken if the cell count comes out far above the planned 48,000, and no logic is ever
added to reach a size.

The units are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Unit
     - Function
     - Storage
   * - ``ir_ingress``
     - input register, ``in_ready`` register ANDed with the synchronized ``rst_n``
     - 1 descriptor
   * - ``ir_queue_ctrl``
     - write and read pointers and count of each queue, drops, head events from the count after the edge
     - 64 x 13 bits
   * - ``ir_head_event``
     - one head event a cycle with a one-entry hold, reserved slot markers, pop permission
     - 2 events
   * - ``ir_queue_mem``
     - queue macros, address decode, 8:1 read mux into the descriptor register
     - 8 macros
   * - ``ir_elig``
     - eligibility engine: state read, multiply, update, write-back, forwarding, refresh, table walk
     - 7 stages
   * - ``ir_flow_mem``
     - four flow-record macros
     - 4 macros
   * - ``ir_sorter``, ``ir_sorter_cell``
     - 64 systolic cells of valid, stamp and queue number, eight insert registers
     - 64 x 35 bits
   * - ``ir_head_store``
     - descriptor of each queue's head, one clock gate an entry
     - 64 x 64 bits
   * - ``ir_release``
     - pop decision, head-store read, two-entry output skid, credits
     - 2 x 70 bits
   * - ``ir_ctl``
     - control handshake and its crossing, registers, counters, staging registers
     - 5 counters
   * - ``ir_bus_pipe``
     - two register stages of the through bus on ``bus_clk``
     - 2 x 544 bits
   * - wrappers
     - ``ir_sram_128x64``, ``ir_clock_gate``, ``ir_sync``, ``ir_reset_sync``
     -

The estimate before the first synthesis is about 40,000 cells, and about 48,000 after scan insertion and
placement.

3 Head loop
===========

3.1 Head events
---------------

A descriptor is written into its queue's macro at the edge after its transfer. A queue gets a new head when a
descriptor enters it while it is empty, or when its head is popped while it holds another descriptor. The event
is taken from the queue's count after the edge, so a pop and an enqueue of a queue that holds only its head make
exactly one event. At most one head event is registered a cycle. When an enqueue into an empty queue and a pop
that leaves a descriptor behind meet, the enqueue's event goes first and the pop's event is held for one cycle.
A held event always goes before a new one. A pop is
stopped when its event would find the hold full beside an enqueue event, and such a stopped pop lowers
``in_ready`` for the next cycle. Without this, descriptors entering empty queues in consecutive cycles would keep
the hold full and stop the release for as long as they came.

Refresh operations and control accesses to flow records need an engine slot of their own. A slot is marked by a
reserved marker, which is registered only at an edge at which no head event is registered. While a slot is
wanted, ``in_ready`` is held off until such an edge comes, and a pop waits only if its event would find the hold
full. A reserved slot therefore never delays a head event, and costs only the transfers of those few cycles.

3.2 Stage plan
--------------

The loop from the head event (edge 0) to the stamp held in its sorter cell is planned as in the table below.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Edge
     - Stage
     - Register loaded
   * - 0
     - head event
     - queue number and queue macro row
   * - 1
     - queue read
     - queue macro clocks the read address
   * - 2
     - descriptor
     - 8:1 read mux into the descriptor register
   * - 3
     - state read
     - flow macros clock row ``flow[6:0]``, charged length, head-store write
   * - 4
     - state
     - bank mux and same-edge bypass into the state register
   * - 5
     - multiply 1
     - partial products of charged length and rate, reduced to two rows
   * - 6
     - multiply 2
     - carry-propagate add and limit of the frame duration D
   * - 7
     - prepare
     - every term that does not depend on an earlier frame, and the engine's time of day
   * - 8
     - update
     - single-cycle update of the dynamic word and the stamp, with forwarding
   * - 9
     - insert
     - eight insert registers, dynamic word written back
   * - 10
     - sorted
     - stamp held in its sorter cell

The loop takes 10 cycles. A held event is registered one edge later, so the longest loop is 11 cycles, which
meets the limit of 11 cycles with nothing to spare.

A flow can reach the engine in consecutive slots when the queue manager spreads it over several queues, so the
update is one stage that takes BE and G from the update register when the flow matches. Every stage from the
state register to prepare replaces its BE and G when a write-back of its flow passes, and a macro read clocked at
the edge of a write of the same row takes the write data. Static words are written by the control port at the
edge at which their slot would read, so every later slot reads rate and burst together from the macro and
nothing in flight carries a stale product.

3.3 Sorter and release
----------------------

The sorter holds at most one entry a queue, so it never overflows. Each cycle it can take one insert and one pop
together. The insert is registered in eight copies, each driving eight cells. Every cell compares the new stamp
with its own by one 28-bit subtraction and then takes the new entry, its west neighbour's, its east neighbour's
or its own. An equal stamp goes behind the entries already held. The pop decision is formed from registers one
cycle ahead (cell 0 valid, its stamp reached by the registered time of day, room in the output skid, pop
permission), because insert, pop and shift of 64 cells must settle in one cycle.

The head store keeps the descriptor of every queue's head in flip-flops behind one clock gate an entry. An entry
is written at edge 3 and read after the pop, and the next write to that entry comes at least three edges after
the pop.

3.4 Throughput
--------------

A 400GbE uplink carries at most 400 Gb/s / (84 x 8 bit) = 595.24 M frames/s, because a 64-byte frame takes 84
byte times on the wire ("Network from the bottom up: Ethernet, MAC, IP, subnets, ARP", section 105.1). The block
takes at most one transfer and one release a cycle. ``in_ready`` falls for up to 3 cycles around each reserved
slot, which the refresh takes once in 256 cycles, and for one cycle after each pop that two waiting head events
stop (interface specification, section 4). The second case has no fixed bound, because it depends on how often new
heads meet. With a due minimum-size descriptor offered in every cycle to random queues and ``out_ready`` at 1,
``in_ready`` is 0 on 7.8 to 7.9% of the cycles (run b03), so the ingress takes about 709 M descriptors/s at
770 MHz, which is 19% above the line rate. Control accesses to flow records
take slots too, but they are rare in operation.

4 Memories
==========

All macros run on ``clk`` with both port clocks tied to it, and every write is a whole word. A read returns the
word after the edge that clocks its address. A read and a write of one row at the same edge are never issued to a
macro. The flow macros take the write data by a bypass in that case, and a queue row is read at least one edge
after it is written. The macros are mapped as in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Macros
     - Content
     - Row
   * - Q0 to Q7
     - queue descriptors, queue ``q`` in macro ``q[5:3]``
     - ``{q[2:0], slot[3:0]}``
   * - F0, F1
     - flows 0 to 127, static word in F0, dynamic word in F1
     - ``flow[6:0]``
   * - F2, F3
     - flows 128 to 255, static word in F2, dynamic word in F3
     - ``flow[6:0]``

With 48 queues only Q0 to Q5 are built. The record formats are given in the interface specification, section 6.
The ASAP7 views of the macro are abstract and typical only. Its clock-to-output of 218 ps becomes 240 ps with the
10% derate applied to the macros, and every figure that rests on the macro's timing or power is an estimate.

5 Time arithmetic
=================

5.1 Window
----------

Stamps, arrivals and the time of day are 28-bit nanoseconds, and the engine's internal times carry 8 fraction
bits more. They are compared by the sign of their difference, as sequence numbers are ("TCP and UDP inside:
handshake, windows, retries, NAT", section 106.4). Such a compare is right only while the two times are less than
2^27 ns (134.2 ms) apart. Three bounds keep every pair of stored times inside that window:

- An arrival is at most 2^25 ns (33.6 ms) old when its frame becomes head, so a stamp lags the time of day at
  its computation by at most 2^25 ns and the few nanoseconds of the head loop.
- E and BE' are limited to 2^26 ns (67.1 ms) after that time of day, so no stamp or bucket time leads it by more.
- ``out_ready`` may stay low for at most 2^24 ns (16.8 ms), so a due stamp waits at most that long in the sorter.

Two stamps in the sorter are therefore at most 2^25 + 2^24 + 2^26 = 7 x 2^24 ns apart. That leaves 2^24 ns below
the 2^27 ns limit for the pipeline and the drain of the output skid, which take well under a microsecond. Inside
one update, A is at least the time of day less 2^25 ns, and S is at most BE + D with BE within 2^26 ns ahead and D
below 2^24 ns (the burst limit), so S - A is again below 7 x 2^24 ns.

5.2 Table walk and refresh
--------------------------

The table walk after ``rst_n`` writes BE and G as the time of day less 2^25 ns, never as zero, because zero reads
as a future time whenever the time of day is at or above 2^27 ns.

A refresh slot every 256 cycles visits the next flow, so every flow is visited each 65,536 cycles (85.1 us at
770 MHz). It moves a BE older than T - B up to T - B, and a G older than T up to T, where T is the time of day
less 2^25 ns. This changes no result. A frame that becomes head no more than 2^25 ns after its arrival has A at
or after T. For a BE at or before T - B, both S = BE + D and F = BE + B are then at or before A, because D is at
most B by the configuration limits. E then does not depend on S, and BE' = E + D - B does not depend on BE. A G at
or before T is likewise at or before A and does not change E. The moved values therefore give the same E, G' and
BE' as the old ones. Without the refresh, the times of a flow that is idle for more than 2^27 ns would read as
future times.

5.3 Limits
----------

D is held to at most 2^26 ns less 1/256 ns, and the burst is below 2^24 ns by its format. An arrival that reads as
later than the time of day has wrapped and is taken as the time of day and counted. A flow that the queue manager
spreads over several queues can push its times ahead by one frame duration a queue. E, and with it the stamp, G' and
BE', is therefore limited to 2^26 ns after the time of day, and each such clamp is counted, because the frame then
leaves earlier than its bucket allows.

6 Clocks, resets and modes
==========================

The block has three clocks, which are asynchronous to one another. They are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 1.2987 ns (770 MHz), 1.25 ns (800 MHz) after the ECO
     - queues, engine, sorter, release, registers, all macros
   * - ``bus_clk``
     - 1.0 ns
     - the two through-bus stages
   * - ``cfg_clk``
     - 10 ns
     - the control-port side of the register handshake

Each clock has its own active-low reset pin (``rst_n``, ``bus_rst_n``, ``cfg_rst_n``). The pin may be asserted and
released at any time. It passes through a two-flop synchronizer in its domain and acts synchronously, because no
ASAP7 scan flip-flop has an asynchronous reset. In test mode (``test_mode`` = 1) each synchronizer output is
replaced by its pin. The control request and acknowledge cross between ``cfg_clk`` and ``clk`` through two-flop
synchronizers, and the address and data they qualify are held stable across the crossing.

Timing is signed off in the two modes of the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Mode
     - Clocks
     - Case values
   * - ``func``
     - ``clk``, ``bus_clk``, ``cfg_clk`` at their periods
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - all three clock ports at 10 ns (100 MHz)
     - ``scan_en`` = 1, ``test_mode`` = 1

Scan flip-flops replace the plain flip-flops after synthesis, and ten chains are stitched in the layout. Chains 0
to 7 are on ``clk``, chain 8 on ``bus_clk`` and chain 9 on ``cfg_clk``, so that no chain crosses a clock and no
lockup latch is needed. The chains are balanced within each domain. Clock gates are ASAP7 ICG cells behind
``ir_clock_gate``, with their test enable on ``scan_en``.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle of about 1.5:1, wider east to west, with 53% utilization (cells, tap cells and macros
over the core area). The core area is the sum of the placed cell area, about 700 um2 that the clock tree and hold
repair add, the tap cells, and the twelve macros of 8.36 x 33.6 um (3,371 um2), divided by 0.53. The placed cell
area is taken from a placed run, not from the synthesis count. The first placement of the full RTL had 8,090 um2
of cells and 150 um2 of tap cells, which give (8,090 + 700 + 150 + 3,371) / 0.53 = 23,230 um2, or a core of
186.7 x 124.2 um. The core height is rounded to 8k + 4 rows of 0.27 um, so that the macro pins lie on
M4 tracks in both rows, and the die adds a margin of 2.16 um on each side of the core.

7.2 Macro rows
--------------

The macros stand in two rows of six, one flush with the south core edge and one flush with the north core edge,
so that no short standard-cell row is left beside them. Each row holds four queue macros at its west end and two
flow macros east of them, next to the engine. The macros are placed R0 in the south row and MX in the north row,
so that their pins face west. Each macro has a pin channel of 10 um on its west side and a keep-out of at least
2 um on the other sides, which makes a pitch of 8.36 + 10 + 2 = 20.36 um, or 20.4 um on the 0.048 um placement
grid. A row of six is therefore 6 x 20.36 = 122.2 um long. The first macro stands 12 um from the west core edge,
so its pin channel keeps 2 um from the edge. The channel of logic between the rows is the core height less
2 x (33.6 + 2) um, which is 53 um for a core of 460 rows.

7.3 Through-bus band
--------------------

The through bus runs in a band along the east side of the core. Its 544 pins on each of the north and south edges
alternate between M5 (even bits) and M7 (odd bits), and each pair of bits takes two M7 tracks of 0.064 um. The
band is therefore 272 x 0.128 = 34.8 um wide, and it ends 3 um from the east die edge. The pins follow the bus's
bit order from west to east, from ``bus_in_data[0]`` to ``bus_in_side[31]``, and bit N enters and leaves at the
same x. The first bus stage is placed under the north pins and the second above the south pins. The bus uses only a
part of the band's vertical tracks, so regulator cells (head store, release) are placed in the band too and the
density stays even across the core. The head loop never crosses the band, and only the 72 descriptor-out signals
do.

The band must start at least 2 um east of 12 + 6 x 20.4 = 134.4 um from the west core edge, which keeps it 14 um
clear of the last macro. With the band and its margin (35.7 um), the core must be at least 172.1 um wide. At 1.5:1
and 53% this is a core of 19,736 um2, or 10,460 um2 of cells, taps and macros, so the floorplan holds while the
placed cells, tree repair and taps together come to more than about 7,090 um2. The planning estimate leaves 15 um
beyond that minimum.

7.4 Pins and regions
--------------------

The data flows from west to east: descriptor in, queue macros, engine with the flow macros, sorter and head store,
release, descriptor out. The west and east pins are placed on M4 tracks over the channel of logic between the macro
rows, and the pins of each edge are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 72 16

   * - Edge
     - Ports
     - Pins
   * - west
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, descriptor in and credits, ``tod``, control, scan
     - 216
   * - east
     - ``out_valid``, ``out_ready``, ``out_desc``, ``out_qid``
     - 72
   * - north
     - ``bus_in_data``, ``bus_in_side``, and ``bus_clk`` and ``bus_rst_n`` at the band
     - 546
   * - south
     - ``bus_out_data``, ``bus_out_side``
     - 544

The engine lies in the central channel beside the flow macros, and the sorter, head store and release lie east of
it against the bus band and partly inside it.

8 Clock trees
=============

The ``clk`` tree is built on the register sinks, and the macro clock pins are joined to it after it is built.
Clock wires are estimated on M5. Clock gates serve the head-store entries, whose registers load only when their
queue gets a new head. The engine's stage registers are not gated, because they hold an operation in most cycles
and a gate would stop their clock too seldom to pay for itself, as the measurement below shows. The ``bus_clk``
tree is a spine along the band, and the ``cfg_clk`` tree serves only the few registers of the control side. Skew,
insertion delay and slew at every clock pin are measured on the final layout at each corner and mode by the
project's own script.

The occupancy of the engine's six stages, from the state read to the update (edges 3 to 8 of section 3.2), was
measured on the RTL in the testbench's sustained workload (test ``workload`` at 1.2987 ns, as the sign-off command
runs it). A probe bound into ``ir_elig`` counts the cycles in which each stage holds a head event (its frame bit)
and those in which it holds any operation (frame, refresh or control bit). It changes nothing in the run, which
gives the same 710.71 and 676.83 M descriptors/s as run r05. ``scripts/engine_occupancy.py`` repeats the
measurement. The stages carry one stream, so their shares agree to within one cycle. The register count comes
from the synthesized netlist of run r05 (``build/tudela_ir/1_synth.v``). The power figures come from the power
check of the sign-off command in run r05, at TT with the activity of the same test on the final netlist, through
its per-instance table (``build/signoff/tudela_ir/power/instances.tsv``) and its list of clock-network instances.
The results are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Figure
     - Value
   * - clk cycles of the workload, whole run and throughput window
     - 4,983 and 4,000
   * - stage holds a head event, whole run
     - 77.5%
   * - stage holds any operation, whole run
     - 78.0%
   * - stage holds a head event, throughput window
     - 88.8%
   * - stage holds any operation, throughput window
     - 89.4%
   * - stage registers of the engine, of all flip-flops
     - 1,237 of 10,310 (12.0%)
   * - clock network (tree buffers, head-store gates and their nets)
     - 5.48 mW
   * - leaf buffers of the stage registers, shared out by sink count
     - 0.83 mW (15% of the clock network)
   * - clock pins of the stage registers (0.97 uW each, counted as sequential power)
     - 1.19 mW
   * - clock power of the stage registers (leaf buffers and clock pins)
     - 2.02 mW
   * - saving of ideal gates, whole run
     - 0.44 mW (0.5% of 96.2 mW)
   * - saving of ideal gates, throughput window
     - 0.21 mW (0.2% of 96.2 mW)

A gate on each stage, enabled by the stage ahead, would stop its clock only in the idle cycles, which are 22.0% of
the whole run (reset, table walk and drain included) and 10.6% at the sustained rate. The saving is therefore at
most 0.44 mW, and 0.21 mW at line rate, before the power of the gates themselves. This does not justify a change
of the frozen RTL. The register and clock figures rest on the kit's TT Liberty and on activity from a simulation
without delays, which leaves glitch power out. The total of 96.2 mW contains 75.4 mW of macro power from the
typical-only macro view, so the shares of the total are estimates.

9 Power grid
============

The grid is fed over the block's M7 supply pins. Its layers are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layer
     - Use
   * - M1, M2
     - standard-cell rails and their M2 followers
   * - M5
     - vertical straps, and straps across each macro that join its M4 supply pins
   * - M6
     - horizontal straps
   * - M7
     - vertical straps, which are the block's supply pins

The static drop must stay within 3% of the supply on each rail (18.9 mV at 0.63 V), with 2 mW for each macro as an
estimate.

10 Budgets
==========

Every path is timed at SS (0.63 V, 100 C), and hold also at FF. Every corner uses the one nominal extraction of
ASAP7, so the three SPEF files are the same and the chip's own wire derate applies to hold. The timing budgets
are listed in the table below. The port budgets are given in the integration notes, section 7.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Item
     - Value
     - Derivation
   * - ``clk`` period at sign-off of the base
     - 1298.7 ps
     - 770 MHz
   * - ``clk`` period after the ECO
     - 1250 ps
     - 800 MHz
   * - gain the ECO must find on every path
     - 48.7 ps
     - 1298.7 - 1250 ps
   * - setup uncertainty on ``clk``
     - 39 ps
     - 3% of 1298.7 ps, kept at 800 MHz
   * - setup uncertainty on ``bus_clk``, ``cfg_clk``
     - 30 ps, 300 ps
     - 3% of the period
   * - hold uncertainty
     - 8 ps
     -
   * - on-chip variation
     - 5%, 10% on macros
     - the macro views are typical only
   * - synthesis and placement target for ``clk``
     - 1250 ps
     - so that the ECO starts with few failing paths
   * - SLVT share of cells in the base
     - about 22%
     - the cap of 28% less room for the ECO
   * - instances the ECO may touch
     - 4%, about 1,920
     - 4% of 48,000
   * - queue head to stamp in the sorter
     - 11 cycles
     - section 3.2

The paths known to be critical are the sorter insert (broadcast, 28-bit compare, neighbour select and mux), the
single-cycle update (every candidate is compared in parallel and selected at the end), the multiply (split into a
reduction to two rows and a carry-propagate add), and the 8:1 queue read mux behind the macro's clock-to-output.
Every base run records the instances on paths with less than 50 ps of slack at 770 MHz, as the first estimate of
the ECO's size.

11 Status
=========

The RTL was frozen at commit 671aad8, whose RTL files were last changed in commit 3a79bc1. The coverage check gave
99.6% of lines and 99.1% of branches there, with no exclusion. A later RTL change needs a reason from a report, a
review row or a failing test. One has been made since: design review T-2 led to ``in_ready`` being ANDed with the
synchronized ``rst_n`` in commit e8e3290, and the coverage stayed at 99.6% and 99.1% (run b03). That change alters
the netlist function of every level, so each level is laid out again (runs r13 and r14).

The base was frozen at commit 185594b, whose ``make signoff`` gave SIGNOFF PASS for ``tudela_ir`` at 770 MHz
(run r06). A later build of the same scripts from an empty folder gave another database (51,380 routed cells against
51,373), so a rebuild would not have given the signed-off database, and an ECO round on it made other changes. Run
r07 found three causes in the tools, each of which changes the result from run to run: the order in which
``optimize_mirroring`` visits nets of equal length, the order in which repairs connect a new buffer's loads, and
the database slots that repairs with a multithreaded timer give to new buffers. The build scripts were changed for
that reason alone: mirroring by ``flow/mirror.tcl`` in a fixed order, the pins of each net put in name order after
repairs (``flow/pins.tcl``), and the timer on one thread in every stage. Netlist function, floorplan, macros, pins,
power grid, margins and every other setting are unchanged. With these changes the base is frozen at commit 4420dd3,
whose ``make signoff`` from a fresh clone with an empty build folder gave SIGNOFF PASS for ``tudela_ir`` with every
project check passing (run r07, ``runs/r07_repeatable_build.rst``), and a second build from another empty folder gave
byte-equal databases (run r08). Its netlist function, floorplan, macros, pins and power grid stay as they are, and so
do the scripts that build its database, so that ``make`` rebuilds it. The 800 MHz revision is reached by ECO rounds
on its final database (``eco/``). The figures of the frozen base are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value (run r07; r06 in brackets)
   * - cells, synthesized and routed
     - 46,354 and 51,416 (46,354 and 51,373)
   * - standard-cell area
     - 8,408.8 um2 (8,404.7 um2)
   * - core outline and utilization with the tree and repair
     - 186.7 x 124.2 um, 51.4% against 53% (the same)
   * - setup slack at SS, 1298.7 ps
     - +38.7 ps, TNS 0 (+51.9 ps)
   * - setup slack at SS, 1250 ps (flow's final report)
     - -10.0 ps, TNS -26.6 ps (+3.2 ps)
   * - hold slack at FF and SS
     - +2.2 ps and +15.2 ps (+3.3 and +16.1 ps)
   * - slew, capacitance and fanout
     - no violation
   * - static drop
     - 0.96% (0.96%)
   * - power at TT, ``workload``
     - 95.7 mW, 75.4 mW of it in the macros (estimate, typical-only macro view; the same)
   * - instances on paths under 50 ps of slack at 770 MHz (project layout report)
     - 66 (47 in r06, when the report read its input budgets against another reference register)
   * - SLVT share of cells
     - 0.2%

The 800 MHz revision is ECO round 1 on that database (run e02): 29 threshold swaps and one buffer, 0.06% of the instances, setup +10.3 ps at 1.25 ns
at SS, hold +2.4 ps at FF and SLVT share 0.22%. ``make signoff`` of commit 4420dd3
gave SIGNOFF PASS for both levels, and both passed the release run of the sign-off command on that build. Release
1.0.1 is commit 71e5272, which adds to 4420dd3 only the renewed record and a layout picture; it replaces release 1.0 (commit cd18020, runs r06 and e01).

The 833 MHz grade (1.2 ns) is round 2 on ECO round 1, planned from the paths at 1.2 ns in run g01. It swapped to
SLVT the 250 cells that the most failing endpoints share and added one hold buffer (281 cells over both rounds,
0.55%), for setup +10.4 ps at 1.2 ns, hold +2.1 ps at FF and SLVT share 0.70% (runs g02 and g03). ``make signoff``
of commit 2a6a82e from an empty build folder (run r09) gave SIGNOFF PASS for the three levels, with base and ECO
databases byte-equal to those of release 1.0.1. Release 1.1 carries all three.

Run r12 (commit a5f24e4, ``runs/r12_four_levels.rst``) showed that the build does not always repeat. From the same
placement, the base's tree stage gave one of two databases that hold the same objects but number four new nets
and four new repair buffers in another order. The first difference comes from the setup repair, which runs on
the stage's eight threads; global routing visits nets in database order, and r12's base diverged and stopped in
post-route repair. With ``repair_timing`` on one thread, eight runs gave one and the same database, which differs
from release 1.1's. Since the ``in_ready`` fix lays every level out again in any case, every repair of the flow and
of the ECO rounds now runs on one thread, and five runs of run r13's base tree stage gave one database. The
post-route stage of r13 met pins without access (DRT-1231) in its incremental routing, and a detailed routing
started again in the same session left violations, so that stage now routes the whole block from its guides
(``runs/r13_reset_fix_build.rst``).

Run r14 built the same scripts and RTL from an empty folder again (``runs/r14_mended_build.rst``). The base and
the derivative routed with 0 violations and gave SIGNOFF PASS (setup +23.4 ps at 1.2987 ns and +39.7 ps at
1.25 ns, hold +1.7 and +0.9 ps at FF), but their routed databases differ from those of run r13, so a whole build
does not repeat yet. Its ECO round 1 met DRT-1231 in its incremental routing, and the routing started again in
the same session left 10 violations. An ECO round now ends its session on DRT-1231, lists the nets of the pins
named, and runs again from its start in a new session, which takes those nets' wires off before its first
detailed routing (``eco/access.tcl``, ``eco/run_round.sh``). So run, ECO round 1 of run e05 routed with 0
violations in its second session and gave SIGNOFF PASS at 1.25 ns (setup +9.1 ps, hold +0.4 ps at FF). The
grade's round 2 on it (run g05) routed in one session and gave SIGNOFF PASS at 1.2 ns (setup +12.1 ps, hold
+2.3 ps at FF). Run again on this machine from run r14's own inputs (run p01), every stage of the base up to
detailed placement and the routing, post-route and final stages gave byte-equal outputs, and the tree stage gave
another database in one of three runs: its hold repair, on one thread, created four of its 1,377 buffers in another order, with the same
names, places and connections, so the database's object order differs, and global routing visits nets in that
order. What decides that order inside the repair is not traced.

12 The 48-queue derivative
==========================

12.1 Level and size
-------------------

``tudela_ir_q48`` is the regulator for a chip variant whose radio units carry three traffic classes a port. Its
top sets ``QUEUES`` to 48 on ``tudela_ir`` (instance ``u_ir``) and changes nothing else, so its ports, clocks,
resets, modes, port budgets, pin edges and ten scan chains are those of the base. Queue numbers stay
``{class[1:0], port[3:0]}``, so classes 0 to 2 of the 16 ports are queues 0 to 47, and a descriptor to class 3 is
handled as the interface specification states for a queue number of ``QUEUES`` or more. With 48 queues the sorter
has 48 cells, the head store 48 entries and the queue controller 48 counts, and the block contains ten macros: the
queue macros Q0 to Q5 and the flow macros F0 to F3. It is a new implementation of the second stepping, signed off
directly at 800 MHz (1.25 ns); the three released levels ship beside it unchanged.

The first synthesis gave 40,762 cells and the ten macros, 4.5% over the estimate of about 39,000 (46,354 at
64 queues). The first placed run (q01) had 42,662 cells and 44,710 after the clock tree and hold repair.

12.2 Outline
------------

The rules of section 7.1 hold, with the area taken from the derivative's own first placed run (q01), which used an
outline scaled from the base. Its cells took 6,773 um2 after placement and 7,088 um2 after the clock tree and hold
repair, so the tree and repair added 315 um2. With 123 um2 of tap cells and ten macros of 8.36 x 33.6 um
(2,809 um2), the core area is (6,773 + 315 + 123 + 2,809) / 0.53 = 18,905 um2, or 168.4 x 112.3 um at 1.5:1.
Rounded to 8k + 4 rows, the core is 168.4 x 111.24 um (412 rows), and the die adds 2.16 um on each side. The
project's layout report gives 53.5% for the routed run q02 with the tree and repair (section 12.6).

12.3 Floorplan
--------------

The macros stand in two rows of five along the south and north core edges, with the orientations, pin channels and
keep-outs of section 7.2. Each row holds three queue macros at its west end and two flow macros east of them, next
to the engine: Q0 to Q2, F0 and F1 in the south row and Q3 to Q5, F2 and F3 in the north row. A row of five is
12 + 5 x 20.4 = 114 um from the west core edge to the keep-out of its last macro, which leaves about 20 um of logic
west of the through-bus band of 35 um on the east side. The channel of logic between the rows is
111.24 - 2 x (33.6 + 2) = 40.0 um high, against 53 um in the base. At global routing of the first placed run
(q01, core 171.0 x 113.4 um) it had no overflow, with 38.2% of the M2 and 38.9% of the M3 capacity in use against
38.7% and 38.9% in the base, so the smaller channel leaves the routing load of the base. The pins, the power grid
and the structure of the ``clk`` and ``bus_clk`` trees are those of the base, found by the same queries; the
derivative's ``clk`` and ``cfg_clk`` trees start at an entry buffer beside their pins (section 12.5).

12.4 Timing targets
-------------------

The base's flow, which placed and repaired at 1.25 ns, ended 10.0 ps short of 1.25 ns after routing (run r07), with
its worst paths in the state update, which 48 queues do not shorten. The derivative is therefore synthesized,
placed and repaired against 1.2 ns, the lead over sign-off that the base had at 770 MHz, and its post-route repair
at 1.2 ns keeps 50 ps of setup margin at 1.25 ns. SLVT cells stay below 22% of the cells, so that a later speed ECO
has room. Every stage reports its timing at 1.2 ns and at 1.25 ns.

12.5 Flow
---------

The stage scripts are shared. Each stage of the derivative runs through ``flow/level.tcl``, which reads the level's
settings (``flow/tudela_ir_q48.tcl``: name, period targets and outline) right after the shared
``flow/settings.tcl``, so that the files that the released levels' stamps hash stay byte-unchanged. The SDC is the
base's, read with ``CLK_PERIOD`` at the level's period; its setup uncertainty of 39 ps on ``clk`` is more than the
3% (37.5 ps) that the limits ask. ``make q48-TARGET`` runs any target of the Makefile for the derivative.

Detailed routing, post-route repair, every ECO round and every sign-off run each take 18 to 24 GB, so the Makefile
holds them to one at a time with a lock (``flock`` on ``build/.heavy.lock``), while synthesis through placement and
the project's checks may run beside them.

The tree builder places each root buffer at the centre of its sinks and leaves the wire from the clock pin to it
unbuffered. In run q02 the ``clk`` pin on the west edge drove 169 um of that wire to the root of the head-store
gates' tree, 28.3 fF for the chip's clock driver, with 181.4 ps of slew at the root buffer. The derivative's tree
stage is therefore ``flow/clock_entry.tcl`` (``CTS_SCRIPT`` in the Makefile), which reads the shared
``flow/cts.tcl`` and, just before the tree builder runs, places a ``BUFx12f`` entry buffer on the point of the core
nearest the ``clk`` and ``cfg_clk`` pins, found with their nets by query, and moves every load of the pin's net to
the buffer's output; the trees are built from there. ``bus_clk``'s spine step already puts its root buffer 3.5 um
from its pin. The released levels do not run the step, so their stamps are unchanged. Run q04 took the port load of
``clk`` from 28.3 to 2.5 fF at SS and its worst slew from 181.4 to 118.9 ps; the rest of that slew is the wire of
157 um from the entry buffer to the head-store gates' root, which no step buffers yet
(``runs/q04_clock_entry.rst``).

12.6 Status
-----------

Run q02 built the derivative with the outline of section 12.2, and its sign-off gave SIGNOFF PASS at 1.25 ns with
every project check passing (``runs/q02_derivative_signoff.rst``). Run q04 rebuilt it from the tree stage with the
clock entry of section 12.5 and passed again (``runs/q04_clock_entry.rst``). Run r12, one ``make -j2 signoff`` of
commit a5f24e4 from an empty build folder, stopped in the base's post-route stage (``runs/r12_four_levels.rst``),
so no build of all four levels with the clock entry has been signed off. The placed runs met the lead of section
12.4 with no SLVT cells, and the routed run q04 kept +50.2 ps at 1.25 ns. The figures of the routed derivative
are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value (run q04)
   * - cells, synthesized and routed
     - 40,762 and 44,801, with ten macros
   * - standard-cell area
     - 7,092.7 um2
   * - core outline and utilization with the tree and repair
     - 168.4 x 111.24 um, 53.5% against 53%; die 19,963 um2 within the goal of 19,150 to 20,250 um2
   * - setup slack at SS, 1.25 ns
     - +50.2 ps, TNS 0
   * - setup slack at SS, 1.2 ns (flow's final report)
     - +0.2 ps, TNS 0
   * - hold slack at FF and SS
     - +2.0 ps and +13.8 ps
   * - ``clk`` worst slew at SS, port load
     - 118.9 ps at the head-store gates' root buffer, 2.5 fF
   * - static drop
     - 0.74%
   * - power at TT, ``workload`` at 800 MHz
     - 82.5 mW, 64.4 mW of it in the macros (estimate)
   * - instances on paths under 50 ps of slack at 1.25 ns (project layout report)
     - 0
   * - SLVT share of cells
     - 0.2%

.. figure:: ../runs/q04_final.png

   Routed derivative of run q04: queue macros Q0 to Q2 and Q3 to Q5 at the west end of the south and north rows,
   flow macros F0 to F3 east of them, the logic channel between the rows and the through-bus band on the east
   side.

