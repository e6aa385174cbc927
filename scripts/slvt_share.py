#!/usr/bin/env python3
# Standard cells of a netlist or DEF by threshold flavour, against an SLVT ceiling

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

DECLARATION = re.compile(r"^(module|input|output|inout|wire|assign)\b")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)$", re.S)


class CountError(Exception):
    pass


def verilog_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", ";", text)
    masters = Counter()
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("module"):
            modules += 1
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CountError(f"cannot read statement '{statement[:60]}'")
        masters[match.group(1)] += 1
    if modules != 1:
        raise CountError(f"expected one flat module, found {modules}")
    return masters


def def_masters(text):
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CountError("no COMPONENTS section")
    masters = Counter()
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"^-\s+\S+\s+(\S+)", entry)
        if not match:
            raise CountError(f"cannot read component '{entry[:60]}'")
        masters[match.group(1)] += 1
    declared = int(section.group(1))
    if sum(masters.values()) != declared:
        raise CountError(f"COMPONENTS declares {declared} and lists {sum(masters.values())}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=25.0, help="SLVT ceiling, percent")
    parser.add_argument("--macro", action="append", default=["fakeram_256x128"],
                        help="macro master, left out of the count")
    arguments = parser.parse_args()

    try:
        path = Path(arguments.layout)
        text = path.read_text()
        masters = def_masters(text) if path.suffix == ".def" else verilog_masters(text)
        by_flavour = Counter()
        left_out = Counter()
        for master, count in masters.items():
            flavour = FLAVOUR.search(master)
            if master in arguments.macro:
                left_out["macros"] += count
            elif not flavour:
                raise CountError(f"{master} is neither a standard cell nor a listed macro")
            elif PHYSICAL.match(master):
                left_out["fill, decap and tap"] += count
            else:
                by_flavour[FLAVOUR_NAMES[flavour.group(1)]] += count
        cells = sum(by_flavour.values())
        if cells == 0:
            raise CountError("no standard cells")
    except (CountError, OSError, UnicodeDecodeError) as error:
        print(f"SLVT share: FAIL: {arguments.layout}: {error}", file=sys.stderr)
        sys.exit(1)

    print(f"Cells of {arguments.layout}")
    for name in ("LVT", "RVT", "SLVT"):
        print(f"  {name:<32} {by_flavour[name]:>8} {100.0 * by_flavour[name] / cells:7.2f}%")
    print(f"  {'standard cells':<32} {cells:>8}")
    for name, count in sorted(left_out.items()):
        print(f"  {name + ' (left out)':<32} {count:>8}")

    share = 100.0 * by_flavour["SLVT"] / cells
    verdict = "pass" if share <= arguments.limit else "FAIL"
    print(f"SLVT share {share:.2f}% of {cells} standard cells, limit {arguments.limit:g}%: {verdict}")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
