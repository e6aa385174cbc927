#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS layouts of the same block."""

import argparse
import csv
import multiprocessing
import sys

import klayout.db as kdb

# ASAP7 drawing layers (platform layer properties), base layers first
LAYERS = [
    ("well", 1), ("fin", 2), ("Gate", 7), ("Dummy", 8), ("GCut", 10), ("Active", 11),
    ("Nselect", 12), ("Pselect", 13), ("LIG", 16), ("LISD", 17), ("V0", 18),
    ("SDT", 88), ("SLVT", 97), ("LVT", 98), ("SRAMDRC", 99), ("SRAMVT", 110),
    ("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35), ("M4", 40),
    ("V4", 45), ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70), ("V7", 75),
    ("M8", 80), ("V8", 85), ("M9", 90), ("V9", 95),
]
BASE_LAYERS = [name for name, _ in LAYERS[:16]]


def top_cell(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask_diff: {path} has {len(tops)} top cells")
    return layout, tops[0]


def region(layout, cell, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return kdb.Region()
    result = kdb.Region(cell.begin_shapes_rec(index))
    result.merge()
    return result


LOADED = {}


def load(before, after):
    LOADED["before"] = top_cell(before)
    LOADED["after"] = top_cell(after)


def compare(entry):
    name, number, datatype = entry
    before, before_top = LOADED["before"]
    after, after_top = LOADED["after"]
    old = region(before, before_top, number, datatype)
    new = region(after, after_top, number, datatype)
    removed = old - new
    added = new - old
    dbu2 = before.dbu * before.dbu
    return {
        "layer": name,
        "gds": f"{number}/{datatype}",
        "area_before_um2": round(old.area() * dbu2, 3),
        "area_after_um2": round(new.area() * dbu2, 3),
        "added_um2": round(added.area() * dbu2, 4),
        "added_pieces": added.count(),
        "removed_um2": round(removed.area() * dbu2, 4),
        "removed_pieces": removed.count(),
    }


def def_section(path, name):
    text = open(path).read()
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        sys.exit(f"mask_diff: {path} has no {name} section")
    return text[start:end]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--held", default="",
                        help="comma-separated layers that must not differ; the base layers always")
    parser.add_argument("--datatype", type=int, default=0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--csv", help="table of the comparison")
    parser.add_argument("--defs", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="DEFs whose power grid (SPECIALNETS) and cells (COMPONENTS) must be equal")
    args = parser.parse_args()

    held = set(BASE_LAYERS) | {name for name in args.held.split(",") if name}
    unknown = held - {name for name, _ in LAYERS}
    if unknown:
        sys.exit(f"mask_diff: unknown layers {sorted(unknown)}")

    before, _ = top_cell(args.before)
    after, _ = top_cell(args.after)
    if before.dbu != after.dbu:
        sys.exit("mask_diff: the layouts have different database units")

    # one layer a task, the layouts read once in each worker
    entries = [(name, number, args.datatype) for name, number in LAYERS]
    with multiprocessing.Pool(args.jobs, initializer=load, initargs=(args.before, args.after)) as pool:
        rows = pool.map(compare, entries, chunksize=1)
    failed = []
    for row in rows:
        row["held"] = "yes" if row["layer"] in held else "no"
        row["same"] = "yes" if row["added_pieces"] == 0 and row["removed_pieces"] == 0 else "no"
        if row["held"] == "yes" and row["same"] == "no":
            failed.append(row["layer"])

    print(f"{'layer':8} {'held':5} {'same':5} {'added um2':>10} {'pieces':>7} {'removed um2':>12} {'pieces':>7}")
    for row in rows:
        print(f"{row['layer']:8} {row['held']:5} {row['same']:5} {row['added_um2']:>10} "
              f"{row['added_pieces']:>7} {row['removed_um2']:>12} {row['removed_pieces']:>7}")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
    if args.defs:
        for section in ("SPECIALNETS", "COMPONENTS"):
            same = def_section(args.defs[0], section) == def_section(args.defs[1], section)
            print(f"DEF {section}: {'equal' if same else 'DIFFERENT'}")
            if not same:
                failed.append(section)
    changed = [row["layer"] for row in rows if row["same"] == "no"]
    print(f"Masks: {len(changed)} of {len(rows)} layers differ ({' '.join(changed) or 'none'}); "
          f"held layers or DEF sections that differ: {' '.join(failed) or 'none'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
