#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py - scan shift simulation of every zts chain
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys

CHAINS = 9
CHAIN_CLOCKS = ["clk"] * 8 + ["hclk"]
SYNC_FIRST = re.compile(r"(^|\.)u_[^.]*sync[^.]*\.first_stage|(^|\.)u_reset_sync\.")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
CELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
MACRO_MODELS = ["fakeram7_128x64", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"]

failures = 0


def result(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
    if not ok:
        failures += 1


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    cells = {}
    loads = {}
    drivers = {}
    aliases = {}
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout"):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)", statement + " ")
            aliases[unescape(match.group(1))] = unescape(match.group(2))
            continue
        match = re.match(r"(\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
        connections = {pin: unescape(net) for pin, net in pin_pattern.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in ("Y", "QN", "GCLK", "L", "H") or (master.startswith("fake") and pin.startswith("r")):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for port, net in aliases.items():
        loads.setdefault(net, []).append(("<port>", port))
    return cells, loads, drivers, aliases


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

def clock_of(cells, drivers, net):
    for _ in range(64):
        if net in ("clk", "hclk"):
            return net
        if net not in drivers:
            return ""
        name, _pin = drivers[net]
        master, connections = cells[name]
        if master.startswith("ICG"):
            net = connections.get("CLK", "")
        elif PASS_THROUGH.match(master):
            net = connections.get("A", "")
        else:
            return ""
    return ""


def next_stage(cells, loads, net, port):
    """Scan inputs and the chain's own output reached from a net through
    buffers and inverters, each with its inversions."""
    found = []
    visit = [(net, 0)]
    seen = set()
    while visit:
        net, inversions = visit.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            found.append(("<port>", inversions))
        for name, pin in loads.get(net, []):
            if name == "<port>":
                if pin == port:
                    found.append(("<port>", inversions))
                continue
            master, connections = cells[name]
            if pin == "SI" and master.startswith("SDF"):
                found.append((name, inversions))
            elif pin == "A" and PASS_THROUGH.match(master) and "Y" in connections:
                visit.append((connections["Y"], inversions + master.startswith("INV")))
    return found


def trace_chain(cells, loads, index):
    port = f"scan_out[{index}]"
    flops = []
    parity = 0
    net = f"scan_in[{index}]"
    while True:
        found = next_stage(cells, loads, net, port)
        if len(found) != 1:
            return flops, parity, f"{len(found)} successors after {len(flops)} flops"
        name, inversions = found[0]
        parity += inversions
        if name == "<port>":
            return flops, parity, ""
        if name in flops:
            return flops, parity, f"loop at {name}"
        flops.append(name)
        parity += 1
        net = cells[name][1].get("QN", "")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def cell_library(path):
    """The kit's RVT models, with copies of every module for LVT and SLVT."""
    primitives = []
    modules = []
    for name in sorted(os.listdir(CELL_DIR)):
        if not name.startswith("asap7sc7p5t_") or not name.endswith(".v"):
            continue
        text = open(os.path.join(CELL_DIR, name)).read()
        primitives += re.findall(r"^primitive\b.*?^endprimitive", text, re.S | re.M)
        modules += re.findall(r"^module\b.*?^endmodule", text, re.S | re.M)
    with open(path, "w") as out:
        out.write("// generated by scripts/scan_shift.py from the kit's RVT cell models\n")
        out.write("`timescale 1ns/1ps\n")
        for primitive in primitives:
            out.write(primitive + "\n")
        for module in modules:
            for vt in ("R", "L", "SL"):
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", module) + "\n")


def testbench(path, chains, cycles, seed):
    rng = random.Random(seed)
    stimulus = [rng.getrandbits(CHAINS) for _ in range(cycles)]
    with open(path, "w") as out:
        out.write("// generated by scripts/scan_shift.py\n`timescale 1ns/1ps\n")
        out.write("module scan_shift_tb;\n")
        out.write("    reg clk = 0, hclk = 0;\n")
        out.write("    reg [8:0] scan_in = 0;\n    wire [8:0] scan_out;\n")
        out.write(f"    reg [8:0] stimulus [0:{cycles - 1}];\n")
        out.write(f"    integer lengths [0:{CHAINS - 1}];\n    reg [8:0] parity;\n")
        out.write("    integer cycle, chain, errors, checked;\n")
        out.write("    zts dut (.clk(clk), .hclk(hclk), .rst_n(1'b1), .hresetn(1'b1),\n")
        out.write("        .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));\n")
        out.write("    initial begin\n")
        for index, word in enumerate(stimulus):
            out.write(f"        stimulus[{index}] = 9'h{word:03x};\n")
        for index, (length, inverted) in enumerate(chains):
            out.write(f"        lengths[{index}] = {length};\n")
        parity = sum(inverted << index for index, (_, inverted) in enumerate(chains))
        out.write(f"        parity = 9'h{parity:03x};\n")
        out.write("        errors = 0;\n        checked = 0;\n")
        out.write(f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin\n")
        out.write("            scan_in = stimulus[cycle];\n")
        out.write("            #5 clk = 1; hclk = 1;\n")
        out.write("            #5 clk = 0; hclk = 0;\n")
        out.write(f"            for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin\n")
        out.write("                if (cycle + 1 >= lengths[chain]) begin\n")
        out.write("                    checked = checked + 1;\n")
        out.write("                    if (scan_out[chain] !== (stimulus[cycle + 1 - lengths[chain]][chain] ^ parity[chain])) begin\n")
        out.write("                        errors = errors + 1;\n")
        out.write("                        if (errors <= 20) $display(\"MISMATCH chain %0d cycle %0d got %b\", chain, cycle, scan_out[chain]);\n")
        out.write("                    end\n")
        out.write("                end\n")
        out.write("            end\n")
        out.write("        end\n")
        out.write("        $display(\"SHIFT checked %0d errors %0d\", checked, errors);\n")
        out.write("        $finish;\n")
        out.write("    end\n")
        out.write("endmodule\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--extra", type=int, default=64)
    parser.add_argument("--seed", type=int, default=875)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    cells, loads, drivers, _aliases = read_netlist(args.netlist)
    scan = [name for name, (master, _) in cells.items() if master.startswith("SDF")]
    result("netlist", len(scan) > 0, f"{len(cells)} cells, {len(scan)} scan flops")
    domain = {name: clock_of(cells, drivers, cells[name][1].get("CLK", "")) for name in scan}
    per_clock = {clock: sum(1 for name in scan if domain[name] == clock) for clock in ("clk", "hclk")}

    chains = []
    seen = 0
    for index in range(CHAINS):
        flops, parity, problem = trace_chain(cells, loads, index)
        clock = CHAIN_CLOCKS[index]
        share = per_clock[clock] / CHAIN_CLOCKS.count(clock)
        crossing = [name for name in flops if domain[name] != clock]
        ends_on_sync = bool(flops) and bool(SYNC_FIRST.search(flops[-1]))
        length = len(flops) if not problem else round(share)
        result(f"chain_{index}", not problem and not crossing and not ends_on_sync and abs(len(flops) - share) <= 1,
               problem or (f"{len(crossing)} flops off {clock}, first {crossing[0]}" if crossing else
                           (f"ends on {flops[-1]}" if ends_on_sync else
                            f"{len(flops)} flops on {clock}, {parity % 2} inversion, last {flops[-1]}")))
        chains.append((max(length, 1), parity % 2))
        seen += len(flops)
    result("chain_cover", seen == len(scan), f"{seen} of {len(scan)} scan flops in chains")

    library = os.path.join(args.work, "cells.v")
    bench = os.path.join(args.work, "scan_shift_tb.v")
    binary = os.path.join(args.work, "scan_shift.vvp")
    cell_library(library)
    cycles = max(length for length, _ in chains) + args.extra
    testbench(bench, chains, cycles, args.seed)
    models = [os.path.join(args.root, "models", f"{name}.v") for name in MACRO_MODELS]
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, args.netlist,
                                  library] + models, capture_output=True, text=True)
    if compile_run.returncode:
        print(compile_run.stdout + compile_run.stderr)
        result("simulation", False, "iverilog failed")
        return 1
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=3600)
    print(run.stdout.strip())
    summary = re.search(r"SHIFT checked (\d+) errors (\d+)", run.stdout)
    if not summary:
        result("simulation", False, "no SHIFT summary from vvp")
    else:
        checked, errors = int(summary.group(1)), int(summary.group(2))
        result("simulation", checked > 0 and errors == 0, f"{checked} bits checked at scan_out, {errors} wrong")

    print("SCAN SHIFT FAILED" if failures else "SCAN SHIFT PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
