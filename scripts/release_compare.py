#!/usr/bin/env python3
"""Before-and-after table of two whole sign-off runs of the block, with the
scan chains that the own check traced, as reStructuredText."""

import argparse
import json
import sys
from pathlib import Path


class CompareError(Exception):
    pass


def report(folder):
    path = Path(folder) / "report.json"
    data = json.loads(path.read_text())
    if not data.get("checks"):
        raise CompareError(f"{path} has no checks")
    return data


def figure(data, check, name, scale=1.0, digits=1):
    try:
        return f"{data['checks'][check]['figures'][name]['value'] * scale:.{digits}f}"
    except (KeyError, TypeError):
        raise CompareError(f"no figure {check}/{name}")


def status(data, check):
    if check not in data["checks"]:
        raise CompareError(f"no check {check}")
    return data["checks"][check]["status"]


def gate_slack(folder, corner, kind, pattern):
    """Worst slack in ps at the enable pins of clock gates, mode func."""
    path = Path(folder) / "timing" / "func" / corner / "sta.tsv"
    worst = None
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[2] != kind or fields[3] != "0":
            continue
        if pattern in fields[5] and fields[5].endswith("/ENA"):
            value = 1000.0 * float(fields[4])
            worst = value if worst is None else min(worst, value)
    if worst is None:
        raise CompareError(f"{path}: no {kind} slack at a clock gate matching {pattern}")
    return f"{worst:.1f}"


def chains(path):
    rows = [line.split() for line in Path(path).read_text().splitlines() if line.strip()]
    if len(rows) != 16:
        raise CompareError(f"{path}: {len(rows)} chains")
    lengths = {int(chain): (int(length), int(inverts)) for chain, length, inverts in rows}
    core = sorted({lengths[chain][0] for chain in range(15)})
    return (f"0-14: {core[0]} to {core[-1]}; 5: {lengths[5][0]}"
            f"{' (inverting)' if lengths[5][1] else ''}; 15: {lengths[15][0]}"
            f"{' (inverting)' if lengths[15][1] else ''}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="sign-off folder of the first layout")
    parser.add_argument("after", help="sign-off folder of the second layout")
    parser.add_argument("--chains", nargs=2, required=True, metavar=("BEFORE", "AFTER"),
                        help="chains.txt of make scan-sim for each layout")
    parser.add_argument("--names", nargs=2, default=("Before", "After"))
    arguments = parser.parse_args()

    try:
        runs = [report(arguments.before), report(arguments.after)]
        folders = [arguments.before, arguments.after]
        rows = []
        for mode in ("func", "shift"):
            for kind in ("setup", "hold"):
                for corner in ("SS", "FF"):
                    rows.append((f"{kind.capitalize()}, {mode}, {corner} (ps)",
                                 [figure(run, "slack", f"{kind}_slack_{mode}_{corner}_ns", 1000)
                                  for run in runs]))
        rows.append(("Clock gate enables, setup SS / hold FF (ps)",
                     [f"{gate_slack(folder, 'SS', 'setup', '')} / {gate_slack(folder, 'FF', 'hold', '')}"
                      for folder in folders]))
        rows.append(("SRAM clock gates, setup SS / hold FF (ps)",
                     [f"{gate_slack(folder, 'SS', 'setup', 'u_gate_sram')} / "
                      f"{gate_slack(folder, 'FF', 'hold', 'u_gate_sram')}" for folder in folders]))
        rows.append(("Power at the workload (mW)", [figure(run, "power", "power_mw", 1, 3) for run in runs]))
        rows.append(("of it SRAMs, clock, sequential, combinational, leakage (mW)",
                     [", ".join(figure(run, "power", name, 1, 2) for name in
                                ("macro_power_mw", "clock_power_mw", "sequential_power_mw",
                                 "combinational_power_mw", "leakage_power_mw")) for run in runs]))
        rows.append(("Static drop (%)", [figure(run, "ir", "ir_drop_pct", 1, 2) for run in runs]))
        rows.append(("DRC violations", [figure(run, "drc", "drc_violations", 1, 0) for run in runs]))
        rows.append(("LVS", [status(run, "lvs") for run in runs]))
        rows.append(("Clock skew at the registers, ports (ps, SS)",
                     [f"{figure(run, 'clocks', 'clock_skew_ns', 1000)}, "
                      f"{figure(run, 'clocks', 'port_skew_ns', 1000)}" for run in runs]))
        rows.append(("Mean clock arrival core_clk / apb_clk, SS (ps)",
                     [f"{figure(run, 'clocks', 'clock_arrival_core_clk_func_SS_ns', 1000)} / "
                      f"{figure(run, 'clocks', 'clock_arrival_apb_clk_func_SS_ns', 1000)}" for run in runs]))
        rows.append(("Placed cells, cell area (um²)",
                     [f"{figure(run, 'placement', 'placed_cells', 1, 0)}, "
                      f"{figure(run, 'placement', 'cell_area_um2', 1, 1)}" for run in runs]))
        rows.append(("Wire (um), vias", [f"{figure(run, 'routing', 'wire_length_um', 1, 0)}, "
                                         f"{figure(run, 'routing', 'vias', 1, 0)}" for run in runs]))
        rows.append(("Scan chains (flops)", [chains(path) for path in arguments.chains]))
    except (CompareError, OSError, ValueError, json.JSONDecodeError) as error:
        print(f"Compare: FAIL: {error}", file=sys.stderr)
        return 1

    print(".. list-table::\n   :header-rows: 1\n")
    print(f"   * - Figure\n     - {arguments.names[0]}\n     - {arguments.names[1]}")
    for name, values in rows:
        print(f"   * - {name}")
        for value in values:
            print(f"     - {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
