#!/usr/bin/env python3
# Standard cells of a netlist or DEF by threshold flavour, against an SLVT ceiling

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

DECLARATION = re.compile(r"^(module|input|output|inout|wire|assign)\b")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
BUS = re.compile(r"^(?:input|output|inout|wire)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\](.*)$", re.S)
ASSIGN = re.compile(r"^assign\s+(.*?)\s*=\s*(.*)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
BIT = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?")
CONSTANT = re.compile(r"\d*'[bodh][0-9a-fxz_]+|\d+", re.I)

UNIT = re.compile(r"^(u_[^.]+)\.")
LIBERTY = re.compile(r"^\s*(cell|pin|bus|pg_pin)\s*\(\s*\"?([^\s\")]+)\"?\s*\)|^\s*direction\s*:\s*(\w+)", re.M)


class CountError(Exception):
    pass


def verilog_statements(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    if not re.search(r"\bendmodule\b", text):
        raise CountError("no endmodule, the netlist is cut short")
    text = re.sub(r"\bendmodule\b", ";", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def verilog_instances(text):
    instances = []
    modules = 0
    for statement in verilog_statements(text):
        if statement.startswith("module"):
            modules += 1
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CountError(f"cannot read statement '{statement[:60]}'")
        instances.append((match.group(2).lstrip("\\"), match.group(1)))
    if modules != 1:
        raise CountError(f"expected one flat module, found {modules}")
    return instances


def def_instances(text):
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CountError("no COMPONENTS section")
    instances = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"^-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise CountError(f"cannot read component '{entry[:60]}'")
        instances.append((match.group(1).replace("\\", ""), match.group(2)))
    declared = int(section.group(1))
    if len(instances) != declared:
        raise CountError(f"COMPONENTS declares {declared} and lists {len(instances)}")
    return instances


def net_bits(expression, buses):
    bits = []
    for item in re.sub(r"[{}]", " ", expression).split(","):
        item = item.strip()
        if not item or CONSTANT.fullmatch(item):
            continue
        match = BIT.fullmatch(item)
        if not match:
            raise CountError(f"cannot read net '{item[:60]}'")
        name, first, last = match.groups()
        name = name.lstrip("\\")
        if first is None and name in buses:
            first, last = buses[name]
        if first is None:
            bits.append(name)
        else:
            first, last = int(first), int(last if last is not None else first)
            step = 1 if last >= first else -1
            bits.extend(f"{name}[{index}]" for index in range(first, last + step, step))
    return bits


def verilog_connections(text):
    buses = {}
    assigns = []
    connections = []
    for statement in verilog_statements(text):
        bus = BUS.match(statement)
        assign = ASSIGN.match(statement)
        instance = INSTANCE.match(statement)
        if bus:
            for name in bus.group(3).split(","):
                buses[name.strip().lstrip("\\")] = (bus.group(1), bus.group(2))
        elif assign:
            assigns.append(assign.groups())
        elif instance and not DECLARATION.match(statement):
            body = instance.group(3)
            if CONNECTION.sub("", body).replace(",", "").strip():
                raise CountError(f"instance {instance.group(2)} is not connected by pin name")
            connections.append(CONNECTION.findall(body))

    # Nets joined by an assign are one net
    alias = {}
    for left, right in assigns:
        left, right = net_bits(left, buses), net_bits(right, buses)
        if not right:
            continue
        if len(left) != len(right):
            raise CountError(f"cannot follow assign to {' '.join(left)[:60]}")
        for one, other in zip(left, right):
            while one in alias:
                one = alias[one]
            while other in alias:
                other = alias[other]
            if one != other:
                alias[one] = other

    def net(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    return [[(pin, [net(bit) for bit in net_bits(expression, buses)])
             for pin, expression in pins] for pins in connections]


def liberty_pins(folder):
    files = sorted(folder.glob("*.lib")) + sorted(folder.glob("*.lib.gz"))
    if not files:
        raise CountError(f"no Liberty files in {folder}")
    pins = {}
    for file in files:
        with (gzip.open(file, "rt") if file.suffix == ".gz" else open(file)) as stream:
            text = stream.read()
        cell = pin = None
        for keyword, name, direction in LIBERTY.findall(text):
            if keyword == "cell":
                cell, pin = name, None
                pins.setdefault(cell, {})
            elif keyword and cell:
                pin = re.sub(r"\[.*", "", name)
                pins[cell].setdefault(pin, "input")
            elif direction and cell and pin:
                pins[cell][pin] = direction
    return pins


def units_by_connectivity(instances, connections, pins, macros):
    unit = {}
    for index, (name, master) in enumerate(instances):
        named = UNIT.match(name)
        if named:
            unit[index] = named.group(1)
        elif master in macros:
            raise CountError(f"macro {name} has no unit in its name")

    # Cells each cell drives
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for index, (name, master) in enumerate(instances):
        if PHYSICAL.match(master):
            continue
        if master not in pins:
            raise CountError(f"{master} has no cell in the Liberty files")
        for pin, bits in connections[index]:
            if pin not in pins[master]:
                raise CountError(f"{master} has no pin {pin} (instance {name})")
            side = drivers if pins[master][pin] == "output" else loads
            for bit in bits:
                side[bit].append(index)
    fanout = defaultdict(list)
    for bit, cells in drivers.items():
        for cell in cells:
            fanout[cell].extend(loads.get(bit, ()))

    # Unnamed cells in depth-first post-order, loads ahead of drivers
    order = []
    seen = set()
    for start in range(len(instances)):
        if start in unit or start in seen:
            continue
        seen.add(start)
        stack = [(start, iter(fanout[start]))]
        while stack:
            cell, following = stack[-1]
            for load in following:
                if load not in unit and load not in seen:
                    seen.add(load)
                    stack.append((load, iter(fanout[load])))
                    break
            else:
                stack.pop()
                order.append(cell)

    # Named endpoints each unnamed cell reaches, one bit per endpoint
    endpoint = {cell: 1 << position for position, cell in enumerate(sorted(unit))}
    masks = defaultdict(int)
    for cell, bit in endpoint.items():
        masks[unit[cell]] |= bit
    reach = dict.fromkeys(order, 0)
    changed = True
    while changed:
        changed = False
        for cell in order:
            value = 0
            for load in fanout[cell]:
                value |= endpoint[load] if load in unit else reach[load]
            if value != reach[cell]:
                reach[cell] = value
                changed = True

    # Most endpoints wins, ties to the first name alphabetically
    for cell, value in reach.items():
        counts = sorted((-(value & mask).bit_count(), name) for name, mask in masks.items())
        unit[cell] = counts[0][1] if counts and counts[0][0] < 0 else "ports"
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=25.0, help="SLVT ceiling, percent")
    parser.add_argument("--sram", default="fakeram_256x128", help="master of the SRAMs, left out of the count")
    parser.add_argument("--macro", action="append", default=[],
                        help="another macro master, left out of the count")
    parser.add_argument("--by-unit", action="store_true",
                        help="also split the counted cells by unit, following the netlist's connections")
    parser.add_argument("--liberty-dir", type=Path,
                        default=Path("/opt/orfs/flow/platforms/asap7/lib/NLDM"),
                        help="folder of .lib and .lib.gz files giving the output pins")
    arguments = parser.parse_args()
    if arguments.by_unit and Path(arguments.layout).suffix == ".def":
        parser.error("--by-unit needs the flat Verilog netlist (.v), not a DEF")

    try:
        path = Path(arguments.layout)
        text = path.read_text()
        instances = def_instances(text) if path.suffix == ".def" else verilog_instances(text)
        macros = [arguments.sram] + arguments.macro
        if arguments.sram not in (master for _, master in instances):
            raise CountError(f"no instance of {arguments.sram}")
        by_flavour = Counter()
        counted = []
        left_out = Counter()
        for index, (name, master) in enumerate(instances):
            flavour = FLAVOUR.search(master)
            if master in macros:
                left_out["macros"] += 1
            elif not flavour:
                raise CountError(f"{master} is neither a standard cell nor a listed macro")
            elif PHYSICAL.match(master):
                left_out["fill, decap and tap"] += 1
            else:
                by_flavour[FLAVOUR_NAMES[flavour.group(1)]] += 1
                counted.append((index, FLAVOUR_NAMES[flavour.group(1)]))
        cells = sum(by_flavour.values())
        if cells == 0:
            raise CountError("no standard cells")

        by_unit = defaultdict(Counter)
        if arguments.by_unit:
            unit = units_by_connectivity(instances, verilog_connections(text),
                                         liberty_pins(arguments.liberty_dir), macros)
            for index, flavour in counted:
                by_unit[unit[index]][flavour] += 1
            by_unit["total"] = sum(by_unit.values(), Counter())
            if sum(by_unit["total"].values()) != cells:
                raise CountError(f"the units hold {sum(by_unit['total'].values())} of {cells} cells")
    except (CountError, OSError, EOFError, UnicodeDecodeError) as error:
        print(f"SLVT share: FAIL: {arguments.layout}: {error}", file=sys.stderr)
        sys.exit(1)

    print(f"Cells of {arguments.layout}")
    for name in ("LVT", "RVT", "SLVT"):
        print(f"  {name:<32} {by_flavour[name]:>8} {100.0 * by_flavour[name] / cells:7.2f}%")
    print(f"  {'standard cells':<32} {cells:>8}")
    for name, count in sorted(left_out.items()):
        print(f"  {name + ' (left out)':<32} {count:>8}")

    # Gates and repair buffers have no unit in their names. Each one is given
    # the unit of the registers and macros its outputs reach first.
    if arguments.by_unit:
        print(f"By unit  {'unit':<12} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'cells':>8} {'SLVT share':>11}")
        for name in sorted(by_unit, key=lambda name: (name == "total", name == "ports", name)):
            counts = by_unit[name]
            total = sum(counts.values())
            print(f"By unit  {name:<12} {counts['LVT']:>8} {counts['RVT']:>8} {counts['SLVT']:>8} "
                  f"{total:>8} {100.0 * counts['SLVT'] / total:10.2f}%")

    share = 100.0 * by_flavour["SLVT"] / cells
    verdict = "pass" if share <= arguments.limit else "FAIL"
    print(f"SLVT share {share:.2f}% of {cells} standard cells, limit {arguments.limit:g}%: {verdict}")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
