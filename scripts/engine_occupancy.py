#!/usr/bin/env python3
# =============================================================================
# engine_occupancy.py - eligibility engine stage occupancy in the workload
# =============================================================================

"""Runs one bench test on the RTL with scripts/engine_occupancy.sv bound into
ir_elig, and prints for every engine stage the share of clk cycles in which it
holds a frame, and a frame, refresh or control op.

    scripts/engine_occupancy.py --work DIR [--test workload]

This is a measurement and sets no limit. It exits with 2 when it cannot give
the figures: a missing tool or file, a failed build, a bench run without
BENCH PASS, or a probe line missing.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan import clock_gate_model  # noqa: E402

STAGES = [("read", 3), ("state", 4), ("multiply 1", 5), ("multiply 2", 6), ("prepare", 7), ("update", 8)]


def fail(message):
    print(f"engine_occupancy: cannot run: {message}")
    sys.exit(2)


def percent(count, cycles):
    return 100.0 * count / cycles if cycles else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--macro-model", default="models/fakeregfile_128x64.sv")
    parser.add_argument("--jobs", default="4")
    options = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    if not os.path.isfile(options.design):
        fail(f"no {options.design}")
    with open(options.design) as handle:
        design = json.load(handle)
    script = os.path.dirname(os.path.abspath(__file__))
    probe = os.path.join(script, "engine_occupancy.sv")
    sources = list(design["files"]) + list(design["bench"]["files"])
    missing = [name for name in sources + [options.macro_model, probe] if not os.path.isfile(name)]
    if missing:
        fail(f"missing {', '.join(missing)}")
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)

    # Kit clock gate
    cells = os.path.join(work, "cells.sv")
    with open(cells, "w") as handle:
        handle.write(clock_gate_model("ICGx2_ASAP7_75t_R"))

    # Same Verilator options as the sign-off bench
    period_ns = design["clocks"][0]["period_ns"]
    objects = os.path.join(work, "obj")
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--Mdir", objects, "--cc", "--main", "--exe", "--prefix", "Vbench",
               "--top-module", design["bench"]["top"], "-o", "bench", "--x-initial", "unique",
               "--x-assign", "unique", "--output-groups", options.jobs, "--output-split-cfuncs", "1000",
               "-Itb", "-Irtl", "-I.", cells, options.macro_model] + sources + [probe]
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode:
            fail(f"verilator could not build the bench, see {log}")
        if subprocess.run(["make", "-s", "-C", objects, "-f", "Vbench.mk", "-j", options.jobs, "OPT_FAST=-O1",
                           "OPT_GLOBAL=-O1"], stdout=handle, stderr=subprocess.STDOUT).returncode:
            fail(f"the bench did not compile, see {log}")

    log = os.path.join(work, f"run.{options.test}.log")
    with open(log, "w") as handle:
        status = subprocess.run([os.path.join(objects, "bench"), "+verilator+seed+1", f"+test={options.test}",
                                 f"+period_ns={period_ns}"], stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        output = handle.read()
    if status or "BENCH PASS" not in output or "BENCH FAIL" in output:
        fail(f"test {options.test} did not pass, see {log}")

    found = re.search(r"^OCCUPANCY cycles run (\d+) window (\d+)$", output, re.MULTILINE)
    if not found:
        fail(f"no cycle count from the probe in {log}")
    run_cycles, window_cycles = int(found.group(1)), int(found.group(2))
    counts = {}
    for stage, run_frame, run_any, window_frame, window_any in re.findall(
            r"^OCCUPANCY stage (\d) run (\d+) (\d+) window (\d+) (\d+)$", output, re.MULTILINE):
        counts[int(stage)] = [int(run_frame), int(run_any), int(window_frame), int(window_any)]
    if sorted(counts) != list(range(len(STAGES))):
        fail(f"stage lines missing from the probe in {log}")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", output, re.MULTILINE))

    # Table
    print(f"test {options.test} at {period_ns} ns: {run_cycles} clk cycles in the run, "
          f"{window_cycles} in the throughput window")
    for name in ("enqueue_mfps", "release_mfps"):
        if name in figures:
            print(f"{name} {figures[name]}")
    print()
    print(f"{'Stage':<12} {'Edge':>4}   {'Run, frame':>10} {'Run, any op':>11}   {'Window, frame':>13} "
          f"{'Window, any op':>14}")
    for index, (name, edge) in enumerate(STAGES):
        run_frame, run_any, window_frame, window_any = counts[index]
        print(f"{name:<12} {edge:>4}   {percent(run_frame, run_cycles):>9.1f}% {percent(run_any, run_cycles):>10.1f}%"
              f"   {percent(window_frame, window_cycles):>12.1f}% {percent(window_any, window_cycles):>13.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
