#!/usr/bin/env python3
# Cells added by hold repair in a flat netlist, counted by class

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import SCAN_FLOP, Netlist, NetlistError

HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^HB[1-4]xp67_ASAP7_75t_\w+$")
INPUT_BUFFER = re.compile(r"^input\d+$")
OUTPUT_BUFFER = re.compile(r"^output\d+$")
CLASSES = ("scan", "sram", "port", "other")


def hold_cells(netlist):
    cells = {name for name, master in netlist.cells.items()
             if HOLD_NAME.match(name) or HOLD_MASTER.match(master)}
    for name in sorted(cells):
        pins = netlist.pins[name]
        if "A" not in pins or "Y" not in pins:
            raise NetlistError(f"hold cell {name} ({netlist.cells[name]}) has no A or Y pin")
    return cells


def final_loads(netlist, name, hold):
    """Pins and output ports past the run of hold cells that starts at name."""
    loads, ports = [], []
    front = [netlist.pins[name]["Y"]]
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        ports += [port for port in netlist.net_ports.get(net, []) if netlist.ports[port] == "output"]
        for load, pin in netlist.loads.get(net, []):
            if load in hold:
                front.append(netlist.pins[load]["Y"])
            else:
                loads.append((load, pin))
    return loads, ports


def source(netlist, name, hold):
    """Input port or driving pin in front of the run of hold cells."""
    net = netlist.pins[name]["A"]
    for _ in range(len(hold) + 1):
        inputs = [port for port in netlist.net_ports.get(net, []) if netlist.ports[port] == "input"]
        if inputs:
            return inputs[0], None
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None, None
        driver, pin = drivers[0]
        if driver not in hold:
            return driver, pin
        net = netlist.pins[driver]["A"]
    raise NetlistError(f"hold cell {name} sits on a loop of hold cells")


def classify(netlist, loads, ports, start, start_pin, sram):
    if any(pin == "SI" and SCAN_FLOP.match(netlist.cells[load]) for load, pin in loads):
        return "scan"
    if any(netlist.cells[load] == sram for load, _ in loads):
        return "sram"
    from_port = start is not None and (start_pin is None or INPUT_BUFFER.match(start))
    if ports or any(OUTPUT_BUFFER.match(load) for load, _ in loads) or from_port:
        return "port"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat Verilog netlist of the routed layout")
    parser.add_argument("--max", type=int, help="most hold cells allowed")
    parser.add_argument("--report", help="table of every hold cell with its class, source and loads")
    parser.add_argument("--sram", default="fakeram_256x128", help="master of the SRAMs")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        if arguments.sram not in netlist.cells.values():
            raise NetlistError(f"no instance of {arguments.sram}")
        hold = hold_cells(netlist)
        rows = []
        unloaded = []
        for name in sorted(hold, key=lambda name: (len(name), name)):
            loads, ports = final_loads(netlist, name, hold)
            if not loads and not ports:
                unloaded.append(name)
                continue
            start, start_pin = source(netlist, name, hold)
            kind = classify(netlist, loads, ports, start, start_pin, arguments.sram)
            origin = "-" if start is None else start if start_pin is None else f"{start}/{start_pin}"
            ends = ports + [f"{load}/{pin}" for load, pin in loads]
            rows.append((name, netlist.cells[name], kind, origin, ends))
        if unloaded:
            raise NetlistError(f"hold cells that drive no load: {len(unloaded)}, such as {', '.join(unloaded[:3])}")
        if arguments.report:
            with open(arguments.report, "w") as report:
                report.write("instance\tcell\tclass\tsource\tloads\n")
                for name, master, kind, origin, ends in rows:
                    shown = " ".join(ends[:4]) + (f" (+{len(ends) - 4})" if len(ends) > 4 else "")
                    report.write(f"{name}\t{master}\t{kind}\t{origin}\t{shown}\n")
    except (NetlistError, OSError, UnicodeDecodeError, ValueError, KeyError, IndexError) as error:
        print(f"Hold cells: FAIL: {arguments.netlist}: {error}", file=sys.stderr)
        sys.exit(1)

    by_class = Counter(kind for _, _, kind, _, _ in rows)
    by_master = Counter(master for _, master, _, _, _ in rows)
    classes = ", ".join(f"{kind} {by_class[kind]}" for kind in CLASSES)
    masters = ", ".join(f"{master} {count}" for master, count in by_master.most_common())
    print(f"Hold cells: {len(rows)} ({classes}); {masters or 'none'}")

    if arguments.max is not None and len(rows) > arguments.max:
        print(f"Hold cells: FAIL: {len(rows)} hold cells, more than the limit of {arguments.max}")
        sys.exit(1)


if __name__ == "__main__":
    main()
