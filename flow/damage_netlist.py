#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="A copy of a netlist with two input pins of one cell swapped")
    parser.add_argument("netlist")
    parser.add_argument("instance")
    parser.add_argument("first_pin")
    parser.add_argument("second_pin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    cell = re.search(r"\s" + re.escape(args.instance) + r"\s*\((.*?)\);", text, re.S)
    if not cell:
        sys.exit(f"damage_netlist: no cell {args.instance}")
    body = cell.group(1)
    nets = {}
    for pin in (args.first_pin, args.second_pin):
        found = re.search(r"\." + pin + r"\(([^()]*)\)", body)
        if not found:
            sys.exit(f"damage_netlist: {args.instance} has no pin {pin}")
        nets[pin] = found.group(1)
    if nets[args.first_pin] == nets[args.second_pin]:
        sys.exit("damage_netlist: both pins are on one net, so the swap changes nothing")
    swapped = re.sub(r"\.(" + args.first_pin + "|" + args.second_pin + r")\(([^()]*)\)",
                     lambda match: "." + match.group(1) + "(" + nets[args.second_pin if match.group(1) == args.first_pin
                                                                  else args.first_pin] + ")", body)
    Path(args.out).write_text(text[:cell.start(1)] + swapped + text[cell.end(1):])
    print(f"damage_netlist: {args.instance} {args.first_pin} and {args.second_pin} swapped in {args.out}")


if __name__ == "__main__":
    main()
