=========================================
r07 Repeatable build of the base and ECO
=========================================

A ``make signoff`` of commit 375b2c7 from a fresh clone with an empty build folder gave SIGNOFF PASS for both levels,
but its databases were not those of runs r06 and e01: 51,380 routed cells against 51,373, +50.3 ps of setup at
1.2987 ns against +51.9, and an ECO round 1 of 7 swaps against 35. This record finds the stages whose output changes
between two builds of one commit from the same input, the causes in the tools, the fixes in the flow, and gives the
figures of the builds that followed the fixes.

Where the builds part
=====================

The content stamps of the r06 build folder (``build/tudela_ir/*.sha``) equal those that commit 375b2c7 computes for
the tree, routing, post-route and final stages, so r06's databases are the output of the scripts of 375b2c7; they
were not put together from scripts of several commits. A new build of 375b2c7 in an empty folder (12 threads for
routing, 8 for the other stages, as ``flow/settings.tcl`` pins them) was then compared with r06's, file by file
(``cmp`` of the ODB files, and ``write_def`` of both where they differed):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage output
     - New build of 375b2c7 against r06
   * - ``1_synth.v``, ``2_1_floorplan.odb``, ``2_2_scan.odb``, ``2_3_pdn.odb``, ``3_1_place_global.odb``, ``3_place.odb``
     - byte-equal
   * - ``4_cts.odb``
     - differs; the logs differ only in the last mirroring step: 19,749 cells mirrored in r06, 19,750 in the new build

The tree stage was then run three more times from r06's ``3_place.odb``, two of them with address-space
randomisation off (``setarch -R``). The runs mirrored 19,749, 19,750 and 19,750 cells; the two runs of 19,750 gave
equal DEF files, and the run of 19,749 differed from them in one line, the orientation of buffer ``hold11019``
(FS against S). With address randomisation off the runs still differed, so the cause is not addresses alone.

The routing stage was run again from r06's own ``4_cts.odb``. Its ``5_1_groute.odb`` (global route and repair) and
its ``5_route.odb`` (detailed route, 21,876 violations after the first pass as in r06, 0 at the end) were byte-equal
to r06's. Global routing, the repairs at global route and detailed routing at 12 threads repeat exactly from an
equal input; the build of 375b2c7 departed from r06 in the tree stage, and everything after it followed.

Causes
======

**Mirroring.** ``optimize_mirroring`` collects the nets in a map keyed by the net's address and sorts them by
half-perimeter with an unstable sort (``dpl/OptMirror.cpp`` in OpenROAD, read in its public source), so nets of equal
length are visited in an order that changes from one run to the next. A cell is mirrored when that does not lengthen
its nets, so a tie decided in another order mirrors another cell. ``flow/mirror.tcl`` makes the same kind of pass in
an order that depends on the design alone: nets by half-perimeter, longest first, then by name; a cell is mirrored
only where its nets get shorter. It replaces the tool command in the placement and tree stages. From the
placement stage's input it mirrored 15,119 of 47,301 candidates (half-perimeter 387,348 to 383,121 um) in 6 s, and
two runs gave byte-equal ``3_place.odb`` and ``4_cts.odb``.

**Pin order of repaired nets.** With mirroring fixed, two builds of commit 12f43c1 from empty folders gave byte-equal
outputs up to ``3_place.odb``, and a rerun of the tree stage from the first build's ``3_place.odb`` gave its
``4_cts.odb`` byte for byte. The second build's ``4_cts.odb`` had a log equal to the first's line for line, but its
DEF differed in one line: net ``net9798`` listed the pins ``rebuffer9798/A`` and ``_73104_/A`` in the other order. The net was
made by the setup repair (a rebuffering), which connects a new buffer's loads in an order that changes between
runs. The global route of the routing stage depends on that order: from the two tree outputs it gave 476,219 and
476,215 vias. ``flow/pins.tcl`` puts the pins of each net back in name order (``order_pins``) after every repair
and before the commands that read the order: detailed placement and mirroring, global and detailed routing, and
the database written at the end of each stage (placement, tree, routing, post-route and each ECO round). Only
nets out of order are reconnected; since each stage starts from a database in order, those are nets that its own
repairs changed, and in the routed stages those nets are among the ones routed again. On the two differing tree
outputs it gave equal DEF files.

**The timer's threads.** With both fixes, two builds of commit ed45629 from empty folders gave byte-equal outputs up
to ``3_place.odb``, and tree-stage outputs whose DEF files and logs were equal but whose ODB files differed in 441
bytes. A listing of every instance and net with its database id showed why: eight buffers that the repairs of the
tree stage created (``hold9801`` to ``hold9804``, ``rebuffer9796`` to ``rebuffer9800``) sat in other database slots,
with their nets. The repairs created them in another order, and the slots that earlier trial moves had freed went to
other buffers. The global router visits nets in slot order: from the two tree outputs, the routing stage's global
route and repair (``5_1_groute.odb``) gave 896,176 and 896,103 units of routing demand and a TNS of -23.2 and
-18.4 ps. The stage sets 8 threads, and OpenSTA takes the same count. The tree stage was then run four times from
one ``3_place.odb`` with the timer on one thread (``sta::set_thread_count 1``), twice with the other tools on 8
threads and twice with every tool on one: all four ``4_cts.odb`` files were byte-equal, and differed from both
8-thread builds. Every stage now sets its threads with ``set_stage_threads`` (``flow/settings.tcl``): 8, or 12 for
routing, post-route and ECO rounds, for the placer, router and extractor, and one for the timer. ``order_pins``
stays; whether the pin order alone still changes with one timer thread was not tested separately.

Other sources checked
=====================

- Thread counts were pinned in every stage before this run. Repeats of the routing stage from one tree output at 12
  threads, the timer included, were byte-equal, so multithreaded timing does not change every run.
- No step reads a seed, a time stamp or a directory listing that the outputs depend on. The ODB files of equal
  content are byte-equal, so they hold no time stamp.
- The stamps hash the inputs' content, so a clone at another path gives the same stamps.

The two builds
==============

Commit 4420dd3 carries the three fixes. It was built twice, each time in a fresh clone with an empty build folder:
run r07 by ``make signoff SIGNOFF_ARGS=--record`` (8,668 s, with ECO round 1 as run e02), and run r08 by ``make
cts`` and then ``make eco``, started later so that no two detailed routes ran at once. In r08 the post-route stage
was killed once for want of memory (exit 137) while the release runs of r07's build ran beside it; ``make eco``
then ran it again from the same ``5_route.odb``. The stage outputs of the two
builds were compared with ``cmp``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Stage output
     - r08 against r07
   * - ``1_synth.v`` to ``3_place.odb``
     - byte-equal
   * - ``4_cts.odb``
     - byte-equal
   * - ``5_1_groute.odb``, ``5_route.odb``
     - byte-equal
   * - ``5_3_post_route.odb``
     - byte-equal; its SPEF files equal apart from the date line
   * - ``6_final.odb``, ``6_final.gds``
     - ``6_final.odb`` and ``6_final.def`` byte-equal; GDS equal in all 11,028,048 records apart from the
       date fields of the library and structure headers; SPEF equal apart from the date line
   * - ECO ``round_1.odb``, ``round_1.gds``
     - ``round_1.odb`` and ``round_1.def`` byte-equal (184 router violations after the first incremental pass in
       both); GDS equal in all 11,031,366 records apart from the date fields

The figures of r07, from the sign-off command of that build unless named, with r06 beside them:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - r06 / e01
     - clean build of 375b2c7
     - r07 / e02 (= r08)
   * - cells after the tree / after the routing stage
     - 51,125 / 51,310
     - 51,125 / 51,310
     - 51,316 / 51,408
   * - violations after the first detailed-route pass
     - 21,876
     - 22,014
     - 22,036
   * - post-route stage
     - 58 hold and 5 slew buffers, 5 swaps
     - 70 cells added (67 hold), 5 resized
     - 8 cells added (5 hold), 8 resized
   * - base routed cells
     - 51,373
     - 51,380
     - 51,416
   * - base setup at 1.2987 ns, SS
     - +51.9 ps
     - +50.3 ps
     - +38.7 ps
   * - base setup at 1.25 ns (flow's final report)
     - +3.2 ps
     - +1.6 ps
     - -10.0 ps
   * - base hold FF / SS
     - +3.3 / +16.1 ps
     - +2.9 / +18.3 ps
     - +2.2 / +15.2 ps
   * - layout report at 1.2987 ns, WNS and instances under 50 ps
     - +43.7 ps, 47
     - +49.3 ps, 11
     - +38.7 ps, 66
   * - ECO round 1
     - 35 swaps, +13.4 ps at 1.25 ns
     - 7 swaps, +10.2 ps
     - 29 swaps and 1 buffer, +10.3 ps
   * - power at TT, IR drop, utilization
     - 95.7 mW, 0.96%, 51.4%
     - 95.7 mW, 0.96%, 51.4%
     - 95.7 mW, 0.96%, 51.4%

The column of the clean build of 375b2c7 is the one that found the difference; it was not repeated here. The
base of r07 meets 770 MHz with less slack than r06's (+38.7 against +51.9 ps) and misses the 1.25 ns target of the
flow by 10.0 ps before the ECO; the three fixes change which cells are mirrored, the pin order of nets and the
timer's threads, and with them every later decision of the flow. The ECO round closes 1.25 ns with 29 swaps and a
buffer. The spread between repeated builds before the fixes, which the sign-off figures above show (1.6 ps of setup
at 770 MHz between r06 and the clean build of 375b2c7, 28 swaps in round 1), is not a spread of one build any more:
r07 and r08 agree to the byte.

Two more items
==============

**The layout report's slack.** In r06 the project layout report read +43.7 ps at 1.2987 ns and the command +51.9 ps.
Its worst path was the input ``out_ready`` to ``u_release.out_desc[9]``, whose budget is counted from the register
nearest the mean clock arrival (``at_mean_arrival``, which the SDC takes from the command's ``sdc.tcl``). The report
read the SDC before the parasitics, so the clock arrivals were those of wires without load and the reference register
was another (``tod_q[10]``, latency 286.2 ps) than the command's (``u_sorter.sort_cell[56].u_cell.stamp[17]``). With
the command's own SPEF the report still read +43.7 ps; with the parasitics read before the SDC it read +51.9 ps on
r06's database, equal to the command. ``scripts/report_layout.tcl`` now reads them first, and times each level at
its own period (``LAYOUT_PERIOD``: 1,298.7, 1,250 and 1,200 ps).

**Nets without wires in ECO round 1.** A session on r06's final database counted the signal nets with wires after
each step of round 1: 52,851 of 52,863 after reading, after the SPEF and SDC, after removing fill, after
``global_route -start_incremental`` and after ``repair_design``, and 52,749 after ``repair_timing -setup``. So the
setup repair took the wires off 102 nets, as many as the round then rerouted, which is why it found none to
destroy. In that repair the log shows rebuffering attempts on the net of ``u_elig.prep_forward`` that failed
(RSZ-0075) besides the 35 swaps; which of its moves removes wires was not traced further. A session that swapped
masters with ``swapMaster`` and ``replace_cell``, inside and outside incremental global routing, kept every wire.
In ECO round 1 of run e02 (29 swaps and one buffer, no failed rebuffering), 75 of the 76 rerouted nets still had
their wires; the one without was the new buffer's net. The rerouting step now also counts the nets of two pins or
more without wires outside its list; it was 0 in the post-route stage and the ECO round of runs r07 and r08.
