#!/usr/bin/env python3
"""Scan chain description of a routed netlist, in the DEF SCANCHAINS syntax,
and its comparison with the chains that the scan shift simulation flushed."""

import argparse
import os
import re
import sys
from pathlib import Path

from scan_shift import CHAIN_CLOCK, CHAINS, Netlist, NetlistError, trace

DEF_NAME_ESCAPE = re.compile(r"\\(.)")
CHAIN_ENTRY = re.compile(r"^- chain(\d+)$")
PARTITION = re.compile(r"^\+ PARTITION (\w+) MAXBITS (\d+)$")
ORDERED_ITEM = re.compile(r"^(\S+) \( IN (\w+) \) \( OUT (\w+) \)$")
INVERSION_NOTE = re.compile(r"^# chain (\d+): (\w+), (\d+) flops, scan_out (inverted|not inverted)$")


def def_components(path):
    """Component names of a DEF, keyed by the name with its escapes removed."""
    names = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                name = line.split()[1]
                names[DEF_NAME_ESCAPE.sub(r"\1", name)] = name
    if not names:
        raise NetlistError(f"{path}: no COMPONENTS section")
    return names


def command_write(arguments):
    netlist = Netlist(arguments.netlist)
    used = set()
    if arguments.used:
        used = set(re.findall(r"\bspare_c\d+_sdfh_\d+\b", Path(arguments.used).read_text()))
    chains = trace(netlist, used)
    components = def_components(arguments.layout)

    source = os.path.relpath(arguments.netlist)
    if source.startswith(".."):
        source = Path(arguments.netlist).name
    lines = [f"# Scan chains of {arguments.design} ({arguments.product}), written by "
             f"scripts/scan_chains.py from {source} and the component names of "
             f"{Path(arguments.layout).name}. Do not edit.",
             "VERSION 5.8 ;",
             'DIVIDERCHAR "/" ;',
             'BUSBITCHARS "[]" ;',
             f"DESIGN {arguments.design} ;",
             "",
             "# Each chain shifts on the rising edge of its clock with scan_en high. The",
             "# scan flops have only an inverted output, so a chain with an odd number of",
             "# inversions from scan_in to scan_out inverts the data.",
             ""]
    for entry in chains:
        chain = entry["chain"]
        state = "inverted" if entry["inverts"] else "not inverted"
        lines.append(f"# chain {chain}: {CHAIN_CLOCK[chain]}, {entry['length']} flops, scan_out {state}")
    lines += ["", f"SCANCHAINS {len(chains)} ;"]

    for entry in chains:
        chain = entry["chain"]
        lines += [f"- chain{chain}",
                  f"  + PARTITION {CHAIN_CLOCK[chain]} MAXBITS {entry['length']}",
                  f"  + START PIN scan_in[{chain}]",
                  "  + ORDERED"]
        for name, output in entry["flops"]:
            if name not in components:
                raise NetlistError(f"chain {chain}: {name} is not a component of {arguments.layout}")
            lines.append(f"      {components[name]} ( IN SI ) ( OUT {output} )")
        lines.append(f"  + STOP PIN scan_out[{chain}] ;")
    lines += ["END SCANCHAINS", "", "END DESIGN"]

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    total = sum(entry["length"] for entry in chains)
    print(f"Scan chains: {total} flops in {len(chains)} chains written to {arguments.out}")


def read_scan_def(path):
    """Chains of a scan DEF: clock, length, inversion and flops."""
    chains = {}
    notes = {}
    chain = None
    for number, line in enumerate(Path(path).read_text().split("\n"), 1):
        line = line.strip()
        note = INVERSION_NOTE.match(line)
        if note:
            notes[int(note.group(1))] = (note.group(2), int(note.group(3)), note.group(4) == "inverted")
            continue
        if not line or line.startswith("#"):
            continue
        entry = CHAIN_ENTRY.match(line)
        if entry:
            chain = int(entry.group(1))
            chains[chain] = {"flops": [], "clock": None, "maxbits": None}
            continue
        if chain is None:
            continue
        partition = PARTITION.match(line)
        item = ORDERED_ITEM.match(line)
        if partition:
            chains[chain]["clock"] = partition.group(1)
            chains[chain]["maxbits"] = int(partition.group(2))
        elif item:
            chains[chain]["flops"].append(item.group(1))
        elif line.startswith("+ STOP PIN"):
            chain = None
        elif not (line.startswith("+ START PIN") or line == "+ ORDERED"):
            raise NetlistError(f"{path}, line {number}: cannot read '{line}'")
    return chains, notes


def command_compare(arguments):
    chains, notes = read_scan_def(arguments.scan_def)
    flushed = {}
    for line in Path(arguments.chains).read_text().split("\n"):
        if line.strip():
            chain, length, inverts = map(int, line.split())
            flushed[chain] = (length, bool(inverts))
    problems = []
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"the scan DEF has chains {sorted(chains)}")
    if sorted(flushed) != list(range(CHAINS)):
        problems.append(f"the chain table has chains {sorted(flushed)}")
    owners = {}
    for chain, entry in sorted(chains.items()):
        length = len(entry["flops"])
        if chain not in flushed:
            continue
        if length != flushed[chain][0] or entry["maxbits"] != length:
            problems.append(f"chain {chain}: {length} flops and MAXBITS {entry['maxbits']} in the scan DEF, "
                            f"{flushed[chain][0]} flushed")
        if entry["clock"] != CHAIN_CLOCK[chain]:
            problems.append(f"chain {chain}: partition {entry['clock']}, clock {CHAIN_CLOCK[chain]}")
        if chain not in notes or notes[chain] != (CHAIN_CLOCK[chain], length, flushed[chain][1]):
            problems.append(f"chain {chain}: the note {notes.get(chain)} disagrees with the flush "
                            f"({flushed[chain][0]} flops, inverts {flushed[chain][1]})")
        for flop in entry["flops"]:
            if flop in owners:
                problems.append(f"{flop} is in chains {owners[flop]} and {chain}")
            owners[flop] = chain
    if problems:
        for problem in problems:
            print(f"Scan chains: {problem}")
        raise NetlistError(f"{len(problems)} differences between {arguments.scan_def} and {arguments.chains}")
    print(f"Scan chains: {arguments.scan_def} equals the flushed chains, {len(owners)} flops in {len(chains)} chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("write", help="write the scan DEF of a routed netlist")
    step.add_argument("netlist")
    step.add_argument("--layout", required=True, help="routed DEF whose component names the file uses")
    step.add_argument("--design", default="calicut_npd")
    step.add_argument("--product", required=True)
    step.add_argument("--used", help="file naming the spare cells that an ECO used")
    step.add_argument("--out", required=True)
    step.set_defaults(run=command_write)
    step = commands.add_parser("compare", help="compare a scan DEF with the flushed chain table")
    step.add_argument("scan_def")
    step.add_argument("--chains", required=True)
    step.set_defaults(run=command_compare)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"Scan chains: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
