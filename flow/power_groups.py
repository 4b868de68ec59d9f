#!/usr/bin/env python3
import argparse
import re
import sys

# The flops' own internal power falls into two groups, up to 0.45 uW for a
# flop behind a gate that is closed most of the run and 1.9 uW and up for one
# clocked on every edge.
GATED_INTERNAL_W = 1.0e-6
# A flop clocked on every edge whose output switching stays below this holds
# its value through an enable multiplexer.
HELD_SWITCHING_W = 0.05e-6

# CELL KINDS
# Tree cells are named by the tree builder and our own clock scripts, hold
# cells by the hold repair.
KINDS = [
    ("macros", lambda name, cell: cell.startswith("fakeram")),
    ("flops", lambda name, cell: re.match(r"(SDF|DFF)", cell) is not None),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("clock tree buffers", lambda name, cell: re.match(r"clk(buf|_)", name) is not None),
    ("hold cells", lambda name, cell: name.startswith("hold")),
    ("combinational cells", lambda name, cell: True),
]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# REGISTER GROUPS
# The groups of the plan's power table, then the rest of each unit. A flop
# falls into the first group whose pattern matches its name.
GROUPS = [
    ("V history", r"g_lane\[\d+\]\.u_lane\.history_s08"),
    ("V window and V coefficient selects", r"g_lane\[\d+\]\.u_lane\.(window_s08|vsel_(low|high)_s07)"),
    ("V half of the lanes, stages 9 to 12", r"g_lane\[\d+\]\.u_lane\.\w+_s(09|1[0-2])\b"),
    ("OBMC stages 11 to 14", r"u_obmc\.\w+_s1[1-4]\b"),
    ("tile buffer read data", r"u_tile_buf\.rd_word_s02"),
    ("register memories", r"(u_footprint\.release_mem|u_axi_rd\.(desc|len)_mem|u_window_seq\.cmd\[|u_tile_dec\.carry)"),
    ("decompressor beat buffer", r"u_tile_dec\.g_beat"),
    ("decompressor pipeline", r"u_tile_dec\."),
    ("OBMC hold", r"u_obmc\.g_hold"),
    ("output buffer storage", r"u_out\.g_entry"),
    ("lanes, other", r"g_lane\["),
    ("OBMC, other", r"u_obmc\."),
    ("output buffer, other", r"u_out\."),
    ("tile buffer, other", r"u_tile_buf\."),
    ("alignment", r"u_align\."),
    ("window sequencer", r"u_window_seq\."),
    ("footprint generator", r"u_footprint\."),
    ("affine phase unit", r"u_affine\."),
    ("AXI read master", r"u_axi_rd\."),
    ("command intake", r"u_cmd\."),
    ("register file", r"u_apb\."),
    ("resets and the rest", r""),
]


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            sys.exit(f"power_groups: {path} has the header {header}, expected {expected}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_groups: {path} line {number} has {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                sys.exit(f"power_groups: {path} line {number} has a power that is not a number")
            rows.append((fields[0], fields[1], *values))
    return rows


def kind_of(name, cell):
    for kind, test in KINDS:
        if test(name, cell):
            return kind
    return None


def milliwatts(value):
    return f"{1000.0 * value:.2f}"


def table(title, header, lines):
    text = [title, "", "\t".join(header)]
    text += ["\t".join(str(field) for field in line) for line in lines]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="sums a sign-off power report by cell kind and register group")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--out", help="write the tables here as well")
    args = parser.parse_args()

    rows = [row for row in read_instances(args.instances) if not row[1].startswith(PHYSICAL)]
    kinds = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind, _ in KINDS}
    flops = []
    for name, cell, internal, switching, leakage, total in rows:
        kind = kind_of(name, cell)
        entry = kinds[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        if kind == "flops":
            flops.append((name, internal, switching, total))

    missing = [kind for kind in ("macros", "flops", "clock gates", "clock tree buffers") if kinds[kind][0] == 0]
    if missing:
        sys.exit(f"power_groups: no {', '.join(missing)} in {args.instances}")

    # SUMMARY BY CELL KIND
    cell_total = sum(entry[4] for kind, entry in kinds.items() if kind != "macros")
    leakage = sum(entry[3] for kind, entry in kinds.items() if kind != "macros")
    lines = [(kind, entry[0], milliwatts(entry[1]), milliwatts(entry[2]), milliwatts(entry[3]), milliwatts(entry[4]))
             for kind, entry in kinds.items()]
    lines.append(("standard cells", sum(entry[0] for kind, entry in kinds.items() if kind != "macros"),
                  "", "", milliwatts(leakage), milliwatts(cell_total)))
    output = table("cell kinds", ["kind", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"], lines)

    # FLOPS BY CLOCK ACTIVITY
    gated = [flop for flop in flops if flop[1] < GATED_INTERNAL_W]
    clocked = [flop for flop in flops if flop[1] >= GATED_INTERNAL_W]
    held = [flop for flop in clocked if flop[2] < HELD_SWITCHING_W]
    lines = [(label, len(group), milliwatts(sum(flop[1] for flop in group)), milliwatts(sum(flop[3] for flop in group)))
             for label, group in (("behind a closed gate most of the run", gated),
                                  ("clocked on every edge", clocked),
                                  ("clocked on every edge and holding their value", held))]
    output += "\n" + table("flops by clock activity", ["flops", "count", "internal_mw", "total_mw"], lines)

    # REGISTER GROUPS
    patterns = [(label, re.compile(pattern)) for label, pattern in GROUPS]
    sums = {label: [0, 0, 0, 0.0, 0.0] for label, _ in GROUPS}
    for name, internal, switching, total in flops:
        label = next(label for label, pattern in patterns if pattern.match(name))
        entry = sums[label]
        entry[0] += 1
        if internal >= GATED_INTERNAL_W:
            entry[1] += 1
            if switching < HELD_SWITCHING_W:
                entry[2] += 1
        entry[3] += total
        entry[4] += internal
    lines = [(label, *entry[:3], milliwatts(entry[3]), milliwatts(entry[4])) for label, entry in sums.items()]
    lines.append(("all flops", len(flops), len(clocked), len(held), milliwatts(sum(flop[3] for flop in flops)),
                  milliwatts(sum(flop[1] for flop in flops))))
    output += "\n" + table("register groups",
                           ["group", "flops", "every_edge", "held", "total_mw", "internal_mw"], lines)

    sys.stdout.write(output)
    if args.out:
        with open(args.out, "w") as result:
            result.write(output)


if __name__ == "__main__":
    main()
