#!/usr/bin/env python3
import argparse
import collections
import csv
import fnmatch
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYERS = ("M8", "M9")
REGIONS = {"top": "north", "bottom": "south", "left": "west", "right": "east"}
TOLERANCE = 0.0005


class Findings:
    def __init__(self, name):
        self.name = name
        self.failed = collections.Counter()

    def fail(self, kind, text):
        self.failed[kind] += 1
        if self.failed[kind] <= 8:
            print(f"{self.name}: FAIL {kind}: {text}")

    def passed(self, kind, text):
        print(f"{self.name}: ok {kind}: {text}")

    def finish(self):
        if self.failed:
            total = sum(self.failed.values())
            print(f"{self.name}: {total} failures in {', '.join(sorted(self.failed))}")
            sys.exit(1)
        print(f"{self.name}: all checks pass")


def read(path):
    try:
        with open(path) as text:
            return text.read()
    except OSError as error:
        sys.exit(f"{path}: {error}")


def read_ports(path):
    """Ports of the top module: {name: (direction, bits)}, bits in netlist order."""
    text = read(path)
    header = re.search(r"^\s*module\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"{path}: no module header")
    names = [name.strip() for name in header.group(2).split(",")]
    body = text[header.end():text.find("endmodule", header.end())]
    ports = {}
    for found in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", body, re.M):
        direction, high, low, name = found.groups()
        if high is None:
            bits = [name]
        else:
            step = -1 if int(high) >= int(low) else 1
            bits = [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
        ports[name] = (direction, bits)
    missing = [name for name in names if name not in ports]
    if missing or not ports:
        sys.exit(f"{path}: ports without a declaration: {', '.join(missing[:5]) or 'all'}")
    return header.group(1), ports


def bus_name(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def read_lef(path):
    """The one macro of an abstract: name, size, pins and obstructions."""
    macro = {"name": None, "size": None, "pins": {}, "obs": collections.defaultdict(list)}
    pin = None
    section = None
    layer = None
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        where = f"{path}:{number}"
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "ORIGIN",
                       "SYMMETRY", "SITE", "SHAPE", "CLASS") or keyword.startswith("ANTENNA"):
            if keyword == "CLASS" and section == "macro" and words[1] != "BLOCK":
                sys.exit(f"{where}: macro class {words[1]}, not BLOCK")
            continue
        if keyword == "MACRO":
            if macro["name"] is not None:
                sys.exit(f"{where}: a second macro {words[1]}")
            macro["name"], section = words[1], "macro"
        elif keyword == "SIZE" and section == "macro":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and section == "macro":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            if words[1] in macro["pins"]:
                sys.exit(f"{where}: pin {words[1]} given twice")
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "PORT" and section == "pin":
            section = "port"
        elif keyword == "OBS" and section == "macro":
            section = "obs"
        elif keyword == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif keyword == "RECT" and section in ("port", "obs") and layer:
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                sys.exit(f"{where}: cannot read the rectangle")
            if section == "port":
                pin["shapes"].append((layer, box))
            else:
                macro["obs"][layer].append(box)
        elif keyword == "END":
            if section == "port":
                section = "pin"
            elif section == "pin":
                section = "macro"
            elif section == "obs":
                section = "macro"
            elif section == "macro" and len(words) > 1 and words[1] == macro["name"]:
                section = "done"
            elif len(words) > 1 and words[1] in ("UNITS", "LIBRARY"):
                pass
            else:
                sys.exit(f"{where}: END out of place")
            layer = None
        else:
            sys.exit(f"{where}: cannot read '{line.strip()}'")
    if section != "done" or macro["name"] is None or macro["size"] is None:
        sys.exit(f"{path}: no complete macro with a SIZE")
    return macro


def read_sides(path):
    """Port patterns of each die edge, as the pin placement script gives them."""
    sides = []
    for found in re.finditer(r"-region\s+(top|bottom|left|right):\S*\s+-pin_names\s+\[port_names\s+\{([^}]*)\}\]", read(path)):
        sides += [(pattern, REGIONS[found.group(1)]) for pattern in found.group(2).split()]
    if not sides:
        sys.exit(f"{path}: no pin regions")
    return sides


def read_die(path):
    found = re.search(r"^export DIE_AREA = ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", read(path), re.M)
    if not found:
        sys.exit(f"{path}: no DIE_AREA")
    left, bottom, right, top = (float(value) for value in found.groups())
    return right - left, top - bottom


def read_straps(path):
    straps = collections.defaultdict(set)
    with open(path) as text:
        rows = list(csv.DictReader(text, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no rows")
    for number, row in enumerate(rows, 2):
        try:
            box = tuple(round(float(row[key]), 3) for key in ("xlo_um", "ylo_um", "xhi_um", "yhi_um"))
        except (KeyError, TypeError, ValueError):
            sys.exit(f"{path}:{number}: cannot read the row")
        straps[row["net"]].add((row["layer"], box))
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("--outline", default=os.path.join(HERE, "outline.mk"))
    parser.add_argument("--pins", default=os.path.join(HERE, "pins.tcl"), help="pin placement script with the edges")
    parser.add_argument("--straps", help="the layout's supply straps on their top layer (TSV)")
    parser.add_argument("--same-as", help="an abstract whose size and signal pins this one must repeat exactly")
    args = parser.parse_args()

    findings = Findings("check_lef")
    top, ports = read_ports(args.netlist)
    macro = read_lef(args.lef)
    sides = read_sides(args.pins)
    width, height = read_die(args.outline)

    # MACRO AND SIZE
    if macro["name"] != top:
        findings.fail("macro", f"the macro is {macro['name']}, the netlist's top {top}")
    if abs(macro["size"][0] - width) > TOLERANCE or abs(macro["size"][1] - height) > TOLERANCE:
        findings.fail("size", f"SIZE {macro['size'][0]} BY {macro['size'][1]}, the die is {width} by {height}")
    else:
        findings.passed("size", f"{width} x {height} um, the die")

    # PINS AND PORTS
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    signals = {name: pin for name, pin in macro["pins"].items() if name not in supplies}
    expected = {}
    for name, (direction, bits) in ports.items():
        for bit in bits:
            expected[bit] = direction.upper()
    for name, (direction, bits) in ports.items():
        found = [bit for bit in signals if bit != name and bus_name(bit) == name]
        if len(bits) > 1 and len(found) != len(bits):
            findings.fail("widths", f"bus {name} has {len(found)} bits in the LEF, {len(bits)} in the netlist")
    for bit in sorted(set(expected) - set(signals)):
        findings.fail("ports", f"{bit} is a port of the netlist and missing from the LEF")
    for bit in sorted(set(signals) - set(expected)):
        findings.fail("ports", f"{bit} is a pin of the LEF and no port of the netlist")
    for bit in sorted(set(signals) & set(expected)):
        if signals[bit]["direction"] != expected[bit]:
            findings.fail("directions", f"{bit} is {signals[bit]['direction']} in the LEF, {expected[bit]} in the netlist")
    if not findings.failed["ports"] and not findings.failed["directions"] and not findings.failed["widths"]:
        findings.passed("ports", f"{len(signals)} signal pins equal the netlist's ports in name, direction and width")

    # EDGES AND LAYERS
    for bit, pin in sorted(signals.items()):
        side = next((side for pattern, side in sides if fnmatch.fnmatchcase(bus_name(bit), pattern)), None)
        if side is None:
            findings.fail("edges", f"{bit} has no edge in {args.pins}")
            continue
        if not pin["shapes"]:
            findings.fail("edges", f"{bit} has no shape")
        for layer, (xlo, ylo, xhi, yhi) in pin["shapes"]:
            touches = {"west": xlo <= TOLERANCE, "east": xhi >= width - TOLERANCE,
                       "south": ylo <= TOLERANCE, "north": yhi >= height - TOLERANCE}
            if not touches[side]:
                found = [edge for edge, touch in touches.items() if touch]
                findings.fail("edges", f"{bit} lies {'on the ' + found[0] + ' edge' if found else 'inside the die'}, not on the {side} edge")
            if layer not in SIGNAL_LAYERS:
                findings.fail("layers", f"{bit} has a shape on {layer}, above M7")
    if not findings.failed["edges"] and not findings.failed["layers"]:
        findings.passed("edges", f"every signal pin on its edge, on {', '.join(sorted({layer for pin in signals.values() for layer, _ in pin['shapes']}))}")

    # SUPPLIES
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = supplies.get(name)
        if pin is None or pin["use"] != use:
            findings.fail("supplies", f"{name} is not a {use} pin")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if not layers or not layers <= set(SUPPLY_LAYERS):
            findings.fail("supplies", f"{name} has shapes on {', '.join(sorted(layers)) or 'no layer'}, not on M8 or M9 alone")
    for name in sorted(set(supplies) - {"VDD", "VSS"}):
        findings.fail("supplies", f"{name} is a supply pin the block does not have")
    if args.straps:
        straps = read_straps(args.straps)
        for name in ("VDD", "VSS"):
            shapes = {(layer, tuple(round(value, 3) for value in box)) for layer, box in supplies.get(name, {"shapes": []})["shapes"]}
            if shapes != straps.get(name, set()):
                findings.fail("supplies", f"{name} has {len(shapes)} pin shapes, the layout {len(straps.get(name, ()))} straps "
                                          f"on its top layer, and {len(shapes ^ straps.get(name, set()))} differ")
    if not findings.failed["supplies"]:
        described = ", ".join(f"{name} {len(pin['shapes'])} shapes on {'/'.join(sorted({layer for layer, _ in pin['shapes']}))}"
                              for name, pin in sorted(supplies.items()))
        findings.passed("supplies", described + (", equal to the layout's straps" if args.straps else ""))

    # OBSTRUCTIONS
    for layer in SIGNAL_LAYERS:
        whole = any(xlo <= TOLERANCE and ylo <= TOLERANCE and xhi >= width - TOLERANCE and yhi >= height - TOLERANCE
                    for xlo, ylo, xhi, yhi in macro["obs"].get(layer, []))
        if not whole:
            findings.fail("obstructions", f"{layer} is not obstructed over the whole die")
    if not findings.failed["obstructions"]:
        findings.passed("obstructions", "M1 to M7 obstructed over the whole die")

    # SAME SIZE AND PINS AS ANOTHER ABSTRACT
    # A product that takes another's place in the parent keeps its size, pin
    # names, directions, layers and shapes.
    if args.same_as:
        other = read_lef(args.same_as)
        if other["size"] != macro["size"]:
            findings.fail("same", f"SIZE {macro['size']} against {other['size']} in {args.same_as}")
        other_signals = {name: pin for name, pin in other["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        for name in sorted(set(signals) ^ set(other_signals)):
            findings.fail("same", f"{name} is a pin of only one of the two abstracts")
        for name in sorted(set(signals) & set(other_signals)):
            mine = (signals[name]["direction"], sorted(signals[name]["shapes"]))
            theirs = (other_signals[name]["direction"], sorted(other_signals[name]["shapes"]))
            if mine != theirs:
                findings.fail("same", f"{name} differs in direction or shapes from {args.same_as}")
        if not findings.failed["same"]:
            findings.passed("same", f"size and {len(signals)} signal pins equal those of {args.same_as}")

    findings.finish()


if __name__ == "__main__":
    main()
