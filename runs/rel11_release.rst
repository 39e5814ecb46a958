=======================
Release 1.1 runs
=======================

Release 1.1 rests on one ``make signoff SIGNOFF_ARGS=--record`` of commit 2a6a82e in a fresh clone whose build
folder was empty (runs r09, e03 and g03, 11,191 s). That run wrote ``runs/signoff.csv``, in which the rows of the
base and the ECO revision came out unchanged and the grade's rows were added. Commit f7b55e1 carries it and changes
nothing that a stage reads, so its build is that of 2a6a82e. From a checkout of f7b55e1 on that build, the sign-off
command ran once for each level with ``--release``, which admits no open item, each into an output folder of its
own, the ECO revision and the grade at once and the base after them. Their last lines::

    signoff run signoff/tudela_ir.toml --release --out build/release_tudela_ir
    SIGNOFF PASS tudela_ir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/tudela_ir_eco.toml --release --out build/release_tudela_ir_eco
    SIGNOFF PASS tudela_ir_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/tudela_ir_g833.toml --release --out build/release_tudela_ir_g833
    SIGNOFF PASS tudela_ir_g833: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check, not applicable in the ``--record`` run, passed in all three against the committed
``runs/signoff.csv``. Two sign-off runs side by side took about 36 GB of the machine's 47 GB, so the third waited.

Antennas are not applicable because the ASAP7 technology LEF states no antenna rules. No fault is listed for the
faults check, and no hardened block or rebuilt view exists for the levels and rebuilt checks.
