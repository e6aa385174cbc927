#!/usr/bin/env python3
# Scan chain trace, cell models and shift result check for the flat netlist

import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
CHAIN_CLOCK = {chain: "core_clk" for chain in range(15)} | {15: "apb_clk"}
FLAVOURS = ("R", "L", "SL")

BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SPARE = "spare_"
SRAM_MASTER = "fakeram"
SRAM_WATCH = "sram_watch.svh"
SRAM_LIST = "srams.txt"
SRAM_LINE = re.compile(r"SRAM (\S+): (\d+) clock edges in shift, chip enable high at (\d+)")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{},.;:=\#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        if match.lastgroup != "space":
            token = match.group()
            yield token[1:] if token.startswith("\\") else token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == "endmodule":
            if statement:
                raise NetlistError(f"statement without ';' before endmodule: {' '.join(statement[:8])}")
            continue
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"statement without ';' at the end: {' '.join(statement[:8])}")


def bits(expression, widths):
    """Net bits of a connection: a name, a bit, a range, a constant or a concatenation."""
    found = []
    k = 0
    while k < len(expression):
        token = expression[k]
        if token in "{},":
            k += 1
        elif re.match(r"\d+'", token):
            found.append("'" + token)
            k += 1
        elif token not in "[]:().=#" and not token[0].isdigit():
            if expression[k + 1:k + 2] == ["["]:
                if expression[k + 3:k + 4] == [":"]:
                    high, low = int(expression[k + 2]), int(expression[k + 4])
                    step = -1 if high >= low else 1
                    found += [f"{token}[{b}]" for b in range(high, low + step, step)]
                    k += 6
                else:
                    found.append(f"{token}[{expression[k + 2]}]")
                    k += 4
            elif token in widths:
                high, low = widths[token]
                step = -1 if high >= low else 1
                found += [f"{token}[{b}]" for b in range(high, low + step, step)]
                k += 1
            else:
                found.append(token)
                k += 1
        else:
            raise NetlistError(f"cannot read connection {' '.join(expression)}")
    return found


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.loads = {}
        self.drivers = {}
        widths = {}
        aliases = {}
        for statement in statements(Path(path).read_text()):
            head = statement[0]
            if head == "module":
                continue
            if head in ("input", "output", "inout", "wire"):
                names = statement[1:]
                width = None
                if names and names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if width:
                        widths[name] = width
                    if head != "wire":
                        for bit in bits([name], widths):
                            self.ports[bit] = head
                continue
            if head == "assign":
                equal = statement.index("=")
                left, right = bits(statement[1:equal], widths), bits(statement[equal + 1:], widths)
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths: {' '.join(statement)}")
                aliases.update(zip(left, right))
                continue
            self.instance(statement, widths)

        for name, pins in self.pins.items():
            for pin, net in pins.items():
                net = self.resolve(net, aliases)
                pins[pin] = net
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_net = {port: self.resolve(port, aliases) for port in self.ports}
        self.net_ports = {}
        for port, net in self.port_net.items():
            self.net_ports.setdefault(net, []).append(port)

    @staticmethod
    def resolve(net, aliases):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    def instance(self, statement, widths):
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise NetlistError(f"cannot read statement {' '.join(statement[:8])}")
        cell, name = statement[0], statement[1]
        pins = {}
        body = statement[3:-1]
        k = 0
        while k < len(body):
            if body[k] == ",":
                k += 1
                continue
            if body[k] != "." or body[k + 2] != "(":
                raise NetlistError(f"{name}: cannot read pin list")
            pin = body[k + 1]
            depth, end = 1, k + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
            connected = bits(body[k + 3:end - 1], widths)
            if len(connected) == 1:
                pins[pin] = connected[0]
            else:
                for index, net in enumerate(reversed(connected)):
                    pins[f"{pin}[{index}]"] = net
            k = end
        self.cells[name] = cell
        self.pins[name] = pins


def scan_targets(netlist, net, chain):
    """Scan inputs and scan_out bits reached from a net through buffers and
    inverters, each with the number of inversions on the way."""
    targets = []
    front = [(net, 0)]
    seen = set()
    while front:
        net, inversions = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.net_ports.get(net, []):
            if port.startswith("scan_out["):
                targets.append((port, inversions))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                targets.append((name, inversions))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = netlist.pins[name].get("Y")
                if output is None:
                    raise NetlistError(f"chain {chain}: {name} ({cell}) has no output")
                front.append((output, inversions + bool(INVERTER.match(cell))))
    return targets


def clock_source(netlist, net, memo):
    start = net
    path = []
    for _ in range(64):
        if net in memo:
            break
        path.append(net)
        if net in netlist.net_ports:
            memo[net] = netlist.net_ports[net][0]
            break
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            raise NetlistError(f"clock net {net} has {len(drivers)} drivers")
        name, _ = drivers[0]
        cell = netlist.cells[name]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.pins[name]["A"]
        elif CLOCK_GATE.match(cell):
            net = netlist.pins[name]["CLK"]
        else:
            raise NetlistError(f"clock net {start} is driven by {name} ({cell})")
    else:
        raise NetlistError(f"clock net {start}: no port within 64 cells")
    for visited in path:
        memo[visited] = memo[net]
    return memo[net]


def trace(netlist, used=frozenset()):
    chains = []
    in_chain = {}
    clock_memo = {}
    for chain in range(CHAINS):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        if scan_in not in netlist.port_net or scan_out not in netlist.port_net:
            raise NetlistError(f"chain {chain}: no port {scan_in} or {scan_out}")
        flops = []
        outputs = []
        inversions = 0
        net = netlist.port_net[scan_in]
        while True:
            targets = scan_targets(netlist, net, chain)
            after = flops[-1] if flops else scan_in
            if not targets:
                raise NetlistError(f"chain {chain}: breaks after {after} ({len(flops)} flops)")
            if len(targets) > 1:
                names = ", ".join(name for name, _ in targets[:4])
                raise NetlistError(f"chain {chain}: forks after {after} into {names}")
            target, extra = targets[0]
            inversions += extra
            if target.startswith("scan_out["):
                if target != scan_out:
                    raise NetlistError(f"chain {chain}: ends on {target}")
                break
            if target in in_chain and in_chain[target] == chain:
                raise NetlistError(f"chain {chain}: loops back to {target} after {after}")
            if target in in_chain:
                raise NetlistError(f"chain {chain}: reaches {target} of chain {in_chain[target]} after {after}")
            if target.startswith(SPARE) and target not in used:
                raise NetlistError(f"chain {chain}: holds the spare flop {target} after {after}")
            in_chain[target] = chain
            flops.append(target)
            pins = netlist.pins[target]
            clock = clock_source(netlist, pins.get("CLK", ""), clock_memo)
            if clock != CHAIN_CLOCK[chain]:
                raise NetlistError(f"chain {chain}: {target} is clocked from {clock}")
            if "QN" in pins:
                inversions += 1
                outputs.append("QN")
            elif "Q" in pins:
                outputs.append("Q")
            else:
                raise NetlistError(f"chain {chain}: {target} has no output")
            net = pins[outputs[-1]]
        chains.append({"chain": chain, "length": len(flops), "inverts": inversions % 2,
                       "last": flops[-1] if flops else "-", "flops": list(zip(flops, outputs))})

    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    outside = [name for name in scan_flops
               if name not in in_chain and (not name.startswith(SPARE) or name in used)]
    if outside:
        raise NetlistError(f"{len(outside)} scan flops are in no chain, such as {', '.join(outside[:3])}")
    if not scan_flops:
        raise NetlistError("the netlist has no scan flops")
    return chains


def sram_macros(netlist):
    names = sorted(name for name, cell in netlist.cells.items() if cell.startswith(SRAM_MASTER))
    if not names:
        raise NetlistError(f"the netlist has no SRAM macro (master {SRAM_MASTER}*)")
    for name in names:
        missing = [pin for pin in ("clk", "ce_in") if pin not in netlist.pins[name]]
        if missing:
            raise NetlistError(f"SRAM {name} has no pin {', '.join(missing)}")
    return names


def write_sram_watch(netlist_path, netlist, out):
    """Include file for the testbenches, which define sram_clock_edge()."""
    names = sram_macros(netlist)
    macros = [f"dut.\\{name} " for name in names]
    lines = [f"// Generated by scripts/scan_shift.py from {netlist_path}",
             "",
             f"localparam int SRAMS = {len(names)};",
             "localparam string SRAM_NAMES [SRAMS] = '{",
             ",\n".join(f'  "{name}"' for name in names),
             "};",
             "",
             "// clock edges"]
    for k, macro in enumerate(macros):
        lines += [f"always @(posedge {macro}.clk)",
                  f"  sram_clock_edge({k}, {macro}.ce_in);"]

    lines += ["",
              "function automatic logic sram_chip_enable(int k);",
              "  case (k)"]
    lines += [f"    {k}: return {macro}.ce_in;" for k, macro in enumerate(macros)]
    lines += ["  endcase",
              "  return 1'bx;",
              "endfunction"]

    lines += ["",
              "// known words among the first, the middle and the last",
              "function automatic int sram_known_words(int k);",
              "  case (k)"]
    for k, macro in enumerate(macros):
        words = [f"{macro}.mem[0]",
                 f"{macro}.mem[$size({macro}.mem) / 2]",
                 f"{macro}.mem[$size({macro}.mem) - 1]"]
        lines += [f"    {k}: return"]
        lines += [f"      !$isunknown({word}){' +' if n < 2 else ';'}" for n, word in enumerate(words)]
    lines += ["  endcase",
              "  return -1;",
              "endfunction"]

    out.mkdir(parents=True, exist_ok=True)
    (out / SRAM_WATCH).write_text("\n".join(lines) + "\n")
    (out / SRAM_LIST).write_text("\n".join(names) + "\n")
    print(f"SRAM watch: {len(names)} macros, {', '.join(names)}")


def command_srams(arguments):
    write_sram_watch(arguments.netlist, Netlist(arguments.netlist), Path(arguments.out))


def command_trace(arguments):
    netlist = Netlist(arguments.netlist)
    used = set()
    if arguments.used:
        # An ECO may use only spare gates, and then no spare flop joins a chain.
        text = Path(arguments.used).read_text()
        if not re.search(r"\bspare_c\d+_\w+?_\d+\b", text):
            raise NetlistError(f"{arguments.used} names no spare cell")
        used = set(re.findall(r"\bspare_c\d+_sdfh_\d+\b", text))
    chains = trace(netlist, used)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.txt", "w") as table:
        for entry in chains:
            table.write(f"{entry['chain']} {entry['length']} {entry['inverts']}\n")
    print(f"{'chain':>5} {'clock':>8} {'flops':>6} {'inverts':>8}  last flop")
    for entry in chains:
        print(f"{entry['chain']:>5} {CHAIN_CLOCK[entry['chain']]:>8} {entry['length']:>6} "
              f"{'yes' if entry['inverts'] else 'no':>8}  {entry['last']}")
    total = sum(entry["length"] for entry in chains)
    print(f"Scan: {total} flops in {len(chains)} chains, longest {max(e['length'] for e in chains)}")
    write_sram_watch(arguments.netlist, netlist, out)


def command_models(arguments):
    """Cell models for every threshold flavour, from the kit's RVT models.

    Each flop output gets 10 ps of delay, so that no capture depends on the
    order of zero-delay events behind the clock tree."""
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    sources = sorted(Path(arguments.kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) < 5:
        raise NetlistError(f"expected the five RVT model files in {arguments.kit}, found {len(sources)}")
    listing = []
    for source in sources:
        text = source.read_text()
        if "SEQ" in source.name:
            text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
            if count < 10:
                raise NetlistError(f"{source.name}: found only {count} flop outputs to delay")
        for flavour in FLAVOURS:
            target = out / source.name.replace("_RVT_", f"_{flavour}VT_")
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            listing.append(str(target.resolve()))
    (out / "cells.f").write_text("\n".join(listing) + "\n")


def command_check(arguments):
    expected = {}
    for line in Path(arguments.chains).read_text().split("\n"):
        if line.strip():
            chain, length, _ = map(int, line.split())
            expected[chain] = length
    flushed = {}
    log = Path(arguments.log).read_text(errors="replace").split("\n")
    for line in log:
        match = re.match(r"Chain (\d+): (\d+) flops, (\d+) bits checked, flushed", line)
        if match:
            flushed[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    problems = []
    for chain, length in sorted(expected.items()):
        if chain not in flushed:
            problems.append(f"chain {chain} did not flush")
        elif flushed[chain][0] != length:
            problems.append(f"chain {chain} ran with {flushed[chain][0]} flops, the netlist has {length}")
    if len(expected) != CHAINS:
        problems.append(f"the chain table has {len(expected)} chains")

    # SRAM watch: one passing line for each macro of the list
    srams = [line.strip() for line in Path(arguments.srams).read_text().split("\n") if line.strip()]
    if not srams:
        problems.append(f"{arguments.srams} lists no SRAM")
    watched = {}
    for line in log:
        match = SRAM_LINE.search(line)
        if match:
            watched.setdefault(match.group(1), []).append((int(match.group(2)), int(match.group(3))))
    sram_edges = 0
    for name in srams:
        results = watched.pop(name, [])
        if len(results) != 1:
            problems.append(f"SRAM {name} has {len(results)} result lines")
            continue
        edges, high = results[0]
        sram_edges += edges
        if edges == 0:
            problems.append(f"SRAM {name} saw no clock edge")
        if high:
            problems.append(f"SRAM {name} had its chip enable high at {high} of {edges} clock edges")
    for name in watched:
        problems.append(f"SRAM {name} is not in {arguments.srams}")

    if problems:
        for problem in problems:
            print(f"Scan shift: {problem}")
        raise NetlistError(f"{len(problems)} problems in {arguments.log}")
    bits_checked = sum(checked for _, checked in flushed.values())
    print(f"Scan shift: pass, {CHAINS} chains flushed, {bits_checked} bits compared, "
          f"{len(srams)} SRAMs disabled at {sram_edges} clock edges")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("trace", help="trace the chains of a netlist")
    step.add_argument("netlist")
    step.add_argument("--out", required=True)
    step.add_argument("--used", help="file naming the spare cells that an ECO used, its flops in chains")
    step.set_defaults(run=command_trace)
    step = commands.add_parser("models", help="write the cell models")
    step.add_argument("--kit", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=command_models)
    step = commands.add_parser("check", help="check the simulation log")
    step.add_argument("log")
    step.add_argument("--chains", required=True)
    step.add_argument("--srams", required=True, help="SRAM list of the trace")
    step.set_defaults(run=command_check)
    step = commands.add_parser("srams", help="write the SRAM watch of a netlist")
    step.add_argument("netlist")
    step.add_argument("--out", required=True)
    step.set_defaults(run=command_srams)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"Scan shift: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
