#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def find_cell(text, instance):
    cell = re.search(r"\s" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    if not cell:
        sys.exit(f"damage_netlist: no cell {instance}")
    return cell


def pin_net(body, instance, pin):
    found = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    if not found:
        sys.exit(f"damage_netlist: {instance} has no pin {pin}")
    return found.group(1)


def reconnect(body, pin, net):
    return re.sub(r"\." + pin + r"\(([^()]*)\)", lambda match: "." + pin + "(" + net + ")", body)


def main():
    parser = argparse.ArgumentParser(description="A copy of a netlist with the nets of two input pins swapped")
    parser.add_argument("netlist")
    parser.add_argument("instance")
    parser.add_argument("first_pin")
    parser.add_argument("second_pin", help="a pin of the same cell, or OTHER_INSTANCE/PIN")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    if "/" in args.second_pin:
        other, other_pin = args.second_pin.rsplit("/", 1)
    else:
        other, other_pin = args.instance, args.second_pin

    first = find_cell(text, args.instance)
    first_net = pin_net(first.group(1), args.instance, args.first_pin)
    if other == args.instance:
        second_net = pin_net(first.group(1), args.instance, other_pin)
        if first_net == second_net:
            sys.exit("damage_netlist: both pins are on one net, so the swap changes nothing")
        body = first.group(1)
        body = re.sub(r"\.(" + args.first_pin + "|" + other_pin + r")\(([^()]*)\)",
                      lambda match: "." + match.group(1) + "(" + (second_net if match.group(1) == args.first_pin
                                                                  else first_net) + ")", body)
        text = text[:first.start(1)] + body + text[first.end(1):]
    else:
        second = find_cell(text, other)
        second_net = pin_net(second.group(1), other, other_pin)
        if first_net == second_net:
            sys.exit("damage_netlist: both pins are on one net, so the swap changes nothing")
        edits = sorted([(first, reconnect(first.group(1), args.first_pin, second_net)),
                        (second, reconnect(second.group(1), other_pin, first_net))],
                       key=lambda edit: edit[0].start(1), reverse=True)
        for cell, body in edits:
            text = text[:cell.start(1)] + body + text[cell.end(1):]
    Path(args.out).write_text(text)
    print(f"damage_netlist: {args.instance} {args.first_pin} and {other}/{other_pin} swapped in {args.out}")


if __name__ == "__main__":
    main()
