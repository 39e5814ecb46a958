=====================
Release 1.0 runs
=====================

Release 1.0 rests on the build of one ``make signoff`` from a fresh clone of commit cd18020 (runs r06 and e01).
On that build the sign-off command ran once for each level with ``--release``, which admits no open item, from the
same clone and each into an output folder of its own. Both passed. Their last lines::

    signoff run signoff/tudela_ir.toml --release
    SIGNOFF PASS tudela_ir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/tudela_ir_eco.toml --release
    SIGNOFF PASS tudela_ir_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal those of runs r06 and e01. Antennas are not applicable because the ASAP7 technology LEF states
no antenna rules. No fault is listed for the faults check, and no hardened block or rebuilt view exists for the
levels and rebuilt checks.
