=================================================
b02 Testbench, coverage and mutants at 48 queues
=================================================

The testbench and its reference model now take their size from the define ``IR_QUEUES`` (64 when it is not
set). The 48-queue design file sets it in its bench defines as ``{"IR_QUEUES": "48"}``, which the sign-off
command passes to Verilator as ``-DIR_QUEUES=48``. At 48 the bench instantiates ``tudela_ir_q48`` as ``dut``, and
at 64 it instantiates ``tudela_ir``. The figures below come from commit 4b03eac, run with::

    signoff run signoff/tudela_ir.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/ci64
    signoff run signoff/tudela_ir_q48.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/ci48

The sign-off command's lines at 64 queues::

    PASS  bench        17 of 17 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 193 s
    figures: bench_enqueue_mfps=710.71 bench_release_mfps=676.83 bench_cycles=4984

and at 48 queues::

    PASS  bench        17 of 17 items passed, 66 s
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  mutants      2 of 2 items passed, 141 s
    figures: bench_enqueue_mfps=746.6 bench_release_mfps=713.4 bench_cycles=4925

The twelve runs take 2.3 s of simulation together at 64 queues and 2.1 s at 48. The sustained workload prints::

    +test=workload +period_ns=1.2987    FIGURE enqueue_mfps 710.71    FIGURE release_mfps 676.83
    +test=workload +period_ns=1.25      FIGURE enqueue_mfps 746.60    FIGURE release_mfps 713.40

Both sizes are above the 595.24 M descriptors a second of 400 Gb/s over 84-byte frames.

Cause and fix
=============

Before this change the 48-queue bench built and its twelve runs passed, but against a 64-queue ``tudela_ir``, so
the command failed it (``tudela_ir_q48 must stand once, as dut; found: none``). Several tests also named queues 48
to 63, which a 48-queue block drops without a credit, so the bench would have waited for releases that never
come. ``collide`` used queues 48 to 63 for its pops and primers, ``walk_tod`` sent to queues 48 to 52,
``flow_order`` reached queue 63, and ``control`` filled queue 50.

Every queue number above 47 is now derived from the size. The ``collide`` stream is ``QUEUES`` - 8 queues wide
(56 at 64 queues, 40 at 48) and the last eight queues hold its pops and primers. Its control requests spread over
all but the last 20 edges of the stream, because a request reaches its engine slot about 20 edges after it is
raised, and every one of the twelve slots now lands inside the stream at both sizes. The full queue in
``control`` is port 2 of the highest class, and ``control`` reads QUEUE_COUNT of all 64 queue numbers.

``credits`` now sends one descriptor to class 3 of each of the 16 ports. At 64 queues they are served. At 48
the model expects each to be dropped and counted in DROP_COUNT with no credit, as the interface specification
gives in sections 3 and 4, and DROP_COUNT, ENQ_COUNT and QUEUE_COUNT of the 16 queues are read back. The
credits run at 48 ends with ``NOTE 2334 accepted, 18 dropped``, 16 of them in class 3. At the end of the run every
served queue must have delivered a descriptor, which at 48 covers ports 12 to 15 in classes 0 to 2.

The class-3 check was seen failing on a build that serves class 3. ``make bench-class3-bad`` builds the bench with
``IR_QUEUES=48`` around ``tests/cases/class3_bad.sv``, a ``tudela_ir_q48`` that sets ``QUEUES`` to 64, and passes
only when the credits run fails with the class-3 credit error. Its run gave 37 errors, among them::

    ERROR edge 2108 tod 0000a49: in_credit_valid for queue 48, which is not served with 48 queues
    ERROR edge 2108 tod 0000a49: out_valid with 0000a3915a0040a0 q48, which has no credit or was never accepted
    ERROR edge 2198 tod 0000aba:  read 0x0014 returned 2, expected 18 to 18
    BENCH FAIL: 37 errors in test credits

Mutants
=======

The first 48-queue mutant run, on commit 4c0622c, caught 28 of 30. Its survivor 23, bit 20 of the sum in the
refresh compare of G stuck at 1, changes the result only where G lies exactly 2^20 ns after the refresh bound
(the time of day less 2^25 ns). ``refresh`` now holds the time of day, writes such a G and BE to the flow that
the refresh visits third from then, and reads both back after the visit. Survivor
18 at 64 queues, bit 29 of the sum in the sign of D - B, changes BE' only where B - D is exactly 2^21 ns in a
clamped frame. ``control`` now sends a frame of a flow with a rate of 0, a burst of 2^21 ns and a group time
beyond the limit, and reads back its BE and G. Both fixes were first checked against the same change made by
hand in a copy of the RTL, and each gave a BENCH FAIL on the read-back.

The table below gives the results before and after, with the before column from commit 77857d3 at 64 queues and
from the first runs at 48 queues.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Before
     - After (4b03eac)
   * - bench runs passing, 64 queues
     - 12 of 12
     - 12 of 12
   * - bench runs passing, 48 queues
     - failed, wrong top as ``dut``
     - 12 of 12
   * - line and branch coverage, 64 queues
     - 99.6% (565 of 567), 99.1% (223 of 225)
     - 99.6% (565 of 567), 99.1% (223 of 225)
   * - line and branch coverage, 48 queues
     - not run
     - 99.6% (565 of 567), 99.1% (223 of 225)
   * - mutants caught, all modules, 64 queues
     - 27 of 30
     - 28 of 30
   * - mutants caught, control logic, 64 queues
     - 19 of 20
     - 19 of 20
   * - mutants caught, all modules, 48 queues
     - 28 of 30 (4c0622c)
     - 29 of 30
   * - mutants caught, control logic, 48 queues
     - 19 of 20 (4c0622c)
     - 19 of 20

Survivors
=========

Three mutants survive at 64 queues and two at 48. None was proved equivalent by the command.

- 15 at 64 queues and 101 at 48, ``ir_queue_mem.sv``: the read enable of one queue macro stays on at other
  macros' head events. A macro's read data is used only in the cycle after a read of its own, which still takes
  place, so no output changes.
- 12 at 48 queues, ``ir_clock_gate.sv``: the clock of head-store entry 32's gate is inverted, so the entry is
  written at the falling edge in the middle of its write cycle instead of at the next rising edge. An entry is
  read only in the cycle before its queue's pop, and the next write of that queue comes at least three edges
  after the pop, so the early write never reaches a port in a simulation without delays.
- 29 at 64 queues, ``ir_elig.sv``: bit 26 of BE inverted in a carry-save sum that feeds BE' in the clamp case.
  Run b01 took it to decide only a tie. The inverted bit moves the sum by 2^18 ns, so a clamped frame whose
  bucket end lies within about 262 us of the limit may expose it. No such test was added in this run.
- 93 at 64 queues, ``ir_sorter_cell.sv``: cell 41 takes its west neighbour when its own entry is ahead, which a
  sorted list within the 2^27 ns window never holds.

Not run
=======

Gate-level simulation and every check after the RTL were not run. ``make bench-class3-bad`` ran by hand in this
run; it has since been added to ``make checks-bad``, and it is not part of CI. The uncovered lines are the same at both sizes: the clamp branch of
``be_for_g`` in ``ir_elig.sv`` (line 738) and the test-mode arm of ``ir_reset_sync.sv``.

Survivor 29 at 64 queues
========================

Survivor 29 inverts bit 26 of BE in the sum row of the carry-save step of ``f_after_l`` (``ir_elig.sv``, line 89),
which decides ``before(E, F)`` for E = Lim. The carry row keeps the true bit, so the difference F - Lim moves by
2^18 ns, down where bit 26 of the sum row is 1 and up where it is 0. That compare feeds only ``be_for_l``, and
``frame_be`` takes ``be_for_l`` only for a clamped frame. If the last limit of the interface specification, section
10, is read as a bar that every frame keeps, no frame is clamped and no output can change. That row, like the rows
on drops and late arrivals, gives the outcome when it is passed, and section 6.3 gives BE' of a clamped frame to
the bit. The limits whose breach leaves the results open (arrival age, B at least D, ``out_ready`` low time) can
all be kept while a frame is clamped, so the case is tested. The mutant then changes BE' of a clamped frame
wherever D is less than B and F lies within 2^18 ns of Lim on the side that the shift crosses. Where D equals B
both arms give Lim, and where F equals Lim both give S, which are the ties that run b01 named.

``control`` now holds the time of day and gives flow 33 a rate of 0x1FFF_FFFF and a burst of 2^21 ns, so that its
4076-byte frame (4096 bytes charged) lasts 1/256 ns less than the burst. BE is written as Lim - 2^21 ns + 1/2 ns
and G as the time of day. S then lies 127/256 ns after the limit, so the frame is clamped by its own bucket, as
for a flow spread over several queues, with no G beyond the limit. F lies 1/2 ns after Lim, so BE' is Lim. The
low 27 bits of B and the fraction bits of Lim are 0, so bit 26 of the sum row is 1 at any time of day, and the
mutant takes F for one before Lim and writes Lim + D - B, which is Lim less 1/256 ns. The change was first made
by hand in a copy of the RTL under ``build/hand`` (only that row changed) and built with Verilator around the new
bench. The ``control`` run passed on the RTL and failed on the copy::

    ERROR edge 4082 tod 000131a:  read 0x8218 (flow 33 word 2) returned 001319ff, expected one of | rate 1fffffff burst 20000000 BE 400131a00..400131a7f G 400131a..400131b
    BENCH FAIL: 1 errors in test control

Both sizes were then run from commit 6958e11 with::

    signoff run signoff/tudela_ir.toml -j 2 --only lock,design,bench,mutants,coverage --out build/signoff/m64_after
    signoff run signoff/tudela_ir_q48.toml -j 2 --only lock,design,bench,mutants,coverage --out build/signoff/m48_after

At 64 queues the command's run of mutant 29 failed on the same read at edge 4529. The twelve runs take
2.0 s of simulation together at 64 queues and 2.3 s at 48, and the ``control`` run about 0.1 s. Lines from the
command at 64 queues::

    PASS  bench        17 of 17 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  mutants      2 of 2 items passed, 293 s
    all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

and at 48 queues::

    PASS  bench        17 of 17 items passed, 94 s
    PASS  coverage     3 of 3 items passed, 93 s
    PASS  mutants      2 of 2 items passed, 237 s
    all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The table below gives the results before and after, with the before column from a run of the same command on
commit dd5bc16, whose bench is that of 4b03eac.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Before (dd5bc16)
     - After (6958e11)
   * - bench runs passing
     - 12 of 12 (64 queues only)
     - 12 of 12 at both sizes
   * - line and branch coverage
     - 99.6% (565 of 567), 99.1% (223 of 225) (64 queues only)
     - 99.6% (565 of 567), 99.1% (223 of 225) at both sizes
   * - mutants caught, all modules, 64 queues
     - 28 of 30
     - 29 of 30
   * - mutants caught, control logic, 64 queues
     - 19 of 20
     - 19 of 20
   * - mutants caught, all modules and control logic, 48 queues
     - 29 of 30, 19 of 20 (4b03eac)
     - 29 of 30, 19 of 20

Survivors 15 and 93 remain at 64 queues, and 12 and 101 at 48, for the reasons given above. Mutant 29 is not in
the 48-queue draw, and the hand-made copy was built at 64 queues only. Gate-level simulation was not run.
