#!/usr/bin/env python3
"""Tables of a metal-only ECO for its run record: the spare cells used, the
nets routed and the clock arrival at the leaves that gained flops."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import Netlist, NetlistError  # noqa: E402
from spare_cells import SpareError, read_def  # noqa: E402

SPARE = re.compile(r"^spare_(c\d+)_(\w+?)_(\d+)$")
WIDE = re.compile(r"^(clknet|scan_en)")


def sinks(path):
    latency = defaultdict(dict)
    rows = 0
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            if len(fields) != 4:
                raise SpareError(f"{path}: cannot read '{line[:60]}'")
            latency[fields[1]][fields[2]] = 1000.0 * float(fields[3])
            rows += 1
    if not rows:
        raise SpareError(f"{path}: no sink rows")
    return latency


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)), rule]
    lines += [" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="ECO map that names the used spares")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the ECO")
    parser.add_argument("--netlist", required=True, help="netlist of the ECO layout")
    parser.add_argument("--nets", required=True, help="file of the nets that the ECO routed")
    parser.add_argument("--before", required=True, help="sign-off timing folder of the start layout")
    parser.add_argument("--after", required=True, help="sign-off timing folder of the ECO layout")
    arguments = parser.parse_args()

    try:
        used = sorted(set(re.findall(r"\bspare_c\d+_\w+?_\d+\b", Path(arguments.map).read_text())))
        _, components = read_def(arguments.layout)
        netlist = Netlist(arguments.netlist)
        routed = Path(arguments.nets).read_text().split()
        if not used or not routed:
            raise SpareError("no used spares or no routed nets")

        # spares and the distance to the logic of release 2.0 that they join
        def centre(name):
            component = components[name]
            return component["x"], component["y"]

        rows = []
        for name in used:
            match = SPARE.match(name)
            if not match or name not in components:
                raise SpareError(f"{name} is not a placed spare cell")
            x, y = centre(name)
            joined = []
            for pin, net in sorted(netlist.pins[name].items()):
                if WIDE.match(net):
                    joined.append((pin, net, "-"))
                    continue
                others = [cell for cell, _ in netlist.loads.get(net, []) + netlist.drivers.get(net, [])
                          if cell != name and not cell.startswith("spare_")]
                if others:
                    distance = min(math.hypot(x - centre(cell)[0], y - centre(cell)[1]) for cell in others)
                    joined.append((pin, net, f"{distance:.1f}"))
            nearest = [float(entry[2]) for entry in joined if entry[2] != "-"]
            rows.append([name, netlist.cells[name], match.group(1), f"{x:.2f} {y:.2f}",
                         f"{min(nearest):.1f}" if nearest else "new logic only",
                         ", ".join(f"{pin}:{net}" for pin, net, _ in joined if not net.startswith("eco"))
                         or "-"])
        print("Spare cells used\n")
        print(table(["cell", "master", "cluster", "place (um)", "nearest 2.0 cell (um)",
                     "pins on nets of release 2.0"], rows))

        # nets routed
        print(f"\nNets routed: {len(routed)}\n")
        print(", ".join(routed))

        # clock arrival at the leaves that gained flops
        new_flops = [name for name in used if "_sdfh_" in name]
        print("\nClock arrival at the new flops and their leaves (ps, sign-off, mode func)\n")
        rows = []
        for corner in ("SS", "FF"):
            before = sinks(Path(arguments.before) / "func" / corner / "sta.tsv")
            after = sinks(Path(arguments.after) / "func" / corner / "sta.tsv")
            for flop in new_flops:
                clock_pin = netlist.pins[flop].get("CLK")
                clock = next((name for name, pins in after.items() if f"{flop}/CLK" in pins), None)
                if clock is None:
                    raise SpareError(f"{flop}/CLK has no clock arrival at {corner}")
                leaf = [cell for cell, pin in netlist.loads.get(clock_pin, []) if cell != flop]
                arrival = after[clock][f"{flop}/CLK"]
                mean_after = sum(after[clock].values()) / len(after[clock])
                leaf_before = [before[clock][f"{cell}/CLK"] for cell in leaf
                               if f"{cell}/CLK" in before[clock]]
                leaf_after = [after[clock][f"{cell}/CLK"] for cell in leaf if f"{cell}/CLK" in after[clock]]
                if not leaf_before or not leaf_after:
                    raise SpareError(f"no arrivals on the leaf of {flop}")
                shift = max(abs(after[clock][key] - before[clock][key])
                            for key in before[clock] if key in after[clock])
                rows.append([corner, flop, clock_pin, f"{arrival:.1f}", f"{arrival - mean_after:+.1f}",
                             f"{min(leaf_before):.1f} to {max(leaf_before):.1f}",
                             f"{min(leaf_after):.1f} to {max(leaf_after):.1f}", f"{shift:.1f}"])
        print(table(["corner", "flop", "leaf", "arrival", "from clock mean", "leaf before",
                     "leaf after", "largest shift, any sink"], rows))
    except (SpareError, NetlistError, OSError, KeyError, ValueError) as error:
        print(f"ECO report: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
