#!/usr/bin/env python3
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, kind, liberty_files

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAIN_CLOCK = ["clk"] * 7 + ["ctl_clk"]
SYNCHRONIZER = re.compile(r"^u_(core|control)_reset\.")
EXTRA_CYCLES = 64
TIMEOUT_SECONDS = 1800


def successors(netlist, bit):
    """Scan inputs and scan_out bits behind a bit, through buffers and inverters, each with its inversion."""
    found = []
    stack = [(bit, 0)]
    seen = set()
    while stack:
        bit, inverted = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        port = netlist.port_of_bit.get(bit)
        if port and port[0] == "scan_out":
            found.append(("scan_out", port[1], inverted))
        for name, pin in netlist.loads.get(bit, []):
            cell_kind = kind(netlist.type_of(name))
            if cell_kind == "register" and pin == "SI":
                found.append((name, None, inverted))
            elif cell_kind in ("buffer", "inverter"):
                for out in netlist.outputs(name):
                    stack.append((out, inverted ^ (cell_kind == "inverter")))
    return found


def trace(netlist, chain):
    """Flops of one chain from scan_in to scan_out, its inversion and an error or None."""
    flops = []
    inverted = 0
    bit = netlist.ports["scan_in"]["bits"][chain]
    while True:
        where = flops[-1] if flops else f"scan_in[{chain}]"
        found = successors(netlist, bit)
        if len(found) != 1:
            return flops, inverted, f"{len(found)} scan successors after {where}"
        name, index, parity = found[0]
        inverted ^= parity
        if name == "scan_out":
            if index != chain:
                return flops, inverted, f"ends at scan_out[{index}]"
            return flops, inverted, None
        if name in flops:
            return flops, inverted, f"loops back to {name}"
        flops.append(name)
        pin = "QN" if "QN" in netlist.cells[name]["connections"] else "Q"
        inverted ^= pin == "QN"
        bit = netlist.pin_bits(name, pin)[0]


def clock_source(netlist, name):
    """The port that clocks a flop, through buffers, inverters and clock gates."""
    bit = netlist.pin_bits(name, "CLK")[0]
    while bit not in netlist.port_of_bit:
        if bit not in netlist.driver:
            return None
        cell, _ = netlist.driver[bit]
        cell_kind = kind(netlist.type_of(cell))
        if cell_kind == "clock_gate":
            bit = netlist.pin_bits(cell, "CLK")[0]
        elif cell_kind in ("buffer", "inverter"):
            bit = netlist.pin_bits(cell, "A")[0]
        else:
            return None
    return netlist.port_of_bit[bit][0]


def read_order(path):
    """Chain order as the flow reports it: a chain number and a flop name a line, from scan_in to scan_out."""
    order = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            order.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    return order


def write_models(netlist, path, work_dir):
    """Cell models from the kit's Liberty, with the clock gate and SRAM models of tb/models."""
    with open(path) as handle:
        text = handle.read()
    models = os.path.join(work_dir, "cells.v")
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in liberty_files(text) if "fakeram" not in lib]
    script.append(f"write_verilog -noattr {models}")
    subprocess.run(["yosys", "-q", "-p", "; ".join(script)], check=True, env=dict(os.environ, TMPDIR="/tmp"))
    with open(models) as handle:
        defined = set(re.findall(r"^module (\S+?)\s*\(", handle.read(), re.M))

    # Liberty gives the clock gate as a state table, which Yosys does not model
    with open(os.path.join(ROOT, "tb", "models", "ICGx1_ASAP7_75t_R.v")) as handle:
        gate = handle.read()
    extra = os.path.join(work_dir, "extra_cells.v")
    with open(extra, "w") as handle:
        for cell_type in sorted(set(re.findall(r"^\s*(\S+)\s+\S+\s*\(", text, re.M))):
            if cell_type in defined or cell_type in ("module", "fakeram_256x128"):
                continue
            if cell_type.startswith("ICG"):
                handle.write(gate.replace("ICGx1_ASAP7_75t_R", cell_type))
            elif re.match(r"(TAPCELL|FILLER|DECAP)", cell_type):
                handle.write(f"module {cell_type} ();\nendmodule\n")
    return [models, extra, os.path.join(ROOT, "tb", "models", "fakeram_256x128.v")]


def write_bench(netlist, work_dir, cycles, patterns):
    with open(os.path.join(work_dir, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(8))) + "\n")
    held = {"rst_n": "1'b1", "ctl_rst_n": "1'b1", "test_mode": "1'b1", "scan_en": "1'b1",
            "clk": "clk", "ctl_clk": "clk", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for name, port in netlist.ports.items():
        if name in held:
            connections.append(f".{name}({held[name]})")
        elif port["direction"] == "input":
            connections.append(f".{name}({len(port['bits'])}'d0)")
    bench = os.path.join(work_dir, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  reg [7:0] pattern [0:{cycles - 1}];
  integer cycle;

  iti_canceller dut ({", ".join(connections)});

  initial begin
    $readmemb("{work_dir}/pattern.mem", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #4 $display("OUT %b", scan_out);
      scan_in = pattern[cycle];
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $finish;
  end
endmodule
""")
    return bench


def main():
    path, work_dir, order_path = sys.argv[1], os.path.abspath(sys.argv[2]), sys.argv[3]
    netlist = Netlist(path, work_dir)
    errors = []

    # CHAIN TRACE
    chains = []
    for chain in range(8):
        flops, inverted, error = trace(netlist, chain)
        if error:
            errors.append(f"chain {chain}: {error}")
        chains.append((flops, inverted))

    # CLOCK DOMAINS AND COVERAGE
    on_chain = {}
    for chain, (flops, _) in enumerate(chains):
        for name in flops:
            on_chain[name] = chain
            source = clock_source(netlist, name)
            if source != CHAIN_CLOCK[chain]:
                errors.append(f"chain {chain}: {name} is clocked from {source}, not {CHAIN_CLOCK[chain]}")
            if SYNCHRONIZER.match(name):
                errors.append(f"chain {chain}: reset synchronizer flop {name} on the chain")
    unchained = sorted(name for name, cell in netlist.cells.items()
                       if kind(cell["type"]) == "register" and not cell["type"].startswith("fakeram")
                       and name not in on_chain and not SYNCHRONIZER.match(name))
    if unchained:
        errors.append(f"{len(unchained)} flops on no chain, first {unchained[0]}")

    # ORDER FROM THE FLOW
    if not os.path.exists(order_path):
        errors.append(f"no scan report at {order_path}")
    else:
        order = read_order(order_path)
        for chain, (flops, _) in enumerate(chains):
            expected = order.get(chain, [])
            if flops != expected:
                first = next((i for i, (a, b) in enumerate(zip(flops, expected)) if a != b), min(len(flops), len(expected)))
                errors.append(f"chain {chain}: netlist and scan report differ from position {first}")

    # SHIFT SIMULATION
    shifts = [None] * 8
    if all(flops for flops, _ in chains):
        cycles = max(len(flops) for flops, _ in chains) + EXTRA_CYCLES
        generator = random.Random(1)
        patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(8)]
        sources = write_models(netlist, path, work_dir) + [path, write_bench(netlist, work_dir, cycles, patterns)]
        binary = os.path.join(work_dir, "scan_shift.vvp")
        subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb"] + sources, check=True)
        run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=TIMEOUT_SECONDS, check=True)
        samples = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("OUT ")]
        if len(samples) != cycles:
            errors.append(f"simulation gave {len(samples)} of {cycles} samples")
        for chain, (flops, inverted) in enumerate(chains):
            length = len(flops)
            observed = [sample[7 - chain] for sample in samples[length:]]
            expected = [str(bit ^ inverted) for bit in patterns[chain][:len(observed)]]
            shifts[chain] = observed == expected and len(observed) > 0
            if not shifts[chain]:
                errors.append(f"chain {chain}: scan_out does not show scan_in {length} cycles later")

    # REPORT
    print(f"scan chains, {path}")
    print(f"{'chain':<6} {'clock':<8} {'flops':>6} {'inverts':>8} {'shift':>6}")
    for chain, (flops, inverted) in enumerate(chains):
        verdict = {None: "-", True: "ok", False: "wrong"}[shifts[chain]]
        print(f"{chain:<6} {CHAIN_CLOCK[chain]:<8} {len(flops):>6} {'yes' if inverted else 'no':>8} {verdict:>6}")
    for error in errors[:40]:
        print(error)
    if len(errors) > 40:
        print(f"{len(errors) - 40} more errors")
    print("FAIL" if errors else "PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
