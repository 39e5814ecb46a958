=======================================
Tudela-IR Interface Specification
=======================================

1 Function at the ports
=======================

The block accepts frame descriptors with a queue number from the queue manager, keeps them in first-in,
first-out shaper queues, and releases them unchanged to the egress scheduler. A descriptor leaves only when the
time of day has reached the eligibility stamp that its flow's token bucket gives it. Among the queue heads, the
one with the earliest stamp leaves first. Every release returns a credit for its queue to the queue manager. A
register port on its own clock configures the flows and reads status and counters, and a 544-bit bus passes
through the block unchanged on a third clock.

2 Ports
=======

The ports of ``tudela_ir`` are listed in the table below. Every input is sampled and every output launched at the
rising edge of the named clock.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - main clock
   * - ``rst_n``
     - in
     - 1
     - (async)
     - reset of the ``clk`` domain, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - control-port clock
   * - ``cfg_rst_n``
     - in
     - 1
     - (async)
     - reset of the ``cfg_clk`` domain, active low
   * - ``bus_clk``
     - in
     - 1
     -
     - through-bus clock
   * - ``bus_rst_n``
     - in
     - 1
     - (async)
     - reset of the ``bus_clk`` domain, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - descriptor offered
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - descriptor taken at this edge if ``in_valid`` is 1, driven by a register ANDed with the synchronized
       ``rst_n``
   * - ``in_desc``
     - in
     - 64
     - ``clk``
     - descriptor (section 3)
   * - ``in_qid``
     - in
     - 6
     - ``clk``
     - queue number (section 3)
   * - ``in_credit_valid``
     - out
     - 1
     - ``clk``
     - one pulse for each released descriptor, driven from a register
   * - ``in_credit_qid``
     - out
     - 6
     - ``clk``
     - queue of that release
   * - ``tod``
     - in
     - 28
     - ``clk``
     - time of day in ns, free running, wraps at 2^28
   * - ``ctl_req``
     - in
     - 1
     - ``cfg_clk``
     - control request
   * - ``ctl_we``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write
   * - ``ctl_addr``
     - in
     - 16
     - ``cfg_clk``
     - byte address, bits 1:0 ignored
   * - ``ctl_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``ctl_ack``
     - out
     - 1
     - ``cfg_clk``
     - acknowledge, driven from a register
   * - ``ctl_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, driven from a register, valid while ``ctl_ack`` is 1, 0 for a write
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - descriptor released, driven from a register
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - egress scheduler takes the descriptor at this edge if ``out_valid`` is 1
   * - ``out_desc``
     - out
     - 64
     - ``clk``
     - released descriptor, unchanged
   * - ``out_qid``
     - out
     - 6
     - ``clk``
     - its queue number
   * - ``bus_in_data``
     - in
     - 512
     - ``bus_clk``
     - through-bus payload
   * - ``bus_in_side``
     - in
     - 32
     - ``bus_clk``
     - through-bus sideband
   * - ``bus_out_data``
     - out
     - 512
     - ``bus_clk``
     - payload after two register stages
   * - ``bus_out_side``
     - out
     - 32
     - ``bus_clk``
     - sideband after two register stages
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 10
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     -
     - scan chain outputs, without function in functional use

In the RTL, ``scan_in`` is read by nothing and ``scan_out`` is 0, because the chains are inserted after
synthesis. A check of functional behaviour must not judge ``scan_out``.

3 Descriptor and queue number
=============================

A descriptor holds the fields of the table below, from bit 63 down.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - 63:36
     - arrival
     - arrival time ``a`` in ns, on the same scale as ``tod``
   * - 35:22
     - buffer
     - buffer index, carried unchanged
   * - 21:8
     - length
     - frame length ``n`` in bytes
   * - 7:0
     - flow
     - flow number ``f``, 0 to 255

``in_qid`` is ``{class[1:0], port[3:0]}``, and the queue number is ``q = in_qid`` (``q = 16 x class + port``). The
design parameter ``QUEUES`` is 64 or 48, and CONFIG reads it. With 48 queues, class 3 (queue numbers 48 to 63) is
not served, and its descriptors are dropped as in section 4.

4 Descriptor input and credits
==============================

A transfer takes place at every rising ``clk`` edge at which ``in_valid`` and ``in_ready`` are both 1. The block
reads ``in_desc`` and ``in_qid`` only at such edges.

``in_ready`` is 0 while ``rst_n`` acts and during the table walk after it (section 11), and 1 after that, except
in two cases:

- for at most 3 cycles around each reserved engine slot. A reserved slot is taken every 256 cycles by the refresh
  and once for each control access that reads or writes a flow record (section 8).
- for one cycle after each cycle in which a due head could not be popped because two other new queue heads were
  already waiting for the engine (one held from the cycle before, and a descriptor entering an empty queue). A new
  head is made by a descriptor entering an empty queue, or by a pop that leaves a descriptor behind. Lowering
  ``in_ready`` keeps a run of such heads from stopping the release.

After the walk ``in_ready`` is never 0 for more than 3 cycles in a row. It never depends on the ``in_qid`` of the
descriptor offered, and a full queue never lowers it.

Every queue holds up to 16 descriptors, and the queue manager must keep at most 16 outstanding in each queue. It
starts with 16 credits per queue, spends one on each transfer, and gets one back for each cycle in which
``in_credit_valid`` is 1, for the queue given by ``in_credit_qid``. ``in_credit_valid`` is 1 for exactly one cycle
for each descriptor popped from the sorter, starting at the edge of the pop, at which the descriptor enters the
output register or skid. That edge is the head event of the descriptor left behind. A descriptor's credit is given no
later than the cycle in which the descriptor first shows on ``out_*``.

A descriptor for a queue that already holds 16 descriptors, or with a queue number of ``QUEUES`` or more, is
dropped. It never appears on ``out_*``, returns no credit, and increments DROP_COUNT. Every other transferred
descriptor increments ENQ_COUNT and QUEUE_COUNT of its queue.

5 Release and descriptor output
===============================

5.1 Order
---------

Every queue is first in, first out, and only the head of each queue takes part in the release order. The heads
are kept in order of their stamps (28-bit ns, section 6.1). The head with the earliest stamp leaves first, and
heads with equal stamps leave in the order in which they were inserted into the sorter.

A head leaves only when the time of day sampled on ``tod`` has reached its stamp, that is when
``(tod - stamp) mod 2^28`` has bit 27 clear. The value of ``tod`` at the edge at which ``out_valid`` rises with a
descriptor is therefore at or after its stamp.

5.2 Output
----------

``out_*`` is a valid/ready interface. A transfer takes place at every rising ``clk`` edge at which ``out_valid``
and ``out_ready`` are both 1. While ``out_ready`` is 0, ``out_valid``, ``out_desc`` and ``out_qid`` hold.
``out_desc`` is the descriptor as it was accepted, and ``out_qid`` is its queue number. A two-entry skid sits at the
output, so releases stop only when both entries are full.

5.3 Latency and throughput
--------------------------

The bounds below hold with ``out_ready`` at 1 and no earlier descriptor waiting:

- A descriptor accepted into an empty queue whose stamp is already reached appears on ``out_*`` within 16 ``clk``
  edges of its transfer.
- A head whose stamp is in the sorter appears within 4 edges of the first edge at which the sampled ``tod`` reaches
  its stamp.
- While descriptors enter empty queues in consecutive cycles, each of these bounds can grow by 2 edges, because
  the engine takes one new head a cycle and a pop then waits for its turn (section 4).
- The stamp of a new queue head is in the sorter at most 11 cycles after its head event, which is the write of
  the descriptor into an empty queue (the edge after its transfer) or the edge of the pop of the head before it
  (section 4).

The block takes one transfer and makes one release per cycle, less the cycles in which ``in_ready`` is 0 after
the walk (section 4). Each queue releases at most one descriptor in 11 cycles, so one release a cycle needs due
heads in at least 11 queues.

6 Eligibility
=============

6.1 Notation
------------

Times of day, arrivals, stamps and G are 28-bit nanoseconds. BE, B, D, S, F, A, E and the limit Lim are 36-bit with
8 fraction bits (Q28.8 ns), and all arithmetic on them is modulo 2^36. Every comparison is by the sign of the
difference modulo the width (n = 28 or 36), as in "TCP and UDP inside: handshake, windows, retries, NAT", section
106.4:

- ``later(x, y)`` is true when ``(x - y) mod 2^n`` is non-zero and its top bit is 0.
- ``before(x, y) = later(y, x)``.
- ``latest(x, y) = later(y, x) ? y : x``.

6.2 Flow record
---------------

There are 256 flow records. Each holds a static word, which only the control port writes, and a dynamic word. The
static word is laid out as in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Bits
     - Field
     - Format
     - Meaning
   * - 31:0
     - r
     - Q12.20
     - rate as ns per byte (0 lets the flow through without shaping)
   * - 63:32
     - B
     - Q24.8
     - burst as the time to fill the bucket, in ns

The dynamic word is laid out as in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Bits
     - Field
     - Format
     - Meaning
   * - 35:0
     - BE
     - Q28.8
     - time at which the bucket is empty, in ns
   * - 63:36
     - G
     - 28-bit
     - group eligibility time, in whole ns

6.3 Frame update
----------------

For each head (arrival ``a``, length ``n``, flow ``f``), the engine reads the record of ``f`` and computes the
following, where ``tod_e`` is the time of day that the engine samples:

1. Charged length ``Lc = max(n, 64) + 20`` bytes, for the preamble (7), start delimiter (1) and inter-frame gap
   (12) ("Network from the bottom up: Ethernet, MAC, IP, subnets, ARP", section 105.1).
2. ``P = Lc x r`` (47 bits, 20 fraction bits). ``D = P >> 12`` (8 fraction bits), held to at most ``2^34 - 1``
   (2^26 ns less 1/256 ns).
3. If ``later(a, tod_e)`` (28-bit), ``a = tod_e`` and OLD_ARRIVAL_COUNT increments.
4. ``S = BE + D``, ``F = BE + B``, ``A = a << 8``, ``Gq = G << 8``.
5. ``E0 = latest(latest(A, Gq), S)`` and ``Lim = (tod_e + 2^26) << 8``. If ``later(E0, Lim)``, ``E = Lim`` and
   CLAMP_COUNT increments, else ``E = E0``.
6. ``BE1 = before(E, F) ? S : E + D - B``. ``BE' = later(BE1, Lim) ? Lim : BE1``.
7. ``G' = ceil(E / 256) mod 2^28``, the time E rounded up to whole ns. The stamp of the head is ``G'``.
8. The dynamic word is written back as ``{G', BE'}``. The static word is unchanged.

``tod_e`` is the value of ``tod`` at one edge between the head event and the insert into the sorter, 11 edges at
most. A check whose result depends on ``tod_e`` must allow for that window.

6.4 Refresh
-----------

Every 256 cycles one engine slot visits the next flow in the order 0, 1, ..., 255, 0, ..., so each flow is visited
once in 65,536 cycles. After ``rst_n`` the refresh starts at flow 0, about 256 cycles after the walk. With ``T = tod_e - 2^25`` (28-bit), the refresh writes:

- ``BE' = later((T << 8) - B, BE) ? (T << 8) - B : BE``
- ``G' = later(T, G) ? T : G``

The static word is unchanged. The refresh changes no stamp while the configuration keeps the limits of section 10.

6.5 Table walk
--------------

After ``rst_n`` ends, the block writes every flow record in 128 cycles. The static word becomes 0, G becomes
``tod - 2^25`` and BE becomes ``(tod - 2^25) << 8``, with ``tod`` sampled in the cycle that writes the record.
STATUS.ready is 0 until the walk ends.

6.6 Slot order
--------------

Every access to a flow record, whether by a frame, the refresh or the control port, takes one engine slot, and
slots are processed in order. An access sees the effect of every slot before it. A control write of a static word
takes effect, rate and burst together, for every frame whose slot follows it.

7 Control port
==============

The control port is a four-phase handshake on ``cfg_clk``:

1. The master raises ``ctl_req`` with ``ctl_we``, ``ctl_addr`` and ``ctl_wdata`` stable.
2. The block raises ``ctl_ack``, with ``ctl_rdata`` valid for a read and 0 for a write.
3. The master lowers ``ctl_req``.
4. The block lowers ``ctl_ack``.

The master changes nothing while ``ctl_req`` is 1 and raises ``ctl_req`` again only after ``ctl_ack`` is 0. All
registers are in the ``clk`` domain, and an access crosses to it and back. Outside resets and the table walk,
``ctl_ack`` rises within 20 ``cfg_clk`` cycles of ``ctl_req`` rising and falls within 20 ``cfg_clk`` cycles of
``ctl_req`` falling. An access to a flow record takes its engine slot within 16 ``clk`` cycles of the ``clk`` edge at
which the synchronized request is first seen, which is at most 3 ``clk`` edges after the ``cfg_clk`` edge that takes
``ctl_req``.

8 Registers
===========

The registers are listed in the table below. Addresses are byte addresses. Other addresses read 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 12 42

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x7D1A_0100
     - identification
   * - 0x0004
     - CONFIG
     - RO
     - QUEUES
     - bits 7:0 QUEUES, other bits 0
   * - 0x0008
     - STATUS
     - RO
     - 0
     - bit 0 ready (table walk done), other bits 0
   * - 0x0010
     - CLAMP_COUNT
     - RW0
     - 0
     - eligibility times clamped at ``tod_e + 2^26`` ns, saturates at 2^32 - 1
   * - 0x0014
     - DROP_COUNT
     - RW0
     - 0
     - descriptors dropped (full queue or queue number of ``QUEUES`` or more), saturates
   * - 0x0018
     - OLD_ARRIVAL_COUNT
     - RW0
     - 0
     - arrivals later than ``tod_e`` and taken as ``tod_e``, saturates
   * - 0x001C
     - ENQ_COUNT
     - RW0
     - 0
     - descriptors written into a queue, wraps
   * - 0x0020
     - REL_COUNT
     - RW0
     - 0
     - descriptors popped for release, wraps
   * - 0x0100 + 4q
     - QUEUE_COUNT[q]
     - RO
     - 0
     - descriptors held in queue q (0 to 16), head included, 0 for q of ``QUEUES`` or more
   * - 0x8000 + 16f
     - FLOW_RATE[f]
     - RW
     - 0 after walk
     - read: r of flow f. Write: sets the static staging register
   * - 0x8004 + 16f
     - FLOW_BURST[f]
     - RW
     - 0 after walk
     - read: B of flow f. Write: writes the static word ``{wdata, static staging}``
   * - 0x8008 + 16f
     - FLOW_BE[f]
     - RW
     - walk (6.5)
     - read: BE[31:0] of flow f. Write: sets the dynamic staging register
   * - 0x800C + 16f
     - FLOW_G[f]
     - RW
     - walk (6.5)
     - read: ``{G, BE[35:32]}`` of flow f. Write: writes the dynamic word with G = ``wdata[31:4]``,
       BE[35:32] = ``wdata[3:0]`` and BE[31:0] = dynamic staging

RW0 registers are cleared by a write of any value. A flow is configured by a write of FLOW_RATE and then FLOW_BURST,
and its dynamic word by FLOW_BE and then FLOW_G. The two staging registers are shared by all flows and are cleared
by ``rst_n``. A write of FLOW_RATE or FLOW_BE only sets a staging register and takes no engine slot. Reads of the
flow registers and writes of FLOW_BURST and FLOW_G take one engine slot each and are ordered with frames as in
section 6.6. A read returns the record as it stands at its slot.

9 Through bus
=============

``bus_out_data`` and ``bus_out_side`` after ``bus_clk`` edge k + 1 carry ``bus_in_data`` and ``bus_in_side`` as
sampled at edge k. Bit N of each input leaves on bit N of the matching output. The bus is not read by the
regulator.

10 Configuration limits
=======================

The block's results hold only while the queue manager, the egress scheduler and the configuration keep the limits
of the table below.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Limit
     - What breaks when it is not kept
   * - At most 16 descriptors outstanding per queue (section 4)
     - descriptors are dropped
   * - Queue number below ``QUEUES``
     - descriptors are dropped
   * - Arrival at or before ``tod`` when the descriptor is sent
     - the arrival is taken as ``tod_e`` and counted
   * - Arrival no more than 2^25 ns old when its frame becomes head
     - the refresh may change the stamp, and the wrap compare may fail
   * - B at least the duration D of the flow's largest frame
     - the refresh may change the stamp
   * - ``out_ready`` low for at most 2^24 ns (16.8 ms) in a row
     - stamps in the sorter may leave the 2^27 ns window of the wrap compare, and the release order is lost
   * - E of every frame at most 2^26 ns after ``tod_e`` (a flow spread over several queues can exceed this)
     - E is clamped at ``tod_e + 2^26`` ns and the frame leaves earlier than its bucket allows. Each clamp is
       counted in CLAMP_COUNT.

With these limits, every stamp in the sorter stays within 2^27 ns of ``tod`` and of every other stamp.

11 Resets
=========

Each reset pin is active low, may be asserted and released at any time, and acts through a two-flop synchronizer
in its own domain. Edges below are counted from the first edge of the domain's clock after the pin changes. A
change close to an edge can be seen one edge later. Each reset acts alone as in the table below, and the resets
may be asserted in any order and together.

.. list-table::
   :header-rows: 1
   :widths: 13 12 40 35

   * - Reset
     - Minimum low time
     - What it does
     - What the other domains see
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Queues (content lost, no credits returned), sorter, engine, output skid, counters and staging registers are
       cleared. ``in_ready`` is 0 as sampled at the 3rd edge after ``rst_n`` falls and at every later
       edge until it rises, and ``out_valid`` is 0 after the 3rd edge. After ``rst_n``
       rises, the table walk writes one record row at each edge from the 3rd to the 130th, and ``in_ready`` rises
       at the 131st.
     - A control request waits without acknowledge and is served after the walk. The through bus is unaffected.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - The ``cfg_clk`` side of the handshake is cleared. ``ctl_ack`` is 0 after the 3rd ``cfg_clk`` edge after
       ``cfg_rst_n`` falls. An acknowledge seen at that edge belongs to an access that has completed.
     - An access already taken by the ``clk`` domain completes (a write takes effect) but is not acknowledged. A new
       request is taken only once the ``clk`` side is idle.
   * - ``bus_rst_n``
     - 4 ``bus_clk`` cycles
     - ``bus_out_*`` is 0 from the 3rd ``bus_clk`` edge after ``bus_rst_n`` falls to the 2nd after it rises, and after
       the 3rd carries the input sampled at the 2nd (section 9).
     - The regulator is unaffected.

While a reset acts, no port behind it accepts a transfer. Only the 1st and 2nd ``clk`` edges after ``rst_n`` falls
can still carry a transfer on ``in_*``, and such transfers are lost with the queues. The synchronized ``rst_n``
takes ``in_ready`` low in the cycle before the 3rd edge, at which the reset acts.
Credits given after ``rst_n`` falls are void, and the queue manager starts again with 16 credits per queue once
``in_ready`` has risen.

If ``rst_n`` cuts off the acknowledge of an access that the ``clk`` side has completed, so that ``ctl_ack`` does not
rise for it, the access is performed again after the walk, so a write takes effect after the reset. An access
whose ``ctl_ack`` rises is not repeated. Because
``rst_n`` clears the staging registers, a FLOW_BURST or FLOW_G write repeated in this way commits a staging value of
0. The flow records are rewritten by the walk in any case, and must be configured again after every ``rst_n``.

12 Order where requests meet
============================

Where two requests meet on one address or resource, the outcome is as in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Enqueue and pop of one queue at one edge
     - Both take effect, and the count is unchanged. With one descriptor held, the new one becomes head at once.
       A queue that holds 16 before the edge drops the new descriptor (section 4), because it was sent without a
       credit.
   * - Two head events in one cycle (a pop that leaves a descriptor behind, and an enqueue into an empty queue)
     - One waits for one cycle. The order is fixed inside the block and is not visible at the ports beyond the
       bounds of section 5.3.
   * - Frame, refresh and control access to one flow record
     - In slot order (section 6.6). A waiting control access takes a slot before a waiting refresh. Which slot a
       control access takes relative to frames is free within the bound of section 7.
   * - Read and write of one macro row at one edge
     - Never issued to the macro. The read returns the data being written.
   * - Counter clear and increment at one edge
     - The clear wins.
   * - Counter or QUEUE_COUNT read during traffic
     - The value at one ``clk`` edge while the access is served. Which edge is free.

13 The 48-queue derivative
==========================

``tudela_ir_q48`` is the block with ``QUEUES`` set to 48. It has the ports of section 2 with the same names,
widths, clocks and timing, and every rule of this specification applies to it. The differences that can be seen
at the ports are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``tudela_ir``
     - ``tudela_ir_q48``
   * - Queues served
     - 64 (classes 0 to 3 of 16 ports)
     - 48 (classes 0 to 2 of 16 ports)
   * - Descriptor with ``in_qid`` 48 to 63
     - enqueued
     - dropped: never on ``out_*``, no credit, DROP_COUNT incremented
   * - ``in_credit_qid`` and ``out_qid``
     - 0 to 63
     - 0 to 47
   * - CONFIG
     - 0x0000_0040
     - 0x0000_0030
   * - QUEUE_COUNT[q] for q of 48 to 63
     - descriptors held in queue q
     - 0
   * - Descriptors held at most
     - 1,024
     - 768

The queue manager of a three-class chip must keep class 3 unused, because its descriptors are lost without a
credit. The flow table, its 256 flows, the eligibility rules, the control port and the through bus are the same.
