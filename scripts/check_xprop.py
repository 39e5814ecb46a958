#!/usr/bin/env python3
# =============================================================================
# check_xprop.py - four-state simulation of the control outputs
# =============================================================================

"""Runs scripts/xprop_tb.sv in Icarus on the RTL or on a gate netlist.

    scripts/check_xprop.py --work DIR [--design FILE]                              the RTL of a design file
    scripts/check_xprop.py --work DIR [--design FILE] --netlist FILE --kit KIT_DIR  a netlist of it

The design file (design.json by default) gives the RTL and the top module, and
a netlist is simulated with Liberty cell models. Every register starts
unknown. The check fails when a control output, or the data that it
qualifies, is unknown after its domain's reset has acted.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan import clock_gate_model, liberty_models  # noqa: E402


def fail(message):
    print(f"check_xprop: cannot run: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="gate netlist in place of the RTL")
    parser.add_argument("--kit", help="folder of the unpacked kit Liberty, for a netlist")
    parser.add_argument("--macro-model", default="models/fakeregfile_128x64.sv")
    options = parser.parse_args()

    for tool in ("iverilog", "vvp") + (("yosys",) if options.netlist else ()):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if not os.path.isfile(options.design):
        fail(f"no {options.design}")
    with open(options.design) as handle:
        design = json.load(handle)
    if "top" not in design:
        fail(f"{options.design} names no top module")
    os.makedirs(options.work, exist_ok=True)
    script = os.path.dirname(os.path.abspath(__file__))
    started = time.time()

    if options.netlist:
        if not os.path.isfile(options.netlist):
            fail(f"no netlist {options.netlist}")
        if not options.kit:
            fail("a netlist needs --kit")
        models, _ = liberty_models(options.kit, options.work)
        sources = [models, options.netlist]
    else:
        sources = list(design["files"])
        missing = [name for name in sources if not os.path.isfile(name)]
        if missing:
            fail(f"missing RTL {', '.join(missing)}")
    if not os.path.isfile(options.macro_model):
        fail(f"no macro model {options.macro_model}")

    # Clock gates and cells without a function in Liberty
    text = ""
    for name in sources:
        with open(name) as handle:
            text += handle.read()
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
    extra = []
    for master in sorted(set(re.findall(r"\b(ICG\w+_ASAP7_75t_\w+)\b", text)) - defined):
        extra.append(clock_gate_model(master))
    for master in sorted(set(re.findall(r"^\s*(TAPCELL\w+|FILLER\w+|DECAP\w+)\s", text, re.MULTILINE)) - defined):
        extra.append(f"module {master} ();\nendmodule\n")
    cells = os.path.join(options.work, "extra_cells.sv")
    with open(cells, "w") as handle:
        handle.write("".join(extra))

    image = os.path.join(options.work, "xprop.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "xprop_tb", f"-DIR_TOP={design['top']}",
               os.path.join(script, "xprop_tb.sv"), options.macro_model, cells] + sources
    log = os.path.join(options.work, "iverilog.log")
    with open(log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode:
            fail(f"iverilog could not build the {'netlist' if options.netlist else 'RTL'}, see {log}")
    compiled = time.time()

    log = os.path.join(options.work, "xprop.log")
    with open(log, "w") as handle:
        status = subprocess.run(["vvp", "-n", image], stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        output = handle.read()
    print(output.rstrip())
    print(f"check_xprop: build {compiled - started:.0f} s, simulation {time.time() - compiled:.0f} s")
    if status or "XPROP PASS" not in output:
        print("check_xprop: FAIL")
        return 1
    print("check_xprop: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
