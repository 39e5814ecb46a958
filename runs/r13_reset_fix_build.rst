======================================================
r13 Build of all four levels with the in_ready fix
======================================================

Run r13 is the build of all four levels after the ``in_ready`` fix of commit e8e3290 (design review T-2), which
changes the netlist function of every level, so every level is laid out again from synthesis. It is one ``make
-j2 signoff`` in a fresh clone whose build folder was empty, started at 10:03 on 27 December on commit 43edf8f.
Besides the fix, that commit runs every ``repair_timing`` and ``repair_design`` of the flow and of the ECO rounds
on one thread (``on_one_thread`` in ``flow/settings.tcl``), the candidate fix of run r12.

Tree stage with one-thread repair
=================================

An earlier start of the build (commit 1357b73, whose files differ from 43edf8f's in the bench lists only) was
stopped after its tree stage. The base's tree stage was then run four more times from that start's placement,
one run alone and three side by side, each in a folder of its own. All four ``4_cts.odb`` files were byte-equal
to the build's own. With ``repair_timing`` on eight threads, 4 of 13 such runs had given another database (run
r12).

Post-route stage
================

Both levels reached the post-route stage with their routing clean (0 violations after detailed routing, and
after repair at global route -1.9 ps of setup on the base at its 1.25 ns target and -5.4 ps on the derivative at
its 1.2 ns target). The stage's incremental detailed routing after the post-route repair then failed on both, and
the answers of that time did not give a clean layout:

- In the first start, the derivative met DRT-1231 (a pin without an access point) on
  ``u_ir.u_head_store.head[31].data[37]$_DFF_P_/SE``. The stage destroyed that net's wires and routed again in
  the same session, which ran all 64 iterations and left 137 violations (64 shorts, 45 end-of-line keep-out, 17
  spacing), most of them on M2.
- The base met DRT-1231 on ``u_head_store.head[1].data[55]$_DFF_P_/D``. Commit f4d10a2 then destroyed every
  signal net's wires and routed the block again from its guides in the same session. That left 131 violations on
  the base (93 shorts) and again 137 on the derivative. Many are long parallel runs of two nets, reported every
  4 um along one track (``net7298`` against a queue macro's ``read_data[24]`` on M6 at y = 122.56 um, and
  ``net7291`` against ``_31671_`` on M2 at y = 2.11 um).

The guides were not the cause: the database keeps a guide for every routed net (45,746 of the 45,760 nets of the
derivative's routed database, the rest having no wires). Commit 7c8769b makes the post-route stage destroy every
signal net's wires after its repair and route the block from its guides in the session's first detailed routing,
as the routing stage does. The ECO rounds keep their incremental routing. The build went on from the post-route
stage at 12:15 on that commit, and the stages before it were not run again, since their inputs were unchanged.
The base's post-route stage then routed the block in 26 minutes (8 iterations, peak 25.0 GB) with 0 violations,
and the derivative's in about 20 minutes with 0 violations. A detailed routing started again in a session after
DRT-1231 is therefore what leaves the violations. The figures of the flow's report at each level's target period
are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Flow's report
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
   * - base at 1.25 ns, extracted, before repair
     - -3.7
     - +12.9
     - -0.0
   * - base at 1.25 ns, after repair and the whole block routed again
     - +1.4
     - +20.4
     - +1.4
   * - derivative at 1.2 ns, extracted, before repair
     - -10.7
     - +12.2
     - -1.6
   * - derivative at 1.2 ns, after repair and the whole block routed again
     - -8.9
     - +24.5
     - +2.7

The repair added 47 cells (41 of them hold buffers) and resized 3 on the base, and added 6 (3 hold buffers) and
resized 9 on the derivative. The base's final database (``6_final.odb``) has 51,936 cells, with setup +28.8 ps at
1298.7 ps and +1.4 ps at 1.25 ns, and hold +1.8 ps at FF in mode func and +1.0 ps in mode shift (flow's final
report).

ECO round 1 and the stop
========================

ECO round 1 ran on the base's final database with incremental routing and met no DRT-1231. Its report gives
setup +8.4 ps at 1.25 ns and hold +0.4 ps at FF in mode func (+0.8 ps in mode shift), with 11 cells added and 32
resized, 0 violations and 64 SLVT cells. The build was stopped at 14:16, in the ECO revision's views and before
the grade's round 2, so that the base and the derivative could be signed off within the session. Neither
``tudela_ir_eco`` nor ``tudela_ir_g833`` has been signed off on the mended RTL.

Sign-off
========

The derivative and the base were signed off on this build with ``make q48-signoff-level SIGNOFF_ARGS=--record``
and ``make signoff-level SIGNOFF_ARGS=--record``, which run the sign-off command and the project checks and renew
the level's rows of ``runs/signoff.csv``. A first sign-off of the base without ``--record`` failed only its
``record`` check, because the figures differ from release 1.1's record::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 3546, recorded as 3404 (within 0.02)
    SIGNOFF FAIL tudela_ir (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The command's last lines of the recorded runs::

    SIGNOFF PASS tudela_ir_q48: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tudela_ir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Their figures are listed in the table below, with the command's figures and the project checks.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Base, r13
     - Derivative, q09
   * - setup at SS
     - +28.6 ps at 1.2987 ns
     - +41.1 ps at 1.25 ns
   * - hold at FF and SS
     - +1.8 and +11.5 ps
     - +2.0 and +13.4 ps
   * - cells synthesized, routed
     - 47,130 and 51,936
     - 39,783 and 44,402
   * - die
     - 24,547 um2
     - 19,963 um2 (goal passed)
   * - static drop, worse rail
     - 1.00%
     - 0.74%
   * - power at TT, ``workload``
     - 96.1 mW at 770 MHz
     - 82.4 mW at 800 MHz
   * - worst clock slew at TT, ``clk`` port skew at SS
     - 48.9 ps, 15.9 ps
     - 28.0 ps, 20.8 ps
   * - project checks (scan shift, four-state, layout report, clock tree)
     - all pass (first sign-off run)
     - all pass

The base's project checks passed in the first sign-off run (``make signoff-level`` without ``--record``), whose
only failure was the ``record`` check above; the recorded run repeats them on the same databases. Synthesis of the
mended RTL gives 47,130 cells against 46,354 before the fix, 776 more for one added AND. The cause of that
difference was not read.

What the run leaves
===================

- ``tudela_ir`` and ``tudela_ir_q48`` are signed off on the mended RTL, and their rows of ``runs/signoff.csv`` come
  from this build.
- ``tudela_ir_eco`` and ``tudela_ir_g833`` are not. ECO round 1 is routed, and its views, the grade's round 2 and
  both sign-offs were not run.
- No second build has been made with the one-thread repairs and the new post-route stage, so the repeat of a
  whole build is not shown yet.
