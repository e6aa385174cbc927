#!/usr/bin/env python3
# Spare cell clusters of a routed layout

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import SCAN_FLOP, Netlist, NetlistError

SPARE_NAME = re.compile(r"^spare_([^_]+)_(.+)_(\d+)$")
TIE = re.compile(r"^TIE(LO|HI)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SHOWN = 20


class SpareError(Exception):
    pass


def read_lefs(folder):
    files = sorted(Path(folder).glob("*.lef"))
    if not files:
        raise SpareError(f"no LEF files in {folder}")
    macros = {}
    sites = {}
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^SITE\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites.setdefault(match.group(1), (float(size.group(1)), float(size.group(2))))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            if name in macros:
                continue
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not size or not kind:
                raise SpareError(f"{path.name}: MACRO {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                power = re.search(r"\bUSE\s+(POWER|GROUND)\b", pin.group(2))
                if direction and not power:
                    pins[pin.group(1)] = direction.group(1)
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))),
                            "class": kind.group(1), "pins": pins}
    return macros, sites


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise SpareError("no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    rows = []
    for line in re.findall(r"^ROW\s[^;]*;", text, re.M):
        match = re.match(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+"
                         r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", line)
        if not match:
            raise SpareError(f"cannot read '{line[:60]}'")
        name, site, x, y, across, up, step_x, step_y = match.groups()
        rows.append({"name": name, "site": site, "x": int(x) / scale, "y": int(y) / scale,
                     "across": int(across or 1), "up": int(up or 1),
                     "step": (int(step_x or 0) / scale, int(step_y or 0) / scale)})

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SpareError("no COMPONENTS section")
    components = {}
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"^-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise SpareError(f"cannot read component '{entry[:60]}'")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        status, x, y, orient = place.groups() if place else ("UNPLACED", 0, 0, "N")
        name = match.group(1).replace("\\", "")
        components[name] = {"master": match.group(2), "status": status,
                            "x": int(x) / scale, "y": int(y) / scale, "orient": orient}
    if len(components) != int(section.group(1)):
        raise SpareError(f"COMPONENTS declares {section.group(1)} and lists {len(components)}")
    return rows, components


def row_segment(row, sites):
    if row["site"] not in sites:
        raise SpareError(f"{row['name']}: site {row['site']} is in no LEF")
    width, height = sites[row["site"]]
    if row["up"] == 1:
        length = (row["across"] - 1) * row["step"][0] + width
        return "x", row["x"], row["x"] + length, row["y"] + height / 2
    if row["across"] == 1:
        length = (row["up"] - 1) * row["step"][1] + height
        return "y", row["y"], row["y"] + length, row["x"] + width / 2
    raise SpareError(f"{row['name']}: a row of {row['across']} by {row['up']} sites")


def crossing(first, second):
    return (second[1] - first[1]) / (first[0] - second[0])


def farthest_point(start, end, level, centres):
    """Point of the segment from start to end (at level on the other axis)
    that lies farthest from its nearest centre, with that distance.

    The squared distance to centre (a, b) is t^2 - 2 a t + a^2 + (level - b)^2,
    so the nearest centre along the segment follows the lower envelope of
    those lines, and the distance is largest at an end or a corner of it."""
    lines = sorted(((-2 * a, a * a + (level - b) ** 2) for a, b in centres),
                   key=lambda line: (-line[0], line[1]))
    hull = []
    for line in lines:
        if hull and hull[-1][0] == line[0]:
            continue
        while len(hull) >= 2 and crossing(hull[-2], hull[-1]) >= crossing(hull[-2], line):
            hull.pop()
        hull.append(line)
    points = [start, end] + [t for t in (crossing(a, b) for a, b in zip(hull, hull[1:])) if start < t < end]
    worst = (-1.0, start)
    for t in points:
        distance = min(math.hypot(t - a, level - b) for a, b in centres)
        worst = max(worst, (distance, t))
    return worst


def centre(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def net_drivers(netlist, net):
    found = [f"{name}/{pin}" for name, pin in netlist.drivers.get(net, [])]
    found += [f"port {port}" for port in netlist.net_ports.get(net, []) if netlist.ports[port] == "input"]
    if net.startswith("'"):
        found.append(f"constant {net[1:]}")
    return found


def check(arguments):
    macros, sites = read_lefs(arguments.lef_dir)
    rows, components = read_def(arguments.layout)
    netlist = Netlist(arguments.netlist)
    problems = []

    spares = {}
    for name in sorted(set(components) | set(netlist.cells)):
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            problems.append(f"{name} does not follow spare_<cluster>_<kind>_<n>")
        elif name not in components or name not in netlist.cells:
            problems.append(f"{name} is in the {'netlist' if name in netlist.cells else 'DEF'} only")
        elif components[name]["master"] != netlist.cells[name]:
            problems.append(f"{name} is {components[name]['master']} in the DEF "
                            f"and {netlist.cells[name]} in the netlist")
        elif components[name]["master"] not in macros:
            problems.append(f"{name}: master {components[name]['master']} is in no LEF")
        else:
            spares[name] = match.group(1)

    clusters = defaultdict(list)
    for name, cluster in spares.items():
        clusters[cluster].append(name)
    if not clusters:
        problems.append("no spare cells (no instance named spare_*), so no cluster")

    # placement
    loose = [name for name in spares if components[name]["status"] != "FIXED"]
    if loose:
        problems.append(f"{len(loose)} of {len(spares)} spare cells not FIXED, such as "
                        + ", ".join(f"{name} ({components[name]['status']})" for name in loose[:3]))

    # Spares that an ECO has used are wired like any other cell: no input on
    # a tie and every output loaded. The others keep their ties.
    used = set(arguments.used_cells)
    for name in sorted(used - set(spares)):
        problems.append(f"{name} is listed as used and is no spare cell of the layout")
    for name in sorted(used & set(spares)):
        master = netlist.cells[name]
        pins = netlist.pins[name]
        for pin, direction in sorted(macros[master]["pins"].items()):
            net = pins.get(pin)
            if net is None:
                problems.append(f"used spare {name}/{pin} is open")
            elif direction == "INPUT" and any(TIE.match(netlist.cells.get(driver.split("/")[0], ""))
                                              for driver in net_drivers(netlist, net)):
                problems.append(f"used spare {name}/{pin} is still on tie net {net}")
            elif direction == "OUTPUT" and not netlist.loads.get(net):
                problems.append(f"used spare {name}/{pin} drives no load")

    # ties and open outputs
    ties = {name for name in spares if TIE.match(netlist.cells[name])}
    for name in sorted(set(spares) - ties - used):
        master = netlist.cells[name]
        pins = netlist.pins[name]
        links = []
        first = len(problems)
        for pin, direction in sorted(macros[master]["pins"].items()):
            net = pins.get(pin)
            if direction == "INPUT":
                if net is None:
                    problems.append(f"{name}/{pin} is open")
                    continue
                drivers = net_drivers(netlist, net)
                tied = [driver.split("/")[0] for driver in drivers]
                if tied and all(driver in ties and spares[driver] == spares[name] for driver in tied):
                    continue
                if SCAN_FLOP.match(master) and pin == "SI":
                    links.append(f"SI from {', '.join(drivers[:2]) or 'nothing'}")
                shown = ", ".join(drivers[:3]) or "nothing"
                problems.append(f"{name}/{pin} is on net {net}, driven by {shown}, "
                                f"not by a tie cell of cluster {spares[name]}")
            elif direction == "OUTPUT" and net is not None:
                others = [f"{load}/{load_pin}" for load, load_pin in
                          netlist.loads.get(net, []) + netlist.drivers.get(net, [])
                          if (load, load_pin) != (name, pin)]
                others += [f"port {port}" for port in netlist.net_ports.get(net, [])]
                if others:
                    problems.append(f"{name}/{pin} drives net {net} ({', '.join(others[:3])})")
                scan_loads = [other for other in others if other.endswith("/SI")]
                if SCAN_FLOP.match(master) and scan_loads:
                    links.append(f"{pin} to {', '.join(scan_loads[:2])}")
        if links:
            problems.insert(first, f"spare flop {name} is in a scan chain ({'; '.join(links)})")

    # reach of the rows
    centroids = {}
    for cluster, names in clusters.items():
        points = [centre(components[name], macros) for name in names]
        centroids[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    reaches = []
    if centroids:
        if not rows:
            problems.append("the DEF has no ROW statements")
        for row in rows:
            axis, start, end, level = row_segment(row, sites)
            if axis == "x":
                centres = list(centroids.values())
            else:
                centres = [(y, x) for x, y in centroids.values()]
            distance, at = farthest_point(start, end, level, centres)
            reaches.append((distance, row["name"], (at, level) if axis == "x" else (level, at)))
    worst = max(reaches, default=None)
    far = [reach for reach in reaches if reach[0] > arguments.reach]
    if far:
        distance, name, (x, y) = worst
        problems.append(f"{len(far)} of {len(rows)} rows reach farther than {arguments.reach:g} um "
                        f"from every cluster, worst {name} at ({x:.2f}, {y:.2f}) um, {distance:.2f} um")

    # area share
    standard = 0.0
    spare_area = 0.0
    for name, component in components.items():
        master = macros.get(component["master"])
        if master is None:
            raise SpareError(f"master {component['master']} of {name} is in no LEF")
        if master["class"] != "CORE" or PHYSICAL.match(component["master"]):
            continue
        area = master["size"][0] * master["size"][1]
        standard += area
        if name in spares:
            spare_area += area
    if standard == 0:
        raise SpareError("no standard cells in the DEF")
    share = 100.0 * spare_area / standard
    if not arguments.min_share <= share <= arguments.max_share:
        problems.append(f"spare area {share:.2f}% of the standard-cell area, "
                        f"outside {arguments.min_share:g}% to {arguments.max_share:g}%")

    if used:
        kinds = sorted({SPARE_NAME.match(name).group(2) for name in spares})
        print("Spare cells used/left by cluster and kind:")
        print("  cluster " + " ".join(f"{kind:>7}" for kind in kinds))
        for cluster in sorted(clusters, key=lambda text: int(re.sub(r"\D", "", text) or 0)):
            counts = []
            for kind in kinds:
                names = [name for name in clusters[cluster] if SPARE_NAME.match(name).group(2) == kind]
                counts.append(f"{sum(name in used for name in names)}/{len(names) - sum(name in used for name in names)}")
            print(f"  {cluster:7} " + " ".join(f"{count:>7}" for count in counts))
        print(f"Spare cells: {len(used & set(spares))} used, {len(spares) - len(used & set(spares))} left")

    types = Counter(netlist.cells[name] for name in spares)
    listed = ", ".join(f"{master} {count}" for master, count in sorted(types.items())) or "none"
    reach = f"{worst[0]:.2f} um ({worst[1]})" if worst else "-"
    print(f"Spare cells: {len(clusters)} clusters, {len(spares)} cells ({listed}), "
          f"{spare_area:.2f} um2, {share:.2f}% of {standard:.1f} um2, worst row distance {reach}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("netlist", help="flat Verilog netlist of the same layout")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--reach", type=float, default=30.0, help="farthest row point from a cluster, um")
    parser.add_argument("--min-share", type=float, default=1.5, help="percent of the standard-cell area")
    parser.add_argument("--max-share", type=float, default=3.0, help="percent of the standard-cell area")
    parser.add_argument("--used", help="file naming the spare cells that an ECO uses (spare_* words)")
    arguments = parser.parse_args()
    arguments.used_cells = []
    if arguments.used:
        arguments.used_cells = sorted(set(re.findall(r"\bspare_c\d+_\w+?_\d+\b",
                                                     Path(arguments.used).read_text())))
        if not arguments.used_cells:
            print(f"Spare cells: FAIL: {arguments.used} names no spare cell", file=sys.stderr)
            sys.exit(1)

    try:
        problems = check(arguments)
    except (SpareError, NetlistError, OSError, UnicodeDecodeError, ValueError, KeyError, IndexError) as error:
        print(f"Spare cells: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    for problem in problems[:SHOWN]:
        print(f"Spare cells: FAIL: {problem}")
    if len(problems) > SHOWN:
        print(f"Spare cells: FAIL: {len(problems) - SHOWN} more problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
