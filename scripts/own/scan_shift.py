#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

TOP = "doline_jd"
CHAIN_CLOCKS = ["core_clk"] * 6 + ["fe_clk", "bus_clk"]
SHIFT_PERIOD_NS = 40.0
EXTRA_CYCLES = 256
SRAM_NAMES = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]


def say(text):
    print(f"scan_shift: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def kit_paths():
    root = os.environ.get("PDK_ROOT", "")
    if not root:
        fail("PDK_ROOT is not set")
    kit = os.path.join(root, "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell")
    srams = os.path.join(kit, "sg13g2_sram")
    paths = {
        "cell_lib": os.path.join(cells, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
        "sram_libs": [os.path.join(srams, "lib", f"{name}_typ_1p20V_25C.lib") for name in SRAM_NAMES],
        "sram_models": [os.path.join(srams, "verilog", f"{name}.v") for name in SRAM_NAMES]
        + [os.path.join(srams, "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
           os.path.join(srams, "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")],
    }
    for path in [paths["cell_lib"]] + paths["sram_libs"] + paths["sram_models"]:
        if not os.path.isfile(path):
            fail(f"kit file missing: {path}")
    return paths


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


# Netlist graph from Yosys JSON
class Netlist:
    def __init__(self, module):
        self.ports = {}
        self.port_bits = {}
        for name, port in module["ports"].items():
            self.ports[name] = port
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if isinstance(bit, int):
                    self.port_bits.setdefault(bit, []).append((label, port["direction"]))
        self.cells = module["cells"]
        self.driver = {}
        self.loads = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction is None:
                    fail(f"no pin direction for {cell['type']}.{pin}: cell model not read")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (cell_name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((cell_name, pin))

    def pin_bit(self, cell_name, pin):
        bits = self.cells[cell_name]["connections"].get(pin)
        if not bits or not isinstance(bits[0], int):
            return None
        return bits[0]

    def port_bit(self, label):
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", label)
        port = self.ports.get(match.group(1))
        if port is None:
            return None
        index = int(match.group(2)) if match.group(2) else 0
        if index >= len(port["bits"]):
            return None
        bit = port["bits"][index]
        return bit if isinstance(bit, int) else None


def is_flop(cell):
    pins = cell["connections"]
    return "CLK" in pins and ("Q" in pins or "Q_N" in pins) and cell["type"].startswith("sg13g2_")


def is_clock_gate(cell):
    return "GCLK" in cell["connections"]


def buffer_kind(cell):
    # Return 0 for a buffer, 1 for an inverter, None for anything else
    kind = cell["type"]
    if re.match(r"sg13g2_(buf|dlygate\w*|dlyg|clkbuf|bufz)", kind) and "A" in cell["connections"]:
        return 0
    if re.match(r"sg13g2_(inv|clkinv)", kind) and "A" in cell["connections"]:
        return 1
    return None


def output_pin(cell):
    for pin in ("X", "Y", "Z"):
        if pin in cell["connections"]:
            return pin
    return None


# Follow a net through buffers and inverters to scan inputs and scan outputs
def scan_destinations(netlist, bit, parity):
    found = []
    pending = [(bit, parity)]
    seen = set()
    while pending:
        current, current_parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for label, direction in netlist.port_bits.get(current, []):
            if direction == "output" and label.startswith("scan_out"):
                found.append(("port", label, current_parity))
        for cell_name, pin in netlist.loads.get(current, []):
            cell = netlist.cells[cell_name]
            if is_flop(cell) and pin == "SCD":
                found.append(("flop", cell_name, current_parity))
                continue
            kind = buffer_kind(cell)
            if kind is not None and pin == "A":
                next_bit = netlist.pin_bit(cell_name, output_pin(cell))
                if next_bit is not None:
                    pending.append((next_bit, current_parity ^ kind))
    return found


# Find the clock port behind a clock pin
def clock_source(netlist, bit):
    for depth in range(64):
        for label, direction in netlist.port_bits.get(bit, []):
            if direction == "input":
                return label
        if bit not in netlist.driver:
            return None
        cell_name, _ = netlist.driver[bit]
        cell = netlist.cells[cell_name]
        if is_clock_gate(cell):
            bit = netlist.pin_bit(cell_name, "CLK")
        elif buffer_kind(cell) is not None:
            bit = netlist.pin_bit(cell_name, "A")
        else:
            return f"cell {cell_name} ({cell['type']})"
        if bit is None:
            return None
    return None


def trace_chains(netlist):
    chains = []
    problems = []
    on_chain = {}
    for index, expected_clock in enumerate(CHAIN_CLOCKS):
        label = f"scan_in[{index}]"
        start = netlist.port_bit(label)
        if start is None:
            problems.append(f"chain {index}: port {label} missing or unconnected")
            chains.append(None)
            continue
        members = []
        parities = []
        parity = 0
        bit = start
        end = None
        while True:
            found = scan_destinations(netlist, bit, parity)
            if len(found) == 0:
                problems.append(f"chain {index}: broken after {len(members)} flops, "
                                f"{members[-1] if members else label} reaches no scan input")
                break
            if len(found) > 1:
                names = ", ".join(name for _, name, _ in found[:4])
                problems.append(f"chain {index}: forks after {len(members)} flops into {names}")
                break
            kind, name, parity = found[0]
            if kind == "port":
                end = name
                break
            if name in on_chain:
                problems.append(f"chain {index}: {name} is already on chain {on_chain[name]}")
                break
            on_chain[name] = index
            members.append(name)
            parities.append(parity)
            cell = netlist.cells[name]
            if "Q" in cell["connections"] and netlist.pin_bit(name, "Q") is not None and \
                    scan_destinations(netlist, netlist.pin_bit(name, "Q"), parity):
                bit = netlist.pin_bit(name, "Q")
            elif "Q_N" in cell["connections"] and netlist.pin_bit(name, "Q_N") is not None:
                bit = netlist.pin_bit(name, "Q_N")
                parity ^= 1
            else:
                bit = netlist.pin_bit(name, "Q")
                if bit is None:
                    problems.append(f"chain {index}: {name} has no output net")
                    break
        if end is not None and end != f"scan_out[{index}]":
            problems.append(f"chain {index}: ends on {end}")
        clocks = {}
        for name in members:
            source = clock_source(netlist, netlist.pin_bit(name, "CLK"))
            clocks.setdefault(source if source else "no clock", []).append(name)
        if len(clocks) > 1:
            summary = ", ".join(f"{clock} ({len(names)})" for clock, names in clocks.items())
            problems.append(f"chain {index}: mixes clocks: {summary}")
        elif members and expected_clock not in clocks:
            problems.append(f"chain {index}: clocked by {list(clocks)[0]}, expected {expected_clock}")
        if members:
            say(f"chain {index}: {len(members)} flops on {', '.join(clocks)}, "
                f"from {members[0]} to {members[-1]}, ends on {end}, parity {parity}")
        else:
            say(f"chain {index}: no flops")
            problems.append(f"chain {index}: holds no flop")
        chains.append({"index": index, "members": members, "length": len(members),
                       "parity": parity if end else None, "complete": end == f"scan_out[{index}]"})
    flops = [name for name, cell in netlist.cells.items() if is_flop(cell)]
    missing = [name for name in flops if name not in on_chain]
    say(f"{len(flops)} flops in the netlist, {len(on_chain)} on chains")
    if missing:
        problems.append(f"{len(missing)} flops on no chain, first {missing[0]}")
    return chains, problems


# Testbench that shifts a random pattern through every chain
def write_bench(path, netlist, chains, seed):
    random.seed(seed)
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    lines = ["// Generated by scripts/own/scan_shift.py", "", "module scan_shift_tb;", "",
             "  timeunit 1ns;", "  timeprecision 1ps;", ""]
    inputs = []
    outputs = []
    for name, port in netlist.ports.items():
        width = len(port["bits"])
        declaration = f"  logic [{width - 1}:0] {name};" if width > 1 else f"  logic {name};"
        lines.append(declaration)
        (inputs if port["direction"] == "input" else outputs).append((name, width))
    lines += ["", f"  {TOP} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name, _ in inputs + outputs))
    lines += ["  );", ""]
    lines += [f"  localparam int CYCLES = {cycles};",
              f"  localparam int LENGTH [8] = '{{{', '.join(str(c['length']) for c in chains)}}};",
              f"  localparam bit PARITY [8] = '{{{', '.join(str(c['parity']) for c in chains)}}};", ""]
    pattern_words = []
    for cycle in range(cycles):
        pattern_words.append(f"8'h{random.getrandbits(8):02x}")
    lines.append(f"  logic [7:0] pattern [CYCLES] = '{{{', '.join(pattern_words)}}};")
    lines += ["  int errors [8];", "  int compared [8];", "",
              "  // Drive the shift clocks in phase",
              "  initial begin",
              "    core_clk = 1'b0;",
              "    forever begin",
              f"      #({SHIFT_PERIOD_NS / 2});",
              "      core_clk = ~core_clk;",
              "    end",
              "  end",
              "",
              "  assign fe_clk = core_clk;",
              "  assign bus_clk = core_clk;",
              "",
              "  initial begin"]
    for name, width in inputs:
        if name in ("core_clk", "fe_clk", "bus_clk"):
            continue
        value = "1'b1" if name in ("scan_en", "scan_mode", "core_rst_n", "fe_rst_n", "bus_rst_n") else "'0"
        lines.append(f"    {name} = {value};")
    lines += ["",
              "    // Shift and compare after each chain's length",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      @(negedge core_clk);",
              "      scan_in = pattern[cycle];",
              "      @(posedge core_clk);",
              "      #1;",
              "      for (int chain = 0; chain < 8; chain++) begin",
              "        if (cycle >= LENGTH[chain] - 1) begin",
              "          compared[chain]++;",
              "          if (scan_out[chain] !== (pattern[cycle - LENGTH[chain] + 1][chain] ^ PARITY[chain])) begin",
              "            if (errors[chain] < 4) begin",
              "              $display(\"scan_shift: chain %0d cycle %0d got %b\", chain, cycle, scan_out[chain]);",
              "            end",
              "            errors[chain]++;",
              "          end",
              "        end",
              "      end",
              "      if (cycle % 500 == 0) begin",
              "        $display(\"scan_shift: cycle %0d of %0d\", cycle, CYCLES);",
              "      end",
              "    end",
              "",
              "    // Report each chain",
              "    for (int chain = 0; chain < 8; chain++) begin",
              "      $display(\"RESULT chain %0d length %0d compared %0d errors %0d\", chain, LENGTH[chain], compared[chain], errors[chain]);",
              "    end",
              "    $finish;",
              "  end",
              "",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # Check inputs and tools
    if not os.path.isfile(args.netlist):
        fail(f"netlist missing: {args.netlist}")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    kit = kit_paths()
    os.makedirs(args.out, exist_ok=True)
    netlist_path = os.path.abspath(args.netlist)
    say(f"netlist {args.netlist}")

    # Read the netlist into Yosys with the kit's cell interfaces
    started = time.time()
    json_path = os.path.join(args.out, "netlist.json")
    script = [f"read_liberty -lib {kit['cell_lib']}"]
    script += [f"read_liberty -lib {path}" for path in kit["sram_libs"]]
    script += [f"read_verilog {netlist_path}", f"hierarchy -check -top {TOP}", "flatten", f"write_json {json_path}"]
    with open(os.path.join(args.out, "read.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    if run(["yosys", "-q", "-s", os.path.join(args.out, "read.ys")], os.path.join(args.out, "yosys.log")) != 0:
        fail(f"yosys could not read the netlist, see {args.out}/yosys.log")
    with open(json_path) as handle:
        design = json.load(handle)
    if TOP not in design["modules"]:
        fail(f"module {TOP} not in the netlist")
    netlist = Netlist(design["modules"][TOP])
    say(f"read {len(netlist.cells)} cells in {time.time() - started:.0f} s")

    # Trace every chain from scan_in to scan_out
    chains, problems = trace_chains(netlist)
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump(chains, handle, indent=1)
    if problems:
        for problem in problems:
            say(problem)
        fail(f"{len(problems)} structural problems")

    # Derive cell models from Liberty, since Verilator does not run the kit's
    # sequential primitives (their flops never change state). The clock gates
    # have no Liberty function and come from a model file of their own.
    cell_models = os.path.join(args.out, "cells.v")
    gate_models = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_gate_models.v")
    script = f"read_liberty -ignore_miss_func {kit['cell_lib']}\nwrite_verilog -noattr {cell_models}\n"
    with open(os.path.join(args.out, "cells.ys"), "w") as handle:
        handle.write(script)
    if run(["yosys", "-q", "-s", os.path.join(args.out, "cells.ys")], os.path.join(args.out, "cells.log")) != 0:
        fail(f"yosys could not model the cells, see {args.out}/cells.log")
    with open(cell_models) as handle:
        modelled = set(re.findall(r"^module (\w+)", handle.read(), re.M))
    used = {cell["type"] for cell in netlist.cells.values() if cell["type"].startswith("sg13g2_")}
    unmodelled = sorted(used - modelled - {"sg13g2_lgcp_1", "sg13g2_slgcp_1"})
    if unmodelled:
        fail(f"no Liberty model for {', '.join(unmodelled)}")

    # Build the shift bench with the cell and SRAM models
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    cycles = write_bench(bench, netlist, chains, args.seed)
    say(f"bench written, {cycles} shift cycles")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "scan_shift_tb", "--Mdir", os.path.join(args.out, "obj"),
               "-o", "scan_shift_tb", bench, netlist_path]
    for model in [cell_models, gate_models] + kit["sram_models"]:
        command += ["-v", model]
    started = time.time()
    say("building with verilator")
    if run(command, os.path.join(args.out, "build.log")) != 0:
        fail(f"verilator build failed, see {args.out}/build.log")
    say(f"built in {time.time() - started:.0f} s")

    # Shift from a random start state
    started = time.time()
    log = os.path.join(args.out, "shift.log")
    binary = os.path.join(args.out, "obj", "scan_shift_tb")
    status = run([binary, "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], log)
    say(f"simulated in {time.time() - started:.0f} s")
    results = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"RESULT chain (\d+) length (\d+) compared (\d+) errors (\d+)", line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            elif line.startswith("scan_shift: chain"):
                print(line.rstrip(), flush=True)
    if status != 0:
        fail(f"simulation exited with {status}, see {log}")
    bad = 0
    for chain in chains:
        result = results.get(chain["index"])
        if result is None:
            say(f"chain {chain['index']}: no result in {log}")
            bad += 1
            continue
        length, compared, errors = result
        state = "flushed" if errors == 0 and compared > 0 else "FAILED"
        say(f"chain {chain['index']}: length {length}, {compared} bits compared, {errors} wrong, {state}")
        if errors or compared == 0:
            bad += 1
    if bad:
        fail(f"{bad} chains do not shift")
    say(f"8 chains, {sum(c['length'] for c in chains)} flops shifted")
    say("PASS")


if __name__ == "__main__":
    main()
