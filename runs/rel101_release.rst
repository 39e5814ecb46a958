=======================
Release 1.0.1 runs
=======================

Release 1.0.1 rests on one ``make signoff SIGNOFF_ARGS=--record`` of commit 4420dd3 in a fresh clone whose build
folder was empty (runs r07 and e02, 8,668 s). That run wrote ``runs/signoff.csv``, which commit 71e5272 carries;
71e5272 changes nothing else that a stage reads, so its build is that of 4420dd3. From a checkout of 71e5272 on
that build, the sign-off command ran once for each level with ``--release``, which admits no open item, each into
an output folder of its own, both at once. Their last lines::

    signoff run signoff/tudela_ir.toml --release --out build/release_tudela_ir
    SIGNOFF PASS tudela_ir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/tudela_ir_eco.toml --release --out build/release_tudela_ir_eco
    SIGNOFF PASS tudela_ir_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check, not applicable in the ``--record`` run, passed in both against the renewed ``runs/signoff.csv``.

A second build of 4420dd3 from another empty folder (run r08) gave byte-equal databases from synthesis to ECO
round 1 (``r07_repeatable_build.rst``). Antennas are not applicable because the ASAP7 technology LEF states no
antenna rules. No fault is listed for the faults check, and no hardened block or rebuilt view exists for the
levels and rebuilt checks.
