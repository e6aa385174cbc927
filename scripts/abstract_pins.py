#!/usr/bin/env python3
"""Pins and obstructions of a derivative's abstract compared with the base's."""

import argparse
import sys

TOLERANCE = 0.0005
EDGES = ["west", "east", "north", "south"]


class LefError(Exception):
    pass


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise LefError(f"{path}:{line_number}: {text!r} is no number") from None


def read_pin(lines, start, name, path):
    pin = {"direction": None, "use": "SIGNAL", "ports": 0, "shapes": [], "empty_ports": 0, "line": start}
    layer = None
    in_port = False
    index = start
    while index < len(lines):
        line_number = index + 1
        words = lines[index].split()
        index += 1
        if not words or words[0].startswith("#"):
            continue
        if words == ["END", name]:
            if in_port:
                raise LefError(f"{path}:{line_number}: pin {name} ends inside a PORT")
            return pin, index
        if words == ["PORT"] and not in_port:
            in_port = True
            layer = None
            pin["ports"] += 1
            shapes_before_port = len(pin["shapes"])
        elif words == ["END"] and in_port:
            in_port = False
            if len(pin["shapes"]) == shapes_before_port:
                pin["empty_ports"] += 1
        elif len(words) == 3 and words[0] == "DIRECTION" and words[2] == ";" and not in_port:
            pin["direction"] = words[1]
        elif len(words) == 3 and words[0] == "USE" and words[2] == ";" and not in_port:
            pin["use"] = words[1]
        elif len(words) == 3 and words[0] == "LAYER" and words[2] == ";" and in_port:
            layer = words[1]
        elif len(words) == 6 and words[0] == "RECT" and words[5] == ";" and in_port and layer:
            x0, y0, x1, y1 = (number(word, path, line_number) for word in words[1:5])
            pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        else:
            raise LefError(f"{path}:{line_number}: cannot read line of pin {name}: {lines[index - 1].strip()}")
    raise LefError(f"{path}: pin {name} has no END {name}")


def read_obstructions(lines, start, path):
    shapes = []
    layer = None
    index = start
    while index < len(lines):
        line_number = index + 1
        words = lines[index].split()
        index += 1
        if not words or words[0].startswith("#"):
            continue
        if words == ["END"]:
            return shapes, index
        if len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
            layer = words[1]
        elif len(words) == 6 and words[0] == "RECT" and words[5] == ";" and layer:
            x0, y0, x1, y1 = (number(word, path, line_number) for word in words[1:5])
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        else:
            raise LefError(f"{path}:{line_number}: cannot read line of OBS: {lines[index - 1].strip()}")
    raise LefError(f"{path}: OBS has no END")


def read_lef(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}") from None
    except UnicodeDecodeError:
        raise LefError(f"cannot read {path}: not a text file") from None

    macros = []
    size = None
    pins = {}
    obstructions = None
    index = 0
    while index < len(lines):
        line_number = index + 1
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            macros.append(words[1])
        elif words[0] == "SIZE":
            if size is not None:
                raise LefError(f"{path}:{line_number}: SIZE given twice")
            if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                raise LefError(f"{path}:{line_number}: cannot read SIZE: {lines[index - 1].strip()}")
            size = (number(words[1], path, line_number), number(words[3], path, line_number))
        elif words[0] == "ORIGIN":
            if len(words) != 4 or words[3] != ";" or any(number(word, path, line_number) != 0 for word in words[1:3]):
                raise LefError(f"{path}:{line_number}: only ORIGIN 0 0 is read: {lines[index - 1].strip()}")
        elif words[0] == "PIN":
            if len(words) != 2:
                raise LefError(f"{path}:{line_number}: cannot read PIN line: {lines[index - 1].strip()}")
            name = words[1]
            if name in pins:
                raise LefError(f"{path}:{line_number}: pin {name} given twice")
            pins[name], index = read_pin(lines, index, name, path)
        elif words[0] == "OBS":
            if words != ["OBS"] or obstructions is not None:
                raise LefError(f"{path}:{line_number}: cannot read OBS line or OBS given twice")
            obstructions, index = read_obstructions(lines, index, path)

    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} MACROs, expected exactly one")
    if size is None:
        raise LefError(f"{path}: no SIZE")

    # signal pins each one shape, supply pins any number of straps
    signals = {}
    supplies = {}
    for name, pin in pins.items():
        if not pin["shapes"]:
            raise LefError(f"{path}:{pin['line']}: pin {name} has no RECT")
        if pin["use"] in ("POWER", "GROUND"):
            if pin["empty_ports"]:
                raise LefError(f"{path}:{pin['line']}: supply pin {name} has a PORT without RECT")
            supplies[name] = pin
            continue
        if pin["direction"] is None:
            raise LefError(f"{path}:{pin['line']}: pin {name} has no DIRECTION")
        if pin["ports"] != 1 or len(pin["shapes"]) != 1:
            raise LefError(f"{path}:{pin['line']}: pin {name} has {pin['ports']} PORTs and "
                           f"{len(pin['shapes'])} RECTs, expected one of each")
        signals[name] = pin
    if not signals:
        raise LefError(f"{path}: no signal pins")
    if not supplies:
        raise LefError(f"{path}: no POWER or GROUND pins")
    return {"path": path, "macro": macros[0], "size": size, "pins": signals,
            "supplies": supplies, "obstructions": obstructions or []}


def near(a, b):
    return abs(a - b) <= TOLERANCE


def edge_of(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    if x0 < -TOLERANCE or y0 < -TOLERANCE or x1 > width + TOLERANCE or y1 > height + TOLERANCE:
        return None, "lies outside the die"
    touched = [edge for edge, on in zip(EDGES, (near(x0, 0), near(x1, width), near(y1, height), near(y0, 0))) if on]
    if not touched:
        return None, "lies on no edge"
    if len(touched) > 1:
        return None, f"touches the {' and '.join(touched)} edges"
    return touched[0], None


def text(shape):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} {x0:g} {y0:g} {x1:g} {y1:g}"


def compare(base, derived, north_south):
    differences = []
    failed = set()

    # names, directions and edges
    base_names = set(base["pins"])
    derived_names = set(derived["pins"])
    for name in sorted(base_names - derived_names):
        differences.append(f"{name}: missing from {derived['path']}")
    for name in sorted(derived_names - base_names):
        differences.append(f"{name}: not in {base['path']}")

    edges = {}
    for lef in (base, derived):
        edges[lef["path"]] = {}
        for name, pin in sorted(lef["pins"].items()):
            edge, problem = edge_of(pin["shapes"][0], lef["size"])
            edges[lef["path"]][name] = edge
            if problem:
                differences.append(f"{name}: {text(pin['shapes'][0])} {problem} of {lef['path']}")
                failed.add(name)

    base_width = base["size"][0]
    derived_width = derived["size"][0]
    common = sorted(base_names & derived_names)
    for name in common:
        base_pin = base["pins"][name]
        derived_pin = derived["pins"][name]
        base_shape = base_pin["shapes"][0]
        derived_shape = derived_pin["shapes"][0]
        base_edge = edges[base["path"]][name]
        derived_edge = edges[derived["path"]][name]
        found = []

        if (base_pin["direction"], base_pin["use"]) != (derived_pin["direction"], derived_pin["use"]):
            found.append(f"{base_pin['direction']} {base_pin['use']} in the base, "
                         f"{derived_pin['direction']} {derived_pin['use']} in the derivative")
        if base_edge and derived_edge and base_edge != derived_edge:
            found.append(f"{base_edge} edge in the base, {derived_edge} in the derivative")
        if base_shape[0] != derived_shape[0]:
            found.append(f"layer {base_shape[0]} in the base, {derived_shape[0]} in the derivative")

        base_size = (base_shape[3] - base_shape[1], base_shape[4] - base_shape[2])
        derived_size = (derived_shape[3] - derived_shape[1], derived_shape[4] - derived_shape[2])
        if not (near(base_size[0], derived_size[0]) and near(base_size[1], derived_size[1])):
            found.append(f"size {base_size[0]:.4g} x {base_size[1]:.4g} in the base, "
                         f"{derived_size[0]:.4g} x {derived_size[1]:.4g} in the derivative")

        if base_edge == derived_edge == "west":
            if not all(near(a, b) for a, b in zip(base_shape[1:], derived_shape[1:])):
                found.append(f"rectangle {text(base_shape)} in the base, {text(derived_shape)} in the derivative")
        elif base_edge == derived_edge == "east":
            if not (near(base_shape[2], derived_shape[2]) and near(base_shape[4], derived_shape[4])):
                found.append(f"rows y {base_shape[2]:g} to {base_shape[4]:g} in the base, "
                             f"{derived_shape[2]:g} to {derived_shape[4]:g} in the derivative")
            base_inset = base_width - base_shape[1]
            derived_inset = derived_width - derived_shape[1]
            if not near(base_inset, derived_inset):
                found.append(f"reaches {base_inset:.4g} um in from the east edge in the base, "
                             f"{derived_inset:.4g} um in the derivative")
        elif base_edge == derived_edge and north_south == "same":
            if not (near(base_shape[1], derived_shape[1]) and near(base_shape[3], derived_shape[3])):
                found.append(f"x {base_shape[1]:g} to {base_shape[3]:g} in the base, "
                             f"{derived_shape[1]:g} to {derived_shape[3]:g} in the derivative")

        for problem in found:
            differences.append(f"{name}: {problem}")
        if found:
            failed.add(name)

    # order along the north and south edges
    for edge in ("north", "south"):
        both = [name for name in common
                if edges[base["path"]][name] == edge and edges[derived["path"]][name] == edge]
        sequences = []
        for lef in (base, derived):
            centre = {name: (lef["pins"][name]["shapes"][0][1] + lef["pins"][name]["shapes"][0][3]) / 2 for name in both}
            sequences.append(sorted(both, key=lambda name: (centre[name], name)))
        base_order, derived_order = sequences
        moved = [position for position in range(len(both)) if base_order[position] != derived_order[position]]
        if moved:
            first = moved[0]
            differences.append(f"{edge} edge order differs first at position {first + 1} of {len(both)}: "
                               f"{base_order[first]} in the base, {derived_order[first]} in the derivative "
                               f"({len(moved)} positions differ)")
            failed.update(base_order[position] for position in moved)

    # one line per edge, counted over the base's pins
    checked = {
        "west": "rectangles, layers",
        "east": "rows, layers, sizes, distance from the east edge",
        "north": "order, layers, sizes" + (", x" if north_south == "same" else ""),
        "south": "order, layers, sizes" + (", x" if north_south == "same" else ""),
    }
    for edge in EDGES:
        names = [name for name, found_edge in edges[base["path"]].items() if found_edge == edge]
        kept = [name for name in names
                if name in derived_names and edges[derived["path"]][name] == edge and name not in failed]
        print(f"Abstract pins: {edge} {len(kept)} of {len(names)} kept ({checked[edge]})")
    return differences


def strap_text(shape):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} x {x0:g} to {x1:g}, y {y0:g} to {y1:g}"


def same_shape(a, b):
    return a[0] == b[0] and all(near(p, q) for p, q in zip(a[1:], b[1:]))


def compare_supplies(base, derived):
    differences = []
    derived_width, derived_height = derived["size"]
    base_nets = base["supplies"]
    derived_nets = derived["supplies"]
    for name in sorted(derived_nets.keys() - base_nets.keys()):
        differences.append(f"{name}: supply net not in {base['path']}")

    for name in sorted(base_nets):
        base_pin = base_nets[name]
        inside = [shape for shape in base_pin["shapes"]
                  if shape[1] >= -TOLERANCE and shape[3] <= derived_width + TOLERANCE]
        head = f"Abstract pins: {name} {len(inside)} of {len(base_pin['shapes'])} base straps inside the outline"
        if name not in derived_nets:
            differences.append(f"{name}: supply net missing from {derived['path']}")
            print(f"{head}, net missing")
            continue
        derived_pin = derived_nets[name]
        if (base_pin["direction"], base_pin["use"]) != (derived_pin["direction"], derived_pin["use"]):
            differences.append(f"{name}: {base_pin['direction']} {base_pin['use']} in the base, "
                               f"{derived_pin['direction']} {derived_pin['use']} in the derivative")

        # exact matches first, then pair what is left by overlap in x
        extra = list(derived_pin["shapes"])
        missing = []
        for shape in inside:
            match = next((other for other in extra if same_shape(shape, other)), None)
            if match is None:
                missing.append(shape)
            else:
                extra.remove(match)
        moved = []
        for shape in list(missing):
            match = next((other for other in extra
                          if other[0] == shape[0] and other[1] < shape[3] and other[3] > shape[1]), None)
            if match is not None:
                moved.append((shape, match))
                missing.remove(shape)
                extra.remove(match)

        for shape in missing:
            differences.append(f"{name}: strap {strap_text(shape)} missing")
        for shape, match in moved:
            differences.append(f"{name}: strap {strap_text(shape)} moved to {strap_text(match)}")
        for shape in extra:
            outside = (shape[1] < -TOLERANCE or shape[2] < -TOLERANCE
                       or shape[3] > derived_width + TOLERANCE or shape[4] > derived_height + TOLERANCE)
            differences.append(f"{name}: extra strap {strap_text(shape)}"
                               + (" outside the outline" if outside else ""))

        kept = len(inside) - len(missing) - len(moved)
        if kept == len(inside) and not extra:
            print(f"{head}, all kept")
        else:
            counts = [f"{kept} kept"] + [f"{len(group)} {label}" for group, label in
                                         ((missing, "missing"), (moved, "moved"), (extra, "extra")) if group]
            print(f"{head}, {', '.join(counts)}")
    return differences


def grid(value):
    return round(value / (2 * TOLERANCE))


def covers_outline(shapes, size):
    # Split the outline at every rectangle edge and look for a cell that no rectangle holds.
    width, height = (grid(value) for value in size)
    boxes = [(max(grid(x0), 0), max(grid(y0), 0), min(grid(x1), width), min(grid(y1), height))
             for _, x0, y0, x1, y1 in shapes]
    boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({0, width} | {value for box in boxes for value in (box[0], box[2]) if 0 < value < width})
    ys = sorted({0, height} | {value for box in boxes for value in (box[1], box[3]) if 0 < value < height})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(box[0] <= left and box[2] >= right and box[1] <= bottom and box[3] >= top for box in boxes):
                return False
    return True


def compare_obstructions(base, derived):
    differences = []
    layers = {}
    for lef in (base, derived):
        layers[lef["path"]] = {}
        for shape in lef["obstructions"]:
            layers[lef["path"]].setdefault(shape[0], []).append(shape)

    # A derivative that keeps the base's OBS unchanged covers its outline but reaches past it.
    for lef in (base, derived):
        width, height = lef["size"]
        for shape in lef["obstructions"]:
            if (shape[1] < -TOLERANCE or shape[2] < -TOLERANCE
                    or shape[3] > width + TOLERANCE or shape[4] > height + TOLERANCE):
                differences.append(f"OBS {text(shape)} lies outside the die of {lef['path']}")

    full = [layer for layer, shapes in layers[base["path"]].items() if covers_outline(shapes, base["size"])]
    if not full:
        raise LefError(f"{base['path']}: no OBS layer covers the whole outline")
    width, height = derived["size"]
    kept = 0
    for layer in full:
        shapes = layers[derived["path"]].get(layer)
        if not shapes:
            differences.append(f"OBS {layer}: missing from {derived['path']}")
        elif not covers_outline(shapes, derived["size"]):
            differences.append(f"OBS {layer}: does not cover the whole outline 0 0 {width:g} {height:g}")
        else:
            kept += 1
    print(f"Abstract pins: OBS over the whole outline on {kept} of {len(full)} base layers ({', '.join(full)})")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip())
    parser.add_argument("base", metavar="BASE_LEF")
    parser.add_argument("derived", metavar="DERIVED_LEF")
    parser.add_argument("--north-south", choices=["same", "order"], default="order",
                        help="north and south pins keep their order (default) or also their x")
    arguments = parser.parse_args()

    try:
        base = read_lef(arguments.base)
        derived = read_lef(arguments.derived)
    except LefError as error:
        print(f"Abstract pins: FAIL: {error}")
        return 1

    print(f"Abstract pins: base {base['macro']} {base['size'][0]:g} x {base['size'][1]:g} um, "
          f"{len(base['pins'])} signal pins; derivative {derived['macro']} "
          f"{derived['size'][0]:g} x {derived['size'][1]:g} um, {len(derived['pins'])} signal pins")
    differences = compare(base, derived, arguments.north_south)
    differences += compare_supplies(base, derived)
    try:
        differences += compare_obstructions(base, derived)
    except LefError as error:
        print(f"Abstract pins: FAIL: {error}")
        return 1
    for difference in differences:
        print(f"  {difference}")
    if differences:
        print(f"Abstract pins: FAIL: {len(differences)} difference{'' if len(differences) == 1 else 's'}")
        return 1
    print("Abstract pins: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
