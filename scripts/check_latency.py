#!/usr/bin/env python3
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CLOCK_PINS, Netlist, kind

MAX_LATENCY = 4
MAX_LOOP = 7
TAPS = 9
ACCUMULATOR_BITS = 23
TAP = re.compile(r"^u_datapath\.u_taps\.u2_accumulator\[")
ERROR_SIGN = re.compile(r"^u_datapath\.u_taps\.(\S+\.)?err_sign_copy")
TAP_REGISTERS = TAPS * ACCUMULATOR_BITS
SIGN_REGISTERS = 4 * TAPS


def tap_index(name):
    """Synthesis gives an accumulator bit a tap and a bit index, or one index over all taps."""
    indices = [int(index) for index in re.findall(r"\[(\d+)\]", name)]
    return indices[0] if len(indices) > 1 else indices[0] // ACCUMULATOR_BITS


def stages(netlist, start_bits, targets):
    """Least number of registers from the start bits to each bit, and into each target register (0-1 search)."""
    distance = {bit: 0 for bit in start_bits}
    reached = {}
    queue = collections.deque(start_bits)
    while queue:
        bit = queue.popleft()
        here = distance[bit]
        for name, pin in netlist.loads.get(bit, []):
            cell_kind = kind(netlist.type_of(name))
            if cell_kind == "clock_gate" or pin in CLOCK_PINS:
                continue
            step = 1 if cell_kind == "register" else 0
            if step and targets(name):
                reached[name] = min(reached.get(name, here + 1), here + 1)
            for out in netlist.outputs(name):
                if distance.get(out, 1 << 30) > here + step:
                    distance[out] = here + step
                    if step:
                        queue.append(out)
                    else:
                        queue.appendleft(out)
    return distance, reached


def stages_to(netlist, targets):
    """Least number of registers from each register's output into a target register, the target included."""
    inputs = {}
    for name, cell in netlist.cells.items():
        if kind(cell["type"]) == "clock_gate":
            continue
        inputs[name] = [bit for pin, bits in cell["connections"].items()
                        if cell["port_directions"][pin] == "input" and pin not in CLOCK_PINS
                        for bit in bits if isinstance(bit, int)]
    distance = {}
    queue = collections.deque()
    for name in filter(targets, netlist.cells):
        for bit in inputs[name]:
            distance[bit] = 1
            queue.append(bit)
    found = {}
    while queue:
        bit = queue.popleft()
        here = distance[bit]
        if bit not in netlist.driver:
            continue
        name, _ = netlist.driver[bit]
        if name not in inputs:
            continue
        step = 0
        if kind(netlist.type_of(name)) == "register":
            found[name] = min(found.get(name, here), here)
            step = 1
        for source in inputs[name]:
            if distance.get(source, 1 << 30) > here + step:
                distance[source] = here + step
                if step:
                    queue.append(source)
                else:
                    queue.appendleft(source)
    return found


def main():
    path = sys.argv[1]
    netlist = Netlist(path, sys.argv[2])
    failed = False
    print(f"register stages, {path}")
    print(f"{'path':<44} {'stages':>8} {'limit':>6}")

    # SAMPLE TO RESIDUAL
    samples = [bit for bit in netlist.ports["smp_data"]["bits"] if isinstance(bit, int)]
    distance, _ = stages(netlist, samples, lambda name: False)
    residual = [distance.get(bit) for bit in netlist.ports["det_residual"]["bits"]]
    if None in residual:
        print(f"{residual.count(None)} bits of det_residual are not reached from smp_data")
        failed = True
    else:
        latency = max(residual)
        print(f"{'smp_data to det_residual':<44} {latency:>8} {MAX_LATENCY:>6}")
        failed |= latency > MAX_LATENCY

    # TAP LOOP
    taps = [name for name in netlist.cells if TAP.match(name)]
    signs = [name for name in netlist.cells if ERROR_SIGN.match(name)]
    for label, found, expected in (("tap accumulator", taps, TAP_REGISTERS), ("error-sign", signs, SIGN_REGISTERS)):
        if len(found) != expected:
            print(f"found {len(found)} {label} registers, not {expected}")
            failed = True
    forward = stages_to(netlist, lambda name: ERROR_SIGN.match(name))
    back = stages(netlist, [bit for name in signs for bit in netlist.outputs(name)], lambda name: TAP.match(name))[1]
    loops = {}
    for name in taps:
        if name in forward and name in back:
            tap = tap_index(name)
            if tap not in loops or sum(loops[tap][1]) > forward[name] + back[name]:
                loops[tap] = (name, (forward[name], back[name]))
    if len(loops) != TAPS:
        print(f"{TAPS - len(loops)} taps are on no loop through the error sign")
        failed = True
    for tap in sorted(loops):
        name, (to_sign, from_sign) = loops[tap]
        label = f"tap {tap} loop ({to_sign} to error sign, {from_sign} back)"
        print(f"{label:<44} {to_sign + from_sign:>8} {MAX_LOOP:>6}")
        failed |= to_sign + from_sign > MAX_LOOP

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
