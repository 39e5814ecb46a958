#!/usr/bin/env python3
# =============================================================================
# check_scan.py - scan shift simulation of every chain of a netlist
# =============================================================================

"""Traces the scan chains of a gate netlist and shifts a pattern through each.

    scripts/check_scan.py NETLIST --top MODULE --kit KIT_DIR --work DIR

The chains are traced back from every scan_out through buffers, inverters and
QN-to-SI hops. The cells that can reach a scan_out while scan_en and test_mode
are 1 are then built by Verilator, with cell models that Yosys writes from the
kit's Liberty, and scripts/scan_shift_tb.sv shifts a pseudo-random pattern
through the chains of one clock at a time. The cone of a flop's D is left out
only where its SE comes from scan_en through buffers, so a flop whose SE is
wired elsewhere is simulated with its functional logic.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

DOMAINS = {"clk": 0, "bus_clk": 1, "cfg_clk": 2}
EXPECTED = {chain: "clk" for chain in range(8)}
EXPECTED.update({8: "bus_clk", 9: "cfg_clk"})
CHAINS = 10

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def fail(message):
    print(f"check_scan: cannot run: {message}")
    sys.exit(2)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"unreadable netlist text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        found.append((kind, value))
    return found


class Parser:
    """Flat structural Verilog as OpenROAD and Yosys write it."""

    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self, offset=0):
        index = self.index + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            fail(f"netlist: '{value}' expected, '{item[1]}' found near token {self.index}")
        self.index += 1
        return item[1]

    def expression(self):
        """A list of bit names: a name, a bit or range of one, a constant, or a concatenation."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return [f"const:{value}"]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take() != "module":
                continue
            name = self.take()
            module = {"ports": {}, "widths": {}, "cells": [], "assigns": []}
            while self.peek()[1] != ";":
                self.take()
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement(module)
            self.take("endmodule")
            found[name] = module
        return found

    def statement(self, module):
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire", "reg"):
            self.take()
            width = None
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take())
                self.take(":")
                low = int(self.take())
                self.take("]")
                width = (high, low)
            while True:
                name = self.take()
                if keyword in ("input", "output", "inout"):
                    module["ports"][name] = keyword
                if width is not None or keyword != "wire":
                    module["widths"][name] = width
                if self.take() == ";":
                    return
        if keyword == "assign":
            self.take()
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            module["assigns"].append((left, right))
            return
        if keyword in ("always", "initial", "specify", "function", "task", "parameter", "localparam"):
            # Behavioural text appears only in cell models, whose bodies are not needed
            depth = 0
            while True:
                value = self.take()
                if value in ("begin", "specify", "function", "task"):
                    depth += 1
                elif value in ("end", "endspecify", "endfunction", "endtask"):
                    depth -= 1
                elif value == ";" and depth <= 0:
                    return
                if self.peek()[1] == "endmodule" and depth <= 0:
                    return
        master = self.take()
        if self.peek()[1] == "#":
            fail(f"netlist: parameterized instance of {master}")
        instance = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module["cells"].append((master, instance, pins))


def cell_directions(models_text):
    """Pin directions of every cell model, from its port declarations only."""
    directions = {}
    module = None
    for line in models_text.splitlines():
        words = line.replace(";", " ").replace(",", " ").split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1].split("(")[0]
            directions[module] = {}
        elif words[0] in ("input", "output") and module:
            for word in words[1:]:
                if not word.startswith("["):
                    directions[module][word] = words[0]
        elif words[0] == "endmodule":
            module = None
    return directions


def connectivity(top, directions):
    """Alias resolution, the driver of every net and the input port bits."""
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in top["assigns"]:
        for target, source in zip(left, right):
            if root(target) != root(source):
                alias[root(target)] = root(source)

    drivers = {}
    for cell in top["cells"]:
        master, instance, pins = cell
        if master not in directions:
            fail(f"no model for cell {master} ({instance})")
        for pin, bits in pins.items():
            if directions[master].get(pin) == "output" and len(bits) == 1:
                drivers[root(bits[0])] = cell

    inputs = {}
    for name, direction in top["ports"].items():
        if direction != "input":
            continue
        width = top["widths"][name]
        bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
        for bit in bits:
            inputs[root(bit)] = bit
    return root, drivers, inputs


def trace(top, directions):
    """Start, length, inversion and clocks of every chain, traced back from its scan_out."""
    root, drivers, inputs = connectivity(top, directions)

    def clock_source(net):
        for _ in range(10000):
            net = root(net)
            if net in inputs:
                return inputs[net]
            if net not in drivers:
                return "nothing"
            master, instance, pins = drivers[net]
            if master.startswith(("BUF", "HB", "INV")):
                net = pins["A"][0]
            elif master.startswith("ICG"):
                net = pins["CLK"][0]
            else:
                return f"{instance} ({master})"
        return "a loop"

    chains = {}
    for chain in range(CHAINS):
        net = root(f"scan_out[{chain}]")
        flops = []
        inversions = 0
        start = "nothing"
        seen = set()
        while True:
            if net in inputs:
                start = inputs[net]
                break
            if net not in drivers:
                break
            master, instance, pins = drivers[net]
            if master.startswith("SDF"):
                if instance in seen:
                    start = f"a loop at {instance}"
                    break
                seen.add(instance)
                flops.append(pins)
                inversions += 1
                net = root(pins["SI"][0])
            elif master.startswith(("BUF", "HB")):
                net = root(pins["A"][0])
            elif master.startswith("INV"):
                inversions += 1
                net = root(pins["A"][0])
            else:
                start = f"{instance} ({master})"
                break
        chains[chain] = {
            "start": start,
            "length": len(flops),
            "parity": inversions % 2,
            "clocks": sorted({clock_source(pins["CLK"][0]) for pins in flops}),
        }
    return chains


def shift_cone(top, directions):
    """Instances that can reach a scan_out while scan_en and test_mode are 1.

    A scan flop whose SE comes from scan_en through buffers alone takes SI, so
    the cone of its D is left out; so is the enable of a clock gate whose SE
    comes from scan_en. Every other input is followed.
    """
    root, drivers, _ = connectivity(top, directions)

    def from_scan_enable(net):
        for _ in range(1000):
            net = root(net)
            if net == "scan_en":
                return True
            cell = drivers.get(net)
            if cell is None or not cell[0].startswith(("BUF", "HB")):
                return False
            net = cell[2]["A"][0]
        return False

    kept = set()
    nets = [f"scan_out[{chain}]" for chain in range(CHAINS)]
    seen = set()
    while nets:
        net = root(nets.pop())
        if net in seen:
            continue
        seen.add(net)
        cell = drivers.get(net)
        if cell is None:
            continue
        master, instance, pins = cell
        kept.add(instance)
        skipped = set()
        if master.startswith("SDF") and from_scan_enable(pins["SE"][0]):
            skipped = {"D"}
        elif master.startswith("ICG") and from_scan_enable(pins["SE"][0]):
            skipped = {"ENA"}
        for pin, bits in pins.items():
            if directions[master].get(pin) == "input" and pin not in skipped:
                nets.extend(bits)
    return kept


def verilog_name(net, buses):
    match = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if match and match.group(1) in buses:
        return net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", match.group(1)) else f"\\{match.group(1)} [{match.group(2)}]"
    if net.startswith("const:"):
        return net[6:]
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
        return net
    return f"\\{net} "


def write_netlist(path, name, top, kept):
    buses = {bus for bus, width in top["widths"].items() if width is not None}
    lines = [f"module {name} ({', '.join(top['ports'])});"]
    for port, direction in top["ports"].items():
        width = top["widths"].get(port)
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{port};")
    wires = set()
    cells = []
    for master, instance, pins in top["cells"]:
        if instance not in kept:
            continue
        connections = []
        for pin, bits in pins.items():
            names = [verilog_name(bit, buses) for bit in bits]
            for bit in bits:
                if not bit.startswith("const:") and bit not in top["ports"] and re.sub(r"\[\d+\]$", "", bit) not in buses:
                    wires.add(bit)
            connections.append(f".{pin}({names[0] if len(names) == 1 else '{' + ', '.join(names) + '}'})")
        cells.append(f"  {master} {verilog_name(instance, set())} ({', '.join(connections)});")
    lines += [f"  wire {verilog_name(wire, buses)};" for wire in sorted(wires)]
    for left, right in top["assigns"]:
        for target, source in zip(left, right):
            lines.append(f"  assign {verilog_name(target, buses)} = {verilog_name(source, buses)};")
    lines += cells
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


def liberty_models(kit, work):
    """Verilog models of every kit cell whose Liberty gives its function."""
    libraries = sorted(
        os.path.join(kit, name) for name in os.listdir(kit) if name.endswith(".lib") and "_TT_" in name
    ) if os.path.isdir(kit) else []
    if not libraries:
        fail(f"no TT Liberty in {kit}")
    models = os.path.join(work, "cells.v")
    if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {models}"],
           os.path.join(work, "cells.log")):
        fail(f"yosys could not write cell models, see {work}/cells.log")
    with open(models) as handle:
        return models, handle.read()


def clock_gate_model(master):
    """The kit's clock gate, which read_liberty leaves out: a latch open while CLK is low."""
    return (f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
            "  logic enable;\n"
            "  always_latch if (!CLK) enable = ENA | SE;\n"
            "  assign GCLK = CLK & enable;\n"
            "endmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--kit", required=True, help="folder of the unpacked kit Liberty")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--top", required=True, help="top module of the netlist, the level's design name")
    parser.add_argument("--jobs", default="4")
    options = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if not os.path.isfile(options.netlist):
        fail(f"no netlist {options.netlist}")
    os.makedirs(options.work, exist_ok=True)
    script = os.path.dirname(os.path.abspath(__file__))
    started = time.time()

    # Cell models: Liberty functions, with the clock gate, which read_liberty
    # leaves out, and a macro stub whose outputs the chains never reach
    models, models_text = liberty_models(options.kit, options.work)
    with open(options.netlist) as handle:
        netlist_text = handle.read()
    netlist = Parser(netlist_text).modules()
    if options.top not in netlist:
        fail(f"no module {options.top} in {options.netlist}")
    top = netlist[options.top]

    directions = cell_directions(models_text)
    extra = []
    for master in sorted({cell[0] for cell in top["cells"]} - set(directions)):
        pins = {pin for cell in top["cells"] if cell[0] == master for pin in cell[2]}
        if master.startswith("ICG"):
            directions[master] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
            extra.append(clock_gate_model(master))
        elif master == "fakeregfile_128x64":
            directions[master] = {"rdata_out": "output"}
            extra.append("module fakeregfile_128x64 (input rclk, input wclk, input ren_in, input wen_in,\n"
                         "  input [6:0] raddr_in, input [6:0] waddr_in, input [63:0] wdata_in,\n"
                         "  input [63:0] wmask_in, output [63:0] rdata_out);\n"
                         "  assign rdata_out = '0;\n"
                         "endmodule\n")
        elif not pins:
            directions[master] = {}
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            fail(f"no model for cell {master}")
    with open(os.path.join(options.work, "extra_cells.sv"), "w") as handle:
        handle.write("".join(extra))

    # Chains
    chains = trace(top, directions)
    faults = []
    for chain, found in chains.items():
        print(f"chain {chain:2d}  {','.join(found['clocks']):8s} {found['length']:5d} flops  "
              f"{'inverting' if found['parity'] else 'true'}  from {found['start']}")
        if found["start"] != f"scan_in[{chain}]":
            faults.append(f"chain {chain} starts at {found['start']}, scan_in[{chain}] expected")
        if found["clocks"] != [EXPECTED[chain]]:
            faults.append(f"chain {chain} is clocked by {', '.join(found['clocks'])}, {EXPECTED[chain]} expected")
        if not found["length"]:
            faults.append(f"chain {chain} holds no flop")
    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        print("check_scan: FAIL (trace)")
        return 1

    # Simulation of the cells that can reach a scan_out in shift
    kept = shift_cone(top, directions)
    reduced = os.path.join(options.work, "shift_netlist.v")
    write_netlist(reduced, options.top, top, kept)
    print(f"shift cone: {len(kept)} of {len(top['cells'])} instances")
    build = os.path.join(options.work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    arguments = []
    for chain, found in chains.items():
        arguments += [f"+length{chain}={found['length']}", f"+parity{chain}={found['parity']}",
                      f"+domain{chain}={DOMAINS[found['clocks'][0]]}"]
    compile_command = [
        "verilator", "--binary", "--timing", "-O1", "-j", options.jobs, "--top-module", "scan_shift_tb",
        f"+define+IR_TOP={options.top}",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-LATCH",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        "--Mdir", build, "-o", "scan_shift",
        os.path.join(script, "scan_shift_tb.sv"), models, os.path.join(options.work, "extra_cells.sv"),
        reduced,
    ]
    if run(compile_command, os.path.join(options.work, "verilator.log")):
        fail(f"verilator could not build the netlist, see {options.work}/verilator.log")
    compiled = time.time()
    log = os.path.join(options.work, "shift.log")
    status = run([os.path.join(build, "scan_shift")] + arguments, log)
    with open(log) as handle:
        output = handle.read()
    print(output.rstrip())
    print(f"check_scan: build {compiled - started:.0f} s, shift {time.time() - compiled:.0f} s")
    if status or "SHIFT PASS" not in output:
        print("check_scan: FAIL")
        return 1
    print("check_scan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
