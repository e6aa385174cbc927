#!/usr/bin/env python3
# SRAM clock edges against the SRAM enable, from sign-off's workload activity

import argparse
import math
import re
import sys
from pathlib import Path

SRAM_CLOCK = re.compile(r"^(u_coef\.u_sram(\w+)\.u_macro)\.clk$")
CLOCK = "core_clk"
RELATIVE = 0.02
FLOOR = 0.00001

ENTRY = re.compile(r'^set\s+"::so::activity\((.+)\)"\s+\{\s*(\S+)\s+(\S+)\s*\}\s*$')


class ActivityError(Exception):
    pass


def read_activity(path):
    """Toggle rate and duty of every pin and port in the file."""
    activity = {}
    depth = 0
    for number, line in enumerate(Path(path).read_text().split("\n"), 1):
        stripped = line.strip()

        # The file ends with the loop that applies the figures in the timer.
        # Skip that block by its braces.
        if depth or stripped.startswith("foreach "):
            depth += line.count("{") - line.count("}")
            continue
        if not stripped or stripped.startswith("#"):
            continue

        match = ENTRY.match(stripped)
        if not match:
            raise ActivityError(f"line {number}: cannot read '{stripped[:60]}'")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise ActivityError(f"line {number}: cannot read the figures of {name}") from None
        if not (math.isfinite(rate) and rate >= 0 and 0 <= duty <= 1):
            raise ActivityError(f"line {number}: {name} has rate {rate} and duty {duty}")
        activity[name] = (rate, duty)
    if depth:
        raise ActivityError("the file ends inside a block")
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="workload activity of the final netlist (Tcl)")
    parser.add_argument("--netlist", help="flat netlist of the same layout, whose SRAMs must all be in the activity")
    parser.add_argument("--sram", default="fakeram_256x128", help="master of the SRAMs in --netlist")
    arguments = parser.parse_args()

    try:
        activity = read_activity(arguments.activity)
        if arguments.netlist:
            instance = re.compile(rf"^\s*{re.escape(arguments.sram)}\s+\\?(u_coef\.u_sram(\w+)\.u_macro)\s", re.M)
            found = instance.finditer(Path(arguments.netlist).read_text())
        else:
            found = filter(None, map(SRAM_CLOCK.match, activity))
        srams = sorted((match.group(2), match.group(1)) for match in found)
        if not srams:
            raise ActivityError(f"no instance of {arguments.sram} in {arguments.netlist}" if arguments.netlist
                                else "no SRAM clock pin u_coef.u_sram<n>.u_macro.clk")
        needed = [CLOCK] + [f"{sram}.{pin}" for _, sram in srams for pin in ("clk", "ce_in")]
        missing = [name for name in needed if name not in activity]
        if missing:
            raise ActivityError(f"no activity for {', '.join(missing)}")
        clock_edges = activity[CLOCK][0] / 2
        if clock_edges == 0:
            raise ActivityError(f"{CLOCK} does not toggle")
    except (ActivityError, OSError, UnicodeDecodeError) as error:
        print(f"SRAM clock: FAIL: {arguments.activity}: {error}", file=sys.stderr)
        sys.exit(1)

    # toggle rates count both edges
    print(f"{'SRAM':<24} {'clk edges/s':>12} {'share':>9} {'ce duty':>9} {'expected/s':>12}")
    shown = []
    problems = []
    for suffix, sram in srams:
        edges = activity[f"{sram}.clk"][0] / 2
        duty = activity[f"{sram}.ce_in"][1]
        expected = clock_edges * duty
        tolerance = max(RELATIVE * expected, FLOOR * clock_edges)
        print(f"{sram:<24} {edges:12.4g} {100 * edges / clock_edges:8.3f}% "
              f"{100 * duty:8.3f}% {expected:12.4g}")
        shown.append(f"sram{suffix} {100 * edges / clock_edges:.3f}% of edges, ce {100 * duty:.3f}%")
        if abs(edges - expected) > tolerance:
            problems.append(f"{sram}.clk has {edges:.4g} rising edges/s, {expected:.4g} expected "
                            f"from ce_in (within {tolerance:.3g})")

    verdict = "FAIL" if problems else "pass"
    print(f"SRAM clock: {CLOCK} {clock_edges:.4g} rising edges/s; {'; '.join(shown)}: {verdict}")
    for problem in problems:
        print(f"SRAM clock: FAIL: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
