=================================
Tudela-IR Design Review Findings
=================================

1 Findings
==========

The plan was reviewed against the requirements before design work started, and again after its first fixes. Each
review worked concrete cases through the plan and kept only the faults that a case could show. Rows DR-1 to DR-9
come from the first review and rows R2-1 to R2-4 from the second. Row T-1 is a fault that the testbench found
in the design, and row T-2 one in the reset timing of ``in_ready`` that was found after release 1.1. A test is a run of the testbench with
``+test=NAME``. A run is the record of a layout run in ``runs/``.

Every finding is listed in the table below with its failing case, severity, fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 33 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A frame read its flow's record at the edge at which an earlier frame of the same flow, six slots ahead, wrote
       it back. The macro returned undefined data, and a wrong BE was written back. Frames behind a control write of
       a static word still used the old rate.
     - high
     - A read at the edge of a write of the same row takes the write data. Stages up to the update take BE and G
       from each passing write-back of their flow, and static words are ordered as in R2-2.
     - ``flow_order``
   * - DR-2
     - A pop that left a descriptor behind and an enqueue into an empty queue in the same cycle made two head
       events. The second reached the sorter 12 cycles after its event, or 13 behind a refresh slot, against the
       limit of 11.
     - high
     - One head event a cycle, the other held for one cycle, no event at the edge of a reserved slot, and a stage
       plan of 10 cycles.
     - ``collide``, and an assertion on the hold in ``ir_head_event``
   * - DR-3
     - The table walk wrote BE and G as zero. When the walk ended with ``tod`` above 2^27 ns, zero read as a future
       time, the first frames waited for ``tod`` to wrap, and ingress stalled.
     - high
     - The walk writes BE and G as ``tod - 2^25`` ns.
     - ``walk_tod``
   * - DR-4
     - A pop and an enqueue of a queue that held only its head each saw no new head, so the new descriptor was never
       sent to the engine and the queue later filled.
     - high
     - Head events are taken from the queue's count after the edge.
     - ``collide``
   * - DR-5
     - The refresh moved BE up to ``tod - B``. A frame that waited longer than its burst behind other heads then got
       a later stamp than without the refresh and left behind a frame stamped after it.
     - high
     - The refresh moves BE only up to ``tod - 2^25 - B`` and G up to ``tod - 2^25``, and B must be at least the
       duration of the flow's largest frame.
     - ``refresh``
   * - DR-6
     - A flow with long frames spread over four queues pushed its fourth stamp more than 2^27 ns ahead of
       ``tod``. It read as a past time and the frame left tens of ms early. D also overflowed its format.
     - high
     - D is held below 2^26 ns, stamps are limited to ``tod + 2^26`` ns (extended in R2-3), and each clamp is
       counted in CLAMP_COUNT.
     - ``spread``
   * - DR-7
     - Six macros with their channels and keep-outs needed 134 um in a row, against 125 um west of a 55 um bus
       band. The logic outside the band reached 70 to 76% local density while the band held 6%.
     - high
     - Bus pins alternate on M5 and M7 in a band of about 35 um, regulator cells are placed in the band, pin
       channels are 10 um, and the outline is sized from the cell area after the clock tree and hold repair.
     - run r01: row density 0.58 in the band, 0.54 in the logic channel, no global route overflow; run r06,
       routed and signed off: utilization 51.4% with the tree and repair, rows 0.615 in the band and 0.551 in the
       logic channel, no overflow, detailed routing clean in 23 minutes; run r07: utilization 51.4%, rows 0.615 and
       0.552, no overflow, detailed routing clean
   * - DR-8
     - The second multiply stage reduced 15 rows, added 47 bits and subtracted the burst, about 1,480 ps at SS
       against a period of 1,250 ps.
     - medium
     - The first stage reduces the partial products to two rows, the second does only the carry-propagate add, and
       D less the burst moves to the prepare stage.
     - run r01: every ``clk`` path, the multiply stages among them, meets 1.25 ns at SS (WNS +14.1 ps)
   * - DR-9
     - A base closed only at 770 MHz leaves the 64 identical sorter paths near zero slack, and a base near the SLVT
       cap leaves no cells to swap, so the ECO cannot gain 48.7 ps within 4% of the instances.
     - high
     - The base is synthesized and placed against 1,250 ps with SLVT held to about 22%, and signed off at
       1,298.7 ps. Every base run counts the instances on paths under 50 ps of slack at 770 MHz.
     - run r01: no instance on a path under 50 ps at 770 MHz (WNS +62.8 ps, ideal clocks); run r05, routed: 212
       instances under 50 ps (setup +22.7 ps at 770 MHz, -26.0 ps at 800 MHz, SLVT share 0.1%); run r06, signed
       off at 770 MHz after post-route repair against 1,250 ps: 47 instances under 50 ps (setup +51.9 ps at
       770 MHz, +3.2 ps at 800 MHz in the flow's report, SLVT share 0.2%); ECO round 1 (run e01) closes it: 35
       threshold swaps, 0.07% of the instances, setup +13.4 ps at 800 MHz, SLVT share 0.23%; run r07, the base of
       release 1.0.1 from an empty build folder: 66 instances under 50 ps (setup +38.7 ps at 770 MHz, -10.0 ps at
       800 MHz in the flow's report), closed by ECO round 1 (run e02) with 29 swaps and one buffer, 0.06% of the
       instances, setup +10.3 ps at 800 MHz, SLVT share 0.22%; the same base also took the 833 MHz grade (run
       g03): 250 more swaps and one hold buffer, 0.55% of the instances over both rounds, setup +10.4 ps at
       1.2 ns, SLVT share 0.70%; on the RTL with the ``in_ready`` mend, run r14's base (setup +23.4 ps at
       770 MHz) took ECO round 1 (run e05: 9 cells added and 4 resized, 0.03% of the instances, setup +9.1 ps at
       800 MHz) and the grade's round 2 (run g05: 150 swaps and 17 hold buffers, 0.35% over both rounds, setup
       +12.1 ps at 1.2 ns, SLVT share 0.4%)
   * - R2-1
     - A 17th descriptor for a full queue waited in the ingress register and lowered ``in_ready`` until that queue
       released a head, up to a frame duration of 1 ms, so every other queue lost its latency bound.
     - high
     - A registered credit (``in_credit_valid``, ``in_credit_qid``, west edge) is returned for each pop, the queue
       manager keeps at most 16 descriptors outstanding per queue, ``in_ready`` never depends on occupancy, and a
       descriptor for a full queue is dropped and counted.
     - ``credits``
   * - R2-2
     - A frame a few slots behind a control write of its flow's static word formed its products with the old rate
       but used the new burst, because the record was replaced after the multiply. The flow then owed about 1 ms
       that neither setting gives.
     - medium
     - Static words are written at the edge at which their slot reads, so every later slot reads rate and burst
       together from the macro. Forwarding covers only BE and G.
     - ``flow_order``
   * - R2-3
     - Only the stamp was limited, so G' and BE' of a flow at the head of 11 queues moved past the 2^27 ns window
       and read as old. The refresh then gave the flow a full bucket, and its eleventh frame left ahead of frames
       stamped before it.
     - medium
     - E itself is limited to ``tod + 2^26`` ns before G' and the stamp are formed, and BE' is limited to the same
       bound.
     - ``spread``
   * - R2-4
     - With 48 queues and a queue number of ``{port, class}``, ports 12 to 15 had no queues and their traffic was
       lost.
     - high
     - The queue number is ``{class, port}``, ``QUEUES`` is 48 or 64 only, and class 3 is dropped at 48.
     - queue-number mapping and the design's parameter check of ``QUEUES``
   * - T-1
     - Descriptors entering empty queues in consecutive cycles kept the one-entry hold of head events full, and a
       pop, which would have made a third event, was stopped for as long as the run lasted. The output stayed idle
       for up to 10 cycles with due heads in the sorter.
     - medium
     - A pop stopped in this way lowers ``in_ready`` for the next cycle, so the run of enqueue events breaks and the
       pop goes within 2 edges. The latency bounds state the 2 edges.
     - ``workload``, ``reset_alone``, ``credits``, ``random``
   * - T-2
     - With ``in_valid`` held at 1 while ``rst_n`` fell, ``in_ready`` was a plain register that the reset clears
       at the 3rd ``clk`` edge, so it still showed 1 before that edge. A descriptor was taken at the 3rd edge and
       lost, because the same edge cleared the input register.
     - medium
     - ``in_ready`` is its register ANDed with the synchronized ``rst_n``, so it is 0 as sampled at the 3rd edge.
       The control port needs no change, because no acknowledge can rise while a reset acts and a request that
       a reset cuts off is taken again.
     - ``reset_alone``, whose rst_n pulses with ``in_valid`` held at 1 fail the design before the fix, and every
       test that judges ``in_ready`` from the 3rd edge after ``rst_n`` falls

2 Findings on the 48-queue derivative
=====================================

The plan of the 48-queue derivative (block specification, section 12) was reviewed before its implementation.
Its findings are listed in the table below in the same form; DV-6 comes from the clock-tree figures of run q02's
layout after its sign-off. The testbench runs every test at both sizes, so a test named here runs at 64 and at 48
queues.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 33 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DV-1
     - The base's flow places and repairs at 1.25 ns with no post-route setup margin and ended at -10.0 ps at
       1.25 ns (run r07). Its worst paths are in the state update, which 48 queues do not shorten, so the same
       flow would miss 800 MHz.
     - high
     - The derivative is synthesized, placed and repaired against 1.2 ns, so its post-route repair keeps 50 ps
       of margin at 1.25 ns, and SLVT stays below 22% of the cells.
     - runs q01 and q02 (timing at 1.2 and 1.25 ns at each stage), and the sign-off run of ``tudela_ir_q48``
   * - DV-2
     - ``collide`` sent to queues 48 to 63, which a 48-queue block drops without a credit, so the bench would
       wait for releases that never come. Its loop with control accesses needs 52 queues.
     - medium
     - Every queue number that a test names is derived from the size, the stream of ``collide`` is ``QUEUES`` - 8
       queues wide, and the model takes its size from the same define as the bench.
     - all twelve runs at both sizes (run b02), ``credits``, ``make bench-class3-bad``
   * - DV-3
     - Settings for each level in ``flow/settings.tcl`` would change the inputs of every stage of the released
       levels and rebuild them. The floorplan check expected twelve macros, and the scan and four-state benches
       named ``tudela_ir``.
     - medium
     - The derivative's settings are read after the shared ones by ``flow/level.tcl``, the shared files stay
       byte-unchanged, the floorplan check counts the macros from ``QUEUES``, and the benches take the top by a
       define.
     - run r10 (the release 1.1 build is up to date under the new scripts), ``make q48-check-floorplan-bad``
   * - DV-4
     - Post-route repair, ECO rounds and sign-off runs take 18 to 24 GB each, like detailed routing, and two of
       them beside each other can exceed the 47 GB of the machine.
     - medium
     - The Makefile runs detailed routing, post-route repair, every ECO round and every sign-off run under one
       lock, so only one runs at a time, while the lighter stages and checks run beside it.
     - run r11: ``make -j2 signoff`` of all four levels from an empty folder, with no job killed
   * - DV-5
     - With a queue number of ``{port, class}``, queues 48 to 63 would be ports 12 to 15, whose traffic a 48-queue
       block would drop.
     - medium
     - The queue number is ``{class[1:0], port[3:0]}`` (interface specification, section 3), so class 3 is the one
       left out.
     - ``credits`` at 48 queues (class 3 dropped, counted, no credit; ports 12 to 15 deliver in classes 0 to 2),
       and ``make bench-class3-bad``
   * - DV-6
     - The tree builder puts each root buffer at the centre of its sinks and leaves the wire from the clock pin
       to it unbuffered. In run q02 the derivative's ``clk`` pin drove 169 um of it: 28.3 fF of load for the
       chip's clock driver and 181.4 ps of slew at the root buffer, against 73.2 ps on the base, where a repair
       buffer had landed in that wire by chance.
     - medium
     - The derivative's tree stage (``flow/clock_entry.tcl``) places the first buffer of ``clk`` and ``cfg_clk``
       next to its pin, found by query, and the trees are built from its output; the released levels do not run
       it. The wire from that buffer to the far root remains (118.9 ps at SS), and is listed as open.
     - run q04 (port load and slews before and after), the clock-tree check's table of port loads on every
       level
