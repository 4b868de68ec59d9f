#!/usr/bin/env python3
import argparse
import bisect
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lef import Findings, read, read_ports  # noqa: E402

TOLERANCE_PS = 5.0
TOKEN = re.compile(r'(\s+|/\*.*?\*/|\\\n)|("(?:[^"\\\n]|\\.)*")|([(){}:;,])|([^\s(){}:;,"\\]+)', re.S)
CONNECTION = re.compile(r"\.[\w$]+\s*\(([^()]*)\)")
NAME = re.compile(r"\\\S+|(?<![\w'$])([A-Za-z_][\w$]*)(?:\s*\[(\d+)(?::(\d+))?\])?")
TABLES = {("setup_rising", "rise"): "rise_constraint", ("setup_rising", "fall"): "fall_constraint",
          ("rising_edge", "rise"): "cell_rise", ("rising_edge", "fall"): "cell_fall"}


# LIBERTY
class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class LibertyError(Exception):
    pass


def tokens(text):
    """(kind, value, offset) for each token; a character that fits no token is an error."""
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {text.count(chr(10), 0, position) + 1}: cannot read '{text[position:position + 20]}'")
        if match.group(2) is not None:
            found.append(("string", match.group(2)[1:-1], position))
        elif match.group(3) is not None:
            found.append((match.group(3), match.group(3), position))
        elif match.group(4) is not None:
            found.append(("word", match.group(4), position))
        position = match.end()
    return found


def parse_liberty(path):
    text = read(path)
    items = tokens(text)
    here = [0]

    def line(index):
        offset = items[min(index, len(items) - 1)][2] if items else 0
        return text.count("\n", 0, offset) + 1

    def expect(kind):
        index = here[0]
        if index >= len(items) or items[index][0] != kind:
            got = items[index][1] if index < len(items) else "the end of the file"
            raise LibertyError(f"line {line(index)}: expected '{kind}', found '{got}'")
        here[0] += 1
        return items[index][1]

    def peek():
        return items[here[0]][0] if here[0] < len(items) else None

    def body(group):
        while peek() != "}":
            if peek() is None:
                raise LibertyError(f"line {group.line}: group {group.kind} is not closed")
            statement(group)
        expect("}")

    def statement(parent):
        start = here[0]
        if peek() not in ("word", "string"):
            raise LibertyError(f"line {line(start)}: cannot read '{items[start][1]}'")
        name = items[start][1]
        here[0] += 1
        if peek() == ":":
            here[0] += 1
            value = []
            while peek() in ("word", "string"):
                value.append(items[here[0]][1])
                here[0] += 1
            if not value:
                raise LibertyError(f"line {line(start)}: attribute {name} has no value")
            expect(";")
            parent.attributes[name] = " ".join(value)
        elif peek() == "(":
            here[0] += 1
            args, current = [], []
            while peek() != ")":
                kind = peek()
                if kind is None:
                    raise LibertyError(f"line {line(start)}: {name} ( is not closed")
                if kind == ",":
                    args.append(" ".join(current))
                    current = []
                elif kind in ("word", "string"):
                    current.append(items[here[0]][1])
                else:
                    raise LibertyError(f"line {line(here[0])}: cannot read '{items[here[0]][1]}' in {name}")
                here[0] += 1
            if current or args:
                args.append(" ".join(current))
            expect(")")
            if peek() == "{":
                here[0] += 1
                group = Group(name, args, line(start))
                parent.groups.append(group)
                body(group)
            else:
                expect(";")
                parent.complex.setdefault(name, []).append(args)
        else:
            raise LibertyError(f"line {line(start)}: cannot read the statement {name}")

    top = Group("file", [], 1)
    while peek() is not None:
        statement(top)
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1:
        raise LibertyError("the file does not hold exactly one library group")
    return libraries[0]


def numbers(text):
    try:
        return [float(value) for value in text.replace('"', "").split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"cannot read the numbers '{text[:40]}'")


def lookup(library, table, point):
    """A table's value at a point {variable: value}, linear within and beyond its indices."""
    template_name = table.name()
    if template_name == "scalar":
        values = numbers(",".join(table.complex.get("values", [[""]])[0]))
        if len(values) != 1:
            raise LibertyError(f"line {table.line}: a scalar table holds {len(values)} values")
        return values[0]
    templates = [group for group in library.children("lu_table_template") if group.name() == template_name]
    if len(templates) != 1:
        raise LibertyError(f"line {table.line}: no template {template_name}")
    template = templates[0]
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            continue
        index = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
        if not index:
            raise LibertyError(f"line {table.line}: no index_{number}")
        if variable not in point:
            raise LibertyError(f"line {table.line}: the table runs over {variable}, which the comparison does not give")
        axes.append((numbers(index[0][0]), point[variable]))
    rows = [numbers(row) for row in table.complex.get("values", [[]])[0]]
    if len(rows) != (len(axes[0][0]) if len(axes) == 2 else 1) or any(len(row) != len(axes[-1][0]) for row in rows):
        raise LibertyError(f"line {table.line}: the values do not fit the indices")

    def weights(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        place = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        return place, place + 1, (value - index[place]) / (index[place + 1] - index[place])

    if len(axes) == 1:
        low, high, share = weights(*axes[0])
        return rows[0][low] + share * (rows[0][high] - rows[0][low])
    row_low, row_high, row_share = weights(*axes[0])
    low, high, share = weights(*axes[1])
    near = [rows[row][low] + share * (rows[row][high] - rows[row][low]) for row in (row_low, row_high)]
    return near[0] + row_share * (near[1] - near[0])


# PINS OF THE MODEL
def model_pins(library, cell):
    """{bit: pin group} with each pin's direction, and {bus: width} from the bus types."""
    types = {}
    for group in library.children("type"):
        try:
            types[group.name()] = int(group.attributes["bit_width"])
        except (KeyError, ValueError):
            raise LibertyError(f"line {group.line}: type {group.name()} has no bit_width")
    pins, buses = {}, {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.name()] = (group, group.attributes.get("direction"))
        elif group.kind == "bus":
            width = types.get(group.attributes.get("bus_type"))
            if width is None:
                raise LibertyError(f"line {group.line}: bus {group.name()} has no known bus_type")
            buses[group.name()] = width
            for pin in group.children("pin"):
                pins[pin.name()] = (pin, pin.attributes.get("direction", group.attributes.get("direction")))
    return pins, buses


def arcs(pin, timing_type, clock):
    return [group for group in pin.children("timing")
            if group.attributes.get("timing_type") == timing_type and clock in group.attributes.get("related_pin", "").split()]


# NETLIST
def port_use(path, ports):
    """Input bits that no cell reads, and output bits that only tie cells drive."""
    text = read(path)
    body = text[text.find(");") + 2:]
    bits = {bit for _, port_bits in ports.values() for bit in port_bits}
    read_bits, tied = set(), set()

    def names(expression):
        found = set()
        for match in NAME.finditer(expression):
            name, high, low = match.groups()
            if name is None or name not in ports:
                continue
            if high is None:
                found |= set(ports[name][1])
            else:
                first, last = sorted((int(high), int(low if low is not None else high)))
                found |= {f"{name}[{index}]" for index in range(first, last + 1)} & bits
        return found

    for statement in body.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in ("input", "output", "inout", "wire", "endmodule", "module"):
            continue
        if words[0] == "assign":
            target, _, source = words[1].partition("=")
            if re.fullmatch(r"\s*\d*'[bhd][01xz]+\s*", source):
                tied |= names(target)
            else:
                read_bits |= names(source)
            continue
        connected = set()
        for expression in CONNECTION.findall(statement):
            connected |= names(expression)
        if re.match(r"TIE(HI|LO)", words[0]):
            tied |= connected
        else:
            read_bits |= connected
    unread = {bit for name, (direction, port_bits) in ports.items() if direction == "input" for bit in port_bits if bit not in read_bits}
    constant = {bit for bit in tied if bit not in read_bits}
    return unread, constant


# CONSTRAINTS
def read_sdc(path, bits):
    """Clock ports, and per port bit its clock, case value or delay bound."""
    text = read(path).replace("\\\n", " ")
    clocks, clocked, cased, bounded = {}, {}, set(), set()

    def ports_of(line, number, every=False):
        groups = [braced or bare for braced, bare in re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]", line)]
        if not groups:
            sys.exit(f"{path}:{number}: cannot read the ports of '{line[:60]}'")
        found = set()
        for pattern in " ".join(groups if every else groups[-1:]).split():
            wanted = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
            matched = {bit for bit in bits if wanted.match(bit)}
            if not matched:
                sys.exit(f"{path}:{number}: {pattern} matches no port")
            found |= matched
        return found

    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            name = re.search(r"-name\s+\{?([^\s}]+)", line)
            if not name:
                sys.exit(f"{path}:{number}: cannot read the clock name")
            for port in ports_of(line, number):
                clocks[port] = name.group(1)
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock\s+(?:\[get_clocks \{?([^\]}]+)\}?\]|\{?([^\s}\[]+))", line)
            if not clock:
                sys.exit(f"{path}:{number}: cannot read the clock of '{line[:60]}'")
            for port in ports_of(line, number):
                clocked.setdefault(port, set()).add((clock.group(1) or clock.group(2)).strip())
        elif words[0] == "set_case_analysis":
            cased |= ports_of(line, number)
        elif words[0] in ("set_max_delay", "set_false_path") and "-from" in line:
            start = line.split("-from", 1)[1].split("-to")[0]
            if "get_ports" in start:
                bounded |= ports_of(start, number, every=True)
    if not clocks:
        sys.exit(f"{path}: no create_clock")
    return clocks, clocked, cased, bounded


def read_block_timing(path):
    columns = ("port", "arc", "edge", "clock", "clock_slew_ps", "data_slew_ps", "load_ff", "block_ps")
    try:
        with open(path) as text:
            rows = list(csv.DictReader(text, delimiter="\t"))
    except OSError as error:
        sys.exit(f"{path}: {error}")
    if not rows or any(column not in rows[0] for column in columns):
        sys.exit(f"{path}: no rows, or not the columns {', '.join(columns)}")
    for number, row in enumerate(rows, 2):
        if any(row[column] in (None, "") for column in columns) or (row["arc"], row["edge"]) not in TABLES:
            sys.exit(f"{path}:{number}: cannot read the row")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib")
    parser.add_argument("netlist")
    parser.add_argument("--sdc", required=True, help="the mode's SDC as written from the layout")
    parser.add_argument("--block-timing", help="the block's own timing of some ports at the model's corner (TSV)")
    args = parser.parse_args()

    findings = Findings("check_liberty")
    top, ports = read_ports(args.netlist)
    bits = {bit: direction for direction, port_bits in ports.values() for bit in port_bits}
    try:
        library = parse_liberty(args.lib)
        cells = library.children("cell")
        if len(cells) != 1 or cells[0].name() != top:
            sys.exit(f"{args.lib}: cells {', '.join(cell.name() for cell in cells) or 'none'}, not {top} alone")
        pins, buses = model_pins(library, cells[0])
    except LibertyError as error:
        sys.exit(f"{args.lib}: {error}")
    time_unit = {"1ps": 1.0, "1ns": 1000.0}.get(library.attributes.get("time_unit"))
    load_unit = {("1", "ff"): 1.0, ("1", "pf"): 1000.0}.get(tuple(value.lower() for value in library.complex.get("capacitive_load_unit", [["", ""]])[0]))
    if time_unit is None or load_unit is None:
        sys.exit(f"{args.lib}: time or load unit missing or not ps/ns and fF/pF")

    # PINS AND PORTS
    for bit in sorted(set(bits) - set(pins)):
        findings.fail("pins", f"{bit} is a port of the netlist and no pin of the model")
    for bit in sorted(set(pins) - set(bits)):
        findings.fail("pins", f"{bit} is a pin of the model and no port of the netlist")
    for bit in sorted(set(pins) & set(bits)):
        if pins[bit][1] != bits[bit]:
            findings.fail("pins", f"{bit} is {pins[bit][1]} in the model, {bits[bit]} in the netlist")
    for name, (direction, port_bits) in ports.items():
        if len(port_bits) > 1 and buses.get(name) != len(port_bits):
            findings.fail("pins", f"bus {name} is {buses.get(name, 'no bus')} wide in the model, {len(port_bits)} in the netlist")
    if not findings.failed["pins"]:
        findings.passed("pins", f"{len(pins)} pins equal the netlist's ports in name, direction and width")

    # CLOCKS
    clocks, clocked, cased, bounded = read_sdc(args.sdc, set(bits))
    for port, clock in sorted(clocks.items()):
        pin = pins.get(port, (None,))[0]
        if pin is None or pin.attributes.get("clock") != "true":
            findings.fail("clocks", f"{port} is not a clock pin of the model")
    if not findings.failed["clocks"]:
        findings.passed("clocks", f"{', '.join(sorted(clocks))} are clock pins")

    # ARCS
    unread, constant = port_use(args.netlist, ports)
    counts = {"setup and hold": 0, "clock to output": 0}
    for bit, direction in sorted(bits.items()):
        pin = pins.get(bit, (None,))[0]
        if pin is None or bit in clocks:
            continue
        if bit in cased or (direction == "input" and bit in unread) or (direction == "output" and bit in constant):
            continue
        domains = clocked.get(bit, set())
        if not domains:
            if not (direction == "input" and bit in bounded):
                findings.fail("arcs", f"{bit} has no clock, case value or delay bound in {args.sdc}")
            continue
        for clock in sorted(domains):
            if direction == "input":
                for kind in ("setup_rising", "hold_rising"):
                    if not arcs(pin, kind, clock):
                        findings.fail("arcs", f"{bit} has no {kind} arc to {clock}")
                counts["setup and hold"] += 1
            else:
                if not arcs(pin, "rising_edge", clock):
                    findings.fail("arcs", f"{bit} has no rising_edge arc from {clock}")
                counts["clock to output"] += 1
    if not findings.failed["arcs"]:
        findings.passed("arcs", f"{counts['setup and hold']} inputs with setup and hold to their clock, "
                                f"{counts['clock to output']} outputs with a clock-to-output arc")
    skipped = [("held by case analysis", sorted(cased)), ("unread", sorted(unread)), ("tied", sorted(constant)),
               ("bounded without a clock", sorted(bit for bit in bounded if bit not in clocked))]
    print("check_liberty: no arc expected: " + "; ".join(f"{label} {' '.join(names) or 'none'}" for label, names in skipped))

    # BLOCK TIMING
    if args.block_timing:
        for row in read_block_timing(args.block_timing):
            label = f"{row['port']} {row['arc']} {row['edge']}"
            pin = pins.get(row["port"], (None,))[0]
            groups = arcs(pin, row["arc"], row["clock"]) if pin is not None else []
            if not groups:
                findings.fail("timing", f"{label}: the model has no such arc")
                continue
            try:
                clock_slew = float(row["clock_slew_ps"]) / time_unit
                if row["arc"] == "setup_rising":
                    point = {"related_pin_transition": clock_slew, "constrained_pin_transition": float(row["data_slew_ps"]) / time_unit}
                else:
                    capacitance = float(pin.attributes["capacitance"])
                    point = {"input_net_transition": clock_slew, "total_output_net_capacitance": float(row["load_ff"]) / load_unit + capacitance}
                tables = [table for group in groups for table in group.children(TABLES[row["arc"], row["edge"]])]
                if not tables:
                    raise LibertyError(f"line {groups[0].line}: no {TABLES[row['arc'], row['edge']]} table")
                model = max(lookup(library, table, point) for table in tables) * time_unit
                block = float(row["block_ps"])
            except (KeyError, ValueError, LibertyError) as error:
                findings.fail("timing", f"{label}: cannot compare ({error})")
                continue
            text = f"{label}: model {model:.2f} ps, block {block:.2f} ps"
            if abs(model - block) > TOLERANCE_PS:
                findings.fail("timing", f"{text}, off by {model - block:+.2f} ps")
            else:
                print(f"check_liberty: ok timing: {text}")

    findings.finish()


if __name__ == "__main__":
    main()
