#!/usr/bin/env python3
import argparse
import collections
import csv
import re


def unit_of(name):
    """The top-level instance that holds a register, or the port group."""
    head = re.split(r"[./]", name, maxsplit=1)[0]
    if "." in name or "/" in name:
        return head
    return re.sub(r"\[.*", "", head).split("_")[0] + "_ports"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("failing")
    args = parser.parse_args()

    worst = {}
    total = collections.Counter()
    count = collections.Counter()
    with open(args.failing) as tsv:
        for row in csv.DictReader(tsv, delimiter="\t"):
            unit = unit_of(row["end"])
            slack = float(row["slack"])
            total[unit] += slack
            count[unit] += 1
            if unit not in worst or slack < worst[unit][0]:
                worst[unit] = (slack, row["start"], row["end"], row["logic"], row["wire"], row["stages_with_logic"])

    print(f"{'unit':24} {'ends':>6} {'worst ps':>9} {'total ps':>10}  logic/wire ps  worst path")
    for unit, (slack, start, end, logic, wire, _) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{unit:24} {count[unit]:6d} {slack:9.1f} {total[unit]:10.1f}  {float(logic):5.0f}/{float(wire):<5.0f}  {start} -> {end}")


if __name__ == "__main__":
    main()
