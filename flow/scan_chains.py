#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 17
CLOCKS = {"clk": 0, "pclk": 1}
MIXED_CLOCK = 2
NO_CLOCK = 3

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+")
SCAN_FLOP = re.compile(r"SDF[HL]\w*_ASAP7_75t_\w+")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+")
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]")


class Netlist:
    def __init__(self):
        self.inputs = set()
        self.flops = {}                       # instance: cell
        self.loads = defaultdict(list)        # net: [(instance, pin)]
        self.drivers = {}                     # net: (instance, pin)
        self.cells = {}
        self.pins = {}


def identifier(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE_NAME.fullmatch(name) else token
    return token


def net_name(tokens):
    """A connection as a net name, or None for constants, buses and open pins."""
    if len(tokens) == 1 and (SIMPLE_NAME.fullmatch(tokens[0]) or tokens[0].startswith("\\")):
        return identifier(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]" and tokens[2].isdigit():
        return f"{identifier(tokens[0])}[{tokens[2]}]"
    return None


def statements(path, top):
    tokens = TOKEN.findall(COMMENT.sub(" ", Path(path).read_text()))
    try:
        start = next(i for i in range(len(tokens) - 1) if tokens[i] == "module" and identifier(tokens[i + 1]) == top)
    except StopIteration:
        sys.exit(f"scan_chains: no module {top} in {path}")
    statement = []
    for token in tokens[start:]:
        if token == "endmodule":
            return
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def connections(tokens):
    """Pin and connection tokens of an instance's port list."""
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != ".":
            position += 1
            continue
        pin = tokens[position + 1]
        depth = 0
        expression = []
        position += 2
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "(":
                depth += 1
                if depth == 1:
                    continue
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            expression.append(token)
        pins[pin] = expression
    return pins


def read_netlist(path, top):
    netlist = Netlist()
    for statement in statements(path, top):
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "input":
            if statement[1] != "[":
                netlist.inputs.update(identifier(token) for token in statement[1:] if token != ",")
            continue
        if keyword in ("module", "output", "inout", "wire", "tri", "supply0", "supply1"):
            continue
        if keyword == "assign":
            equals = statement.index("=")
            target, source = net_name(statement[1:equals]), net_name(statement[equals + 1:])
            if target and source:
                name = f"assign {target}"
                netlist.cells[name] = "assign"
                netlist.pins[name] = {"A": source, "Y": target}
                netlist.loads[source].append((name, "A"))
                netlist.drivers[target] = (name, "Y")
            continue

        cell, instance = keyword, identifier(statement[1])
        relevant = (BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell) or SCAN_FLOP.fullmatch(cell)
                    or CLOCK_GATE.fullmatch(cell))
        if not relevant:
            continue
        pins = {pin: net_name(expression) for pin, expression in connections(statement[2:]).items()}
        netlist.cells[instance] = cell
        netlist.pins[instance] = pins
        if SCAN_FLOP.fullmatch(cell):
            netlist.flops[instance] = cell
        load_pin = "SI" if SCAN_FLOP.fullmatch(cell) else "A"
        for pin, net in pins.items():
            if net is None:
                continue
            if pin == load_pin:
                netlist.loads[net].append((instance, pin))
            elif pin in ("Y", "QN", "Q", "GCLK"):
                netlist.drivers[net] = (instance, pin)
    return netlist


def inverts(netlist, instance):
    cell = netlist.cells[instance]
    return 1 if INVERTER.fullmatch(cell) else 0


def reached(netlist, net):
    """Scan inputs and scan_out ports that a net reaches through buffers and
    inverters, each with the inversions on the way."""
    found = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if SCAN_OUT.fullmatch(net):
            found.append(("port", net, inversions))
        for instance, pin in netlist.loads.get(net, ()):
            if pin == "SI":
                found.append(("flop", instance, inversions))
            elif pin == "A" and netlist.pins[instance].get("Y"):
                pending.append((netlist.pins[instance]["Y"], inversions + inverts(netlist, instance)))
    return sorted(found)


def clock_root(netlist, net):
    """The input port whose clock reaches a net through buffers, inverters and
    clock gates, or None."""
    for _ in range(256):
        if net is None:
            return None
        if net in netlist.inputs:
            return net
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if pin == "GCLK":
            net = netlist.pins[instance].get("CLK")
        elif pin == "Y":
            net = netlist.pins[instance].get("A")
        else:
            return None
    return None


def trace(netlist, index, owner, problems):
    """Follows chain index from scan_in to scan_out. Returns its stages, as
    (instance, inversions before its SI), and the inversions after the last."""
    stages = []
    net = f"scan_in[{index}]"
    while True:
        ends = reached(netlist, net)
        if len(ends) != 1:
            where = ", ".join(name for _, name, _ in ends) or "nothing"
            problems.append(f"chain {index}: net {net} after {len(stages)} flops reaches {where}")
            return stages, None
        kind, name, inversions = ends[0]
        if kind == "port":
            if name != f"scan_out[{index}]":
                problems.append(f"chain {index}: ends at {name} after {len(stages)} flops")
                return stages, None
            return stages, inversions
        if name in owner:
            problems.append(f"chain {index}: flop {name} comes again, first in chain {owner[name]}")
            return stages, None
        owner[name] = index
        stages.append((name, inversions))
        pins = netlist.pins[name]
        net = pins.get("QN") or pins.get("Q")
        if net is None:
            problems.append(f"chain {index}: flop {name} drives nothing")
            return stages, None


def statement_span(text, name):
    forms = (name,) if name.startswith("\\") else (name, "\\" + name)
    for form in forms:
        match = re.search(r"\s" + re.escape(form) + r"\s*\(", text)
        if match:
            return match.start() + 1, text.index(";", match.end())
    sys.exit(f"scan_chains: instance {name} not found")


def damage(netlist_path, out_path, chains):
    """Writes a copy of the netlist with two faults: two SI connections swapped
    within chain 3, which cuts the flops between them off into a loop, and
    the SE pin of one flop of chain 9 tied low."""
    text = Path(netlist_path).read_text()
    pin = re.compile(r"\.(SI|SE)\(\s*([^()]*?)\s*\)")

    def pin_span(name, wanted):
        start, end = statement_span(text, name)
        for match in pin.finditer(text, start, end):
            if match.group(1) == wanted:
                return match.start(2), match.end(2), match.group(2)
        sys.exit(f"scan_chains: {name} has no {wanted} pin")

    cut = chains[3]
    held = chains[9]
    if len(cut) < 8 or len(held) < 4:
        sys.exit("scan_chains: chains 3 and 9 are too short to damage")
    first, second = len(cut) // 8, len(cut) // 4
    held_position = len(held) // 3
    first_si = pin_span(cut[first], "SI")
    second_si = pin_span(cut[second], "SI")
    held_se = pin_span(held[held_position], "SE")
    edits = [(first_si[0], first_si[1], second_si[2]), (second_si[0], second_si[1], first_si[2]),
             (held_se[0], held_se[1], "1'b0")]
    for start, end, replacement in sorted(edits, reverse=True):
        if replacement.startswith("\\"):
            replacement += " "
        text = text[:start] + replacement + text[end:]
    Path(out_path).parent.mkdir(parents=True, exist_ok=True)
    Path(out_path).write_text(text)
    print(f"damaged copy {out_path}:")
    print(f"  chain 3: SI of flops {first} and {second} swapped ({cut[first]}, {cut[second]}),"
          f" so flops {first} to {second - 1} leave the chain")
    print(f"  chain 9: SE of flop {held_position} tied low ({held[held_position]})")


def main():
    parser = argparse.ArgumentParser(
        description="Lists the scan chains of a netlist and writes the parameter file of the scan testbench.")
    parser.add_argument("netlist")
    parser.add_argument("out", help="folder for chains.hex and chains.tsv")
    parser.add_argument("--top", default="bittern_mc")
    parser.add_argument("--damage", metavar="COPY", help="also write a damaged copy of the netlist for the self-test")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist, args.top)
    problems = []
    owner = {}
    rows = []
    summary = []
    chains = []
    for index in range(CHAINS):
        stages, tail = trace(netlist, index, owner, problems)
        chains.append([name for name, _ in stages])
        inversions = sum(before + (1 if "QN" in netlist.pins[name] else 0) for name, before in stages)
        inversions += tail or 0
        inverters = sum(before for _, before in stages) + (tail or 0)
        roots = set()
        for position, (name, before) in enumerate(stages):
            root = clock_root(netlist, netlist.pins[name].get("CLK"))
            roots.add(root)
            rows.append((index, position, name, netlist.cells[name], root or "unknown", before))
        if not roots:
            clock, code = "none", NO_CLOCK
        elif len(roots) == 1 and next(iter(roots)) in CLOCKS:
            clock = next(iter(roots))
            code = CLOCKS[clock]
        else:
            clock = "+".join(sorted(root or "unknown" for root in roots))
            code = MIXED_CLOCK
            problems.append(f"chain {index}: flops on {clock}")
        summary.append((index, clock, code, len(stages), inversions % 2, inverters, tail is not None))

    loose = sorted(set(netlist.flops) - set(owner))
    if loose:
        shown = ", ".join(loose[:5]) + (", ..." if len(loose) > 5 else "")
        problems.append(f"{len(loose)} scan flops are on no chain: {shown}")

    # PARAMETERS
    # One word per line: length, parity and clock of each chain in turn, and
    # last the number of scan flops in the netlist.
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.hex", "w") as hex_file:
        hex_file.write(f"// {args.netlist}\n")
        hex_file.write("// length, inversion parity and clock (0 clk, 1 pclk, 2 mixed, 3 none) of each chain,\n")
        hex_file.write("// then the number of scan flops\n")
        for index, clock, code, length, parity, _, _ in summary:
            hex_file.write(f"{length:08x} {parity:x} {code:x} // chain {index}, {clock}\n")
        hex_file.write(f"{len(netlist.flops):08x} // scan flops\n")

    with open(out / "chains.tsv", "w") as listing:
        listing.write("chain\tposition\tinstance\tcell\tclock\tinverters_before\n")
        for row in rows:
            listing.write("\t".join(str(field) for field in row) + "\n")

    # REPORT
    print(f"{'chain':>5}  {'clock':<6} {'length':>6}  {'parity':>6}  {'inverters':>9}  reaches scan_out")
    for index, clock, _, length, parity, inverters, complete in summary:
        print(f"{index:>5}  {clock:<6} {length:>6}  {parity:>6}  {inverters:>9}  {'yes' if complete else 'no'}")
    total = sum(length for _, _, _, length, _, _, _ in summary)
    print(f"total  {'':<6} {total:>6}")
    print(f"scan flops in the netlist: {len(netlist.flops)}")
    for problem in problems:
        print(f"scan_chains: {problem}")

    if args.damage:
        damage(args.netlist, args.damage, chains)


if __name__ == "__main__":
    main()
