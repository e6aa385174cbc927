#!/usr/bin/env python3
"""Setup and hold that the block's Liberty models ask at each input group."""

import argparse
import re
import sys
from fnmatch import fnmatch

GROUPS = ["eq_*", "hz_*", "apb_p*", "core_rst_n", "scan_*"]


def fail(message):
    print(f"Model constraints: FAIL: {message}")
    sys.exit(1)


def read_templates(text):
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indices = {}
        for number, values in re.findall(r"index_(\d)\(\"([^\"]*)\"\)", body):
            indices[int(number)] = [float(value) for value in values.split(",")]
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+);", body))
        templates[name] = (variables, indices)
    return templates


def pin_blocks(text):
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                fail(f"unbalanced braces in pin {match.group(1)}")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[start:position]


def constraint_at(table, template, templates, transition):
    variables, indices = templates[template]
    if variables.get("1") != "related_pin_transition" or variables.get("2") != "constrained_pin_transition":
        fail(f"template {template} has variables {variables}")
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', table)]
    try:
        row = indices[1].index(transition)
        column = indices[2].index(transition)
    except ValueError:
        fail(f"template {template} has no index at {transition} ps")
    return rows[row][column]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--transition", type=float, action="append",
                        help="clock and data transition in ps (index points only)")
    arguments = parser.parse_args()
    transitions = arguments.transition or [0.0, 20.0]

    for path in arguments.liberty:
        with open(path) as stream:
            text = stream.read()
        library = re.search(r"library\s*\(\s*(\w+)\s*\)", text)
        if not library:
            fail(f"{path} has no library group")
        templates = read_templates(text)
        worst = {}
        for pin, body in pin_blocks(text):
            if not re.search(r"direction\s*:\s*input", body):
                continue
            group = next((group for group in GROUPS if fnmatch(pin, group)), None)
            if group is None:
                continue
            for timing in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
                kind = re.search(r"timing_type\s*:\s*(\w+);", timing)
                clock = re.search(r'related_pin\s*:\s*"(\w+)"', timing)
                if not kind or not clock or kind.group(1) not in ("setup_rising", "hold_rising"):
                    continue
                check = kind.group(1).split("_")[0]
                for template, table in re.findall(r"(?:rise|fall)_constraint\((\w+)\)\s*\{\s*values\((.*?)\);", timing, re.S):
                    for transition in transitions:
                        value = constraint_at(table, template, templates, transition)
                        key = (group, clock.group(1), check, transition)
                        if key not in worst or value > worst[key][0]:
                            worst[key] = (value, pin)
        for group in GROUPS[:3]:
            if not any(key[0] == group for key in worst):
                fail(f"{path}: no setup or hold arc at {group}")
        for (group, clock, check, transition), (value, pin) in sorted(worst.items()):
            print(f"Model constraints: {library.group(1)} {group:<10} {clock:<8} {check:<5} "
                  f"at {transition:g} ps transitions: {value:7.2f} ps ({pin})")


if __name__ == "__main__":
    main()
