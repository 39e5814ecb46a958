==============================================================
b03 Bench with rst_n under traffic, and the ingress rate probe
==============================================================

Run b03 is the bench, coverage and mutant runs of commit 15558a6 at both sizes (``make test-bench`` and ``make
q48-test-bench``), the bench of that commit built around the ingress before the ``in_ready`` fix, and a probe of
the ingress and per-queue rates.

Cause and fix
=============

The ``rst_n`` synchronizer takes the pin low at the 1st ``clk`` edge after the fall and drives the synchronized
reset low after the 2nd, so every ``clk`` register clears at the 3rd. ``in_ready`` was a register cleared by that
reset, so it still showed 1 during the cycle before the 3rd edge. With ``in_valid`` held at 1, a descriptor was
taken at the 3rd edge into the input register that the same edge cleared. ``in_ready`` is now its register ANDed
with the synchronized reset (``rtl/ir_ingress.sv``, commit e8e3290), so it is 0 as sampled at the 3rd edge and
stays 0 until it rises after the walk. In test mode the synchronized reset is the pin itself, so the AND then
follows ``rst_n``.

The control port was read for the same timing. Under ``cfg_rst_n`` a request taken at the 3rd ``cfg_clk`` edge is
cleared with the handshake at that edge, and ``ctl_req``, still held, is taken again after the reset. Under
``rst_n`` the ``clk`` side's busy, execute and acknowledge registers clear at the 3rd edge, and a request waits
through the walk. Neither can acknowledge an access while its reset acts, so the control port is unchanged. An
acknowledge that rose at the 1st or 2nd ``cfg_clk`` edge is still seen at the 3rd, for an access that has
completed, and the interface specification, section 11, now says so.

Bench
=====

``reset_alone`` gained ten ``rst_n`` pulses between edges, 4 to 12 cycles long, with ``in_valid`` at 1 at every
edge and their 3rd edges from 9 edges before to 9 after a refresh slot, a flow write held over ``rst_n`` and one
held over ``cfg_rst_n`` at 12 offsets, and four queues refilled to 16 after the walk. Every test now judges
``in_ready`` from the 3rd edge after ``rst_n`` falls. A separate test was not added, because the sign-off's design
check takes at most 12 bench runs and both lists already hold 12. The results are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - 64 queues
     - 48 queues
   * - ``reset_alone`` on the ingress before the fix (built outside the repository)
     - BENCH FAIL, 16 errors
     - BENCH FAIL, 18 errors
   * - bench, 12 runs, on commit 15558a6
     - every run passes
     - every run passes
   * - lines and branches
     - 99.6% and 99.1%
     - 99.6% and 99.1%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ``workload`` enqueue and release
     - 710.71 and 676.83 M/s at 1.2987 ns
     - 746.6 and 713.4 M/s at 1.25 ns

Every one of the 34 errors on the ingress before the fix reads as this one at 64 queues::

    ERROR edge 671 tod 0000366: descriptor taken at edge 3 after rst_n fell, while rst_n acts or the walk runs

The survivors are those of run b02: 15 and 93 at 64 queues, 12 and 100 at 48 (the draw numbered the 48-queue
read-enable survivor 100 this time, 101 in b02). No mutant of this draw touches the new AND; removing it restores
the ingress before the fix, which ``reset_alone`` fails as above.

Rate probe
==========

The probe is one more bench test (``runs/b03_rate_probe.patch``, applied to a copy of the bench and not part of
it). It offers a due 64-byte descriptor in every cycle with ``out_ready`` at 1 and counts 20,000 cycles after the
walk. Its results are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Queues offered
     - ``in_ready`` at 0
     - transfers a cycle
     - releases a cycle
   * - all, seeds 1 to 3
     - 7.79 to 7.93%
     - 0.9206 to 0.9222
     - 0.9208 to 0.9223
   * - 1
     - 0
     - 0.0908
     - 0.0908
   * - 3
     - 0
     - 0.2725
     - 0.2725
   * - 4
     - 0
     - 0.3633
     - 0.3633
   * - 11
     - 0.01%
     - 0.9981
     - 0.9938
   * - 12
     - 0.46%
     - 0.9954
     - 0.9927

One queue releases one descriptor in 11 cycles, and 11 queues are needed for about one release a cycle. With all
queues offered, the ingress takes 0.921 descriptors a cycle, about 709 M/s at 770 MHz.
