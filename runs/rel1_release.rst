=====================
Release 1.0 runs
=====================

Release 1.0 rests on the build of one ``make signoff`` from a fresh clone of commit cd18020 (runs r06 and e01).
The clone was fresh, but its build folder was not empty: ``build`` pointed to the folder in which runs r06 and e01
had been built. ``make`` reran no stage whose content stamp matched, so the sign-off command and the project
checks ran on the databases of r06 and e01 as they stood in that folder. The databases were not rebuilt from an
empty folder for the release. A later build from an empty folder gave other databases; run r07
traces why, and release 1.0.1 replaces this one.

On that build the sign-off command ran once for each level with ``--release``, which admits no open item, from the
same clone and each into an output folder of its own. Both passed. Their last lines::

    signoff run signoff/tudela_ir.toml --release
    SIGNOFF PASS tudela_ir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/tudela_ir_eco.toml --release
    SIGNOFF PASS tudela_ir_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal those of runs r06 and e01. Antennas are not applicable because the ASAP7 technology LEF states
no antenna rules. No fault is listed for the faults check, and no hardened block or rebuilt view exists for the
levels and rebuilt checks.
