#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOP = re.compile(r"DFFHQN(x\d)_ASAP7_75t_([A-Z]+)")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+")
MACRO = re.compile(r"fakeram_\w+")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
MACRO_OUTPUT = re.compile(r"rd_out\w*")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def base_name(register):
    """A register's RTL name, without the suffix that tells how synthesis built it."""
    return re.sub(r"\$_\w+_$", "", register)


def unescape(net):
    return net[1:].strip() if net.startswith("\\") else net


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.inputs = set()
        self.outputs = set()
        for direction, _, high, low, name in PORT.findall(text):
            bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "input", "output", "wire"):
                continue
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = unescape(bit)
                else:
                    pins[pin] = unescape(net)
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            sys.exit(f"eco_patch: no cells read from {path}")

    @staticmethod
    def is_output(cell, pin):
        if MACRO.fullmatch(cell):
            return bool(MACRO_OUTPUT.match(pin))
        return pin in OUTPUT_PINS

    def is_flop(self, name):
        return bool(FLOP.fullmatch(self.cells[name]))

    def is_boundary(self, name):
        cell = self.cells[name]
        return bool(FLOP.fullmatch(cell) or CLOCK_GATE.fullmatch(cell) or MACRO.fullmatch(cell))


def leaf(netlist, net):
    """What a cone input is: a register's output, a port or a macro pin."""
    if net in netlist.inputs:
        return ("port", net)
    if net not in netlist.driver:
        sys.exit(f"eco_patch: net {net} has no driver")
    name, pin = netlist.driver[net]
    if netlist.is_flop(name):
        return ("register", name)
    if netlist.is_boundary(name):
        return ("macro", f"{name}/{pin}")
    return None


def cone_cells(netlist, net, cells):
    stack = [net]
    while stack:
        current = stack.pop()
        if leaf(netlist, current) is not None:
            continue
        name, _ = netlist.driver[current]
        if name in cells:
            continue
        cells.add(name)
        for pin, input_net in netlist.pins[name].items():
            if not netlist.is_output(netlist.cells[name], pin):
                stack.append(input_net)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Registers that a new netlist changes, and their cones as a patch")
    parser.add_argument("old", help="netlist synthesized from the released RTL")
    parser.add_argument("new", help="netlist synthesized from the patched RTL")
    parser.add_argument("--registers", required=True, help="the registers whose next state the patch changes")
    parser.add_argument("--tcl", required=True, help="the patch, as Tcl lists for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco")
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        sys.exit("eco_patch: the patched netlist has other ports")

    # CHANGED REGISTERS
    # Synthesis restructures the whole design on any change, so the cones of
    # untouched registers differ in structure too. The patch therefore names
    # the registers whose next state it changes, and the equivalence check
    # proves the result. Registers that only the patched netlist holds are new.
    old_flops = {base_name(name): name for name in old.cells if old.is_flop(name)}
    new_flops = {base_name(name): name for name in new.cells if new.is_flop(name)}
    dropped = sorted(set(old_flops) - set(new_flops))
    if dropped:
        sys.exit(f"eco_patch: the patch drops {len(dropped)} registers, such as {dropped[0]}")
    added = sorted(new_flops[base] for base in set(new_flops) - set(old_flops))
    changed = []
    for pattern in Path(args.registers).read_text().split():
        matches = sorted(base for base in old_flops if fnmatch.fnmatchcase(base, pattern))
        if not matches:
            sys.exit(f"eco_patch: no register of the release matches {pattern}")
        changed += [base for base in matches if base not in changed]
    for base in changed:
        if old.cells[old_flops[base]] != new.cells[new_flops[base]]:
            sys.exit(f"eco_patch: {base} is a {old.cells[old_flops[base]]} in the release "
                     f"and a {new.cells[new_flops[base]]} now")

    # CONES
    targets = [new_flops[base] for base in changed] + added
    cells = set()
    for name in targets:
        cone_cells(new, new.pins[name]["D"], cells)
    cells = sorted(cells)

    # Nets inside the patch get names of their own, apart from every cell name.
    net_names = {}
    sources = {}

    def patch_net(net):
        if net in net_names:
            return net_names[net]
        source = leaf(new, net)
        if source is not None and not (source[0] == "register" and source[1] in added):
            label = f"{args.prefix}_source_{len(sources)}"
            if source[0] == "register":
                source = ("register", old_flops[base_name(source[1])])
            sources[label] = source
        else:
            label = f"{args.prefix}_net_{len(net_names) - len(sources)}"
        net_names[net] = label
        return label

    cell_names = {name: f"{args.prefix}_cell_{index}" for index, name in enumerate(cells)}
    lines = ["# Generated by flow/eco_patch.py from the netlists of the released and the patched RTL."]
    lines.append("set eco_cells {")
    for name in cells:
        connections = " ".join(f"{pin} {patch_net(net)}" for pin, net in sorted(new.pins[name].items()))
        lines.append(f"  {{{cell_names[name]} {new.cells[name]} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_flops {")
    for name in added:
        pins = new.pins[name]
        clock = leaf(new, pins["CLK"]) or ("net", pins["CLK"])
        lines.append(f"  {{{tcl_word(name)} {new.cells[name]} {patch_net(pins['D'])} {patch_net(pins['QN'])} "
                     f"{tcl_word(clock[1])}}}")
    lines.append("}")
    lines.append("set eco_targets {")
    for base in changed:
        lines.append(f"  {{{tcl_word(old_flops[base])} {patch_net(new.pins[new_flops[base]]['D'])}}}")
    lines.append("}")
    lines.append("set eco_sources {")
    for label, (kind, reference) in sorted(sources.items()):
        lines.append(f"  {{{label} {kind} {tcl_word(reference)}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    report = [
        f"registers_changed {len(changed)}",
        f"registers_added {len(added)}",
        f"patch_cells {len(cells) + len(added)}",
        f"patch_gates {len(cells)}",
        f"patch_sources {len(sources)}",
    ]
    report += [f"changed {old_flops[base]}" for base in changed]
    report += [f"added {name}" for name in added]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:5]))


if __name__ == "__main__":
    main()
