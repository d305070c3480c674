#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# Net of a SAIF file: the array indices of an unpacked array stay bare, and a bit index is escaped
NET_NAME = re.compile(r"^(?P<base>[^\[\\]+)(?P<indices>(?:\[\d+\])*)(?:\\\[(?P<bit>\d+)\\\])?$")
TOKEN = re.compile(r"\(|\)|[^\s()]+")
TIMESCALE = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def parse(tokens):
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise ValueError("unbalanced parentheses in the SAIF file")
    return stack[0]


def read_saif(path, scope, unpack_arrays):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    tree = parse(TOKEN.findall(text))
    if len(tree) != 1 or tree[0][0] != "SAIFILE":
        sys.exit(f"{path}: not a SAIF file")
    header = {item[0]: item[1:] for item in tree[0][1:] if isinstance(item, list) and item[0] != "INSTANCE"}

    # DURATION
    match = re.fullmatch(r"(\d+)(fs|ps|ns|us)", "".join(header["TIMESCALE"]))
    if not match:
        sys.exit(f"{path}: unknown timescale {header['TIMESCALE']}")
    duration_ns = int(header["DURATION"][0]) * int(match.group(1)) * TIMESCALE[match.group(2)]

    # SIGNALS BELOW THE DESIGN SCOPE
    target = scope.split("/")
    signals = {}
    arrays = defaultdict(lambda: {"indices": set(), "bits": set(), "entries": {}})

    def walk(items, path):
        for item in items:
            if not isinstance(item, list) or not item:
                continue
            if item[0] == "INSTANCE":
                walk(item[2:], path + [item[1].replace("\\", "")])
            elif item[0] == "NET" and path[:len(target)] == target:
                prefix = "".join(part + "." for part in path[len(target):])
                for net in item[1:]:
                    counts = {field[0]: int(field[1]) for field in net[1:]}
                    entry = (counts["T1"] / (counts["T0"] + counts["T1"] + counts.get("TX", 0)), counts["TC"])
                    signals[prefix + net[0].replace("\\", "")] = entry
                    parts = NET_NAME.match(net[0])
                    if unpack_arrays and parts and parts.group("indices"):
                        key = prefix + parts.group("base")
                        index = tuple(int(number) for number in re.findall(r"\d+", parts.group("indices")))
                        bit = int(parts.group("bit")) if parts.group("bit") is not None else None
                        arrays[key]["indices"].add(index)
                        arrays[key]["bits"].add(bit)
                        arrays[key]["entries"][(index, bit)] = entry

    walk(tree[0][1:], [])
    if not signals:
        sys.exit(f"{path}: no signal below scope {scope}")

    # UNPACKED ARRAYS
    # Synthesis turns an unpacked array into one vector whose first element holds the highest bits, so
    # the last element's bit 0 is bit 0 of the vector, and each of its registers is named by that index
    aliases = 0
    for key, array in arrays.items():
        levels = len(next(iter(array["indices"])))
        dimensions = [max(index[level] for index in array["indices"]) + 1 for level in range(levels)]
        count = 1
        for size in dimensions:
            count *= size
        if count != len(array["indices"]) or any(min(index[level] for index in array["indices"]) for level in range(levels)):
            continue
        bits = array["bits"]
        low = 0 if None in bits else min(bits)
        width = 1 if None in bits else max(bits) - low + 1
        for (index, bit), entry in array["entries"].items():
            linear = 0
            for size, number in zip(dimensions, index):
                linear = linear * size + number
            name = f"{key}[{(count - 1 - linear) * width + (0 if bit is None else bit - low)}]"
            if name not in signals:
                signals[name] = entry
                aliases += 1
    print(f"{path}: {len(signals)} signal bits below {scope} ({aliases} by array index), {duration_ns:.1f} ns")
    return signals, duration_ns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scope", required=True)
    parser.add_argument("--rtl", required=True, help="SAIF file of the RTL run")
    parser.add_argument("--gates", help="SAIF file of the same run on the synthesized netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    signals, duration_ns = read_saif(args.rtl, args.scope, True)

    # The netlist's own nets come from the gate-level run, which must cover the same time and agree with
    # the RTL run on the nets that keep an RTL name. The two runs settle the reset differently and may
    # differ by a few toggles on a net, so 10 toggles and 1% are allowed.
    if args.gates:
        gates, gate_duration_ns = read_saif(args.gates, args.scope, False)
        if abs(gate_duration_ns - duration_ns) > 1e-6 * duration_ns:
            sys.exit(f"the runs last {duration_ns:.1f} ns and {gate_duration_ns:.1f} ns")
        common = [name for name in gates if name in signals]
        differ = [name for name in common if abs(gates[name][1] - signals[name][1]) > 10 + 0.01 * signals[name][1]]
        print(f"{len(common)} nets in both runs, {len(differ)} with toggle counts further apart")
        if not common or differ:
            sys.exit(f"the gate-level run disagrees with the RTL run, for example on {differ[:5]}")
        signals.update(gates)

    with open(args.output, "w") as out:
        out.write(f"duration_ns {duration_ns:.3f}\n")
        for name in sorted(signals):
            duty, toggles = signals[name]
            out.write(f"{name} {duty:.6f} {toggles}\n")


if __name__ == "__main__":
    main()
