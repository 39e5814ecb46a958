==================================================
r10 Released levels under the derivative's scripts
==================================================

The derivative adds ``flow/level.tcl``, its settings file ``flow/tudela_ir_q48.tcl`` and new rules to the
Makefile, and leaves the files that the released levels' stamps hash byte-unchanged: ``flow/settings.tcl``, the
stage scripts, the SDC, the ECO rounds, ``design.json`` and the RTL of ``tudela_ir``. This run shows that the
stamps agree, so that ``make`` rebuilds none of the released levels and their databases stay those of release 1.1.

Method
======

The build folder of release 1.1 (``make signoff`` of commit 2a6a82e from an empty folder, runs r09, e03 and g03)
was copied whole, and a clone of the commit under test was pointed at the copy. There ``make views
OPENROAD=false YOSYS=false`` ran every stamp of the base, of ECO round 1 and of the grade's round 2 and their views.
A stamp whose hash had changed would have rewritten itself and started its stage, which ``false`` stops with an
error.

Result
======

At commit 77857d3 (the first commit of the derivative) the command printed nothing and exited with 0, and no
stamp in the copy was rewritten. The same check was seen failing once: with one blank line added to
``flow/settings.tcl``, make started synthesis at once::

    == 1_synth
    make: *** [Makefile:110: build/tudela_ir/1_synth.v] Error 1

The released levels' databases, views and figures are therefore those of release 1.1 under the derivative's
scripts. A full ``make signoff`` of all four levels from an empty build folder has not been run yet.
