#!/usr/bin/env python3
"""Leakage of the block by part, from sign-off's power runs.

Each argument is LABEL=FOLDER, a sign-off output folder whose power check
ran: FOLDER/report.json and FOLDER/power/instances.tsv. For each the script
prints the corner the power check names, the block's leakage, the SRAMs'
part (the kit's SRAM views are typical-only, so that part is the typical
figure at every corner), the standard cells' part by threshold voltage, and
the leakage of the SoC's two instances.

It fails when a file or the power check is missing, when a line of the
instance table cannot be read, when a cell is neither an SRAM nor an ASAP7
cell of a known threshold voltage, or when the instances do not add up to
sign-off's leakage figure within 0.1%.
"""

import argparse
import json
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SRAM = re.compile(r"^fakeram")
INSTANCES_IN_SOC = 2


def read(folder):
    with open(f"{folder}/report.json") as file:
        report = json.load(file)
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        raise ValueError(f"{folder}: the power check did not pass or did not run")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), None)
    match = re.search(r"corner (\S+)", total or "")
    if not match:
        raise ValueError(f"{folder}: no corner in the power check's total item")
    figure = report.get("figures", {}).get("leakage_power_mw")
    if figure is None:
        raise ValueError(f"{folder}: no leakage_power_mw figure")
    parts = {"SRAM": 0.0, "RVT": 0.0, "LVT": 0.0, "SLVT": 0.0}
    with open(f"{folder}/power/instances.tsv") as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ValueError(f"{folder}: instance table header is {header}")
        count = 0
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{folder}: line {number} has {len(fields)} fields")
            try:
                leakage = float(fields[4])
            except ValueError:
                raise ValueError(f"{folder}: line {number}: leakage {fields[4]!r}") from None
            cell = fields[1]
            flavour = CELL.search(cell)
            if SRAM.search(cell):
                parts["SRAM"] += leakage
            elif flavour:
                parts[FLAVOURS[flavour.group(1)]] += leakage
            else:
                raise ValueError(f"{folder}: line {number}: cell {cell} is of no known kind")
            count += 1
    if count == 0:
        raise ValueError(f"{folder}: the instance table is empty")
    summed = sum(parts.values()) * 1e3
    if abs(summed - figure) > 1e-3 * figure:
        raise ValueError(f"{folder}: instances add up to {summed:.4f} mW, sign-off gives {figure:.4f} mW")
    return match.group(1), figure, {name: value * 1e3 for name, value in parts.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER")
    arguments = parser.parse_args()
    rows = []
    try:
        for run in arguments.runs:
            label, separator, folder = run.partition("=")
            if not separator or not label or not folder:
                raise ValueError(f"argument {run!r} is not LABEL=FOLDER")
            rows.append((label, folder) + read(folder))
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"Leakage: FAIL: {error}")
        return 1
    print("Leakage in mW; the SRAM part is the kit's typical-only figure at every corner")
    print(f"{'run':<28} {'corner':<6} {'block':>7} {'SRAMs':>7} {'cells':>7} {'SLVT':>7} {'LVT':>7} {'RVT':>7} "
          f"{'x' + str(INSTANCES_IN_SOC):>7}  folder")
    for label, folder, corner, figure, parts in rows:
        cells = figure - parts["SRAM"]
        print(f"{label:<28} {corner:<6} {figure:7.3f} {parts['SRAM']:7.3f} {cells:7.3f} {parts['SLVT']:7.3f} "
              f"{parts['LVT']:7.3f} {parts['RVT']:7.3f} {INSTANCES_IN_SOC * figure:7.3f}  {folder}")
    print(f"Leakage: PASS: {len(rows)} runs read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
