#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MACRO = "fakeram_256x128"
MACRO_COUNT = 16


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def cell_counts(netlist):
    counts = collections.Counter()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    with open(netlist) as text:
        for line in text:
            found = pattern.match(line)
            if found and found.group(1) not in skip:
                counts[found.group(1)] += 1
    return counts


def scan_twin(cell):
    found = re.match(r"DFFHQN(x\d)_ASAP7_75t_(\w+)$", cell)
    return f"SDFH{found.group(1)}_ASAP7_75t_{found.group(2)}" if found else cell


def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--utilization", type=float, default=0.66)
    parser.add_argument("--aspect", type=float, default=1.6, help="height over width")
    parser.add_argument("--margin", type=float, default=2.16, help="die edge to core, um")
    parser.add_argument("--channel", type=float, default=10.0, help="pin channel of a macro pair, um")
    parser.add_argument("--fixed", help="outline.mk of a frozen outline: check the netlist's starting utilization on it")
    parser.add_argument("--tolerance", type=float, default=0.5, help="allowed distance from --utilization, percent")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = lef_sizes([os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", f"{MACRO}.lef")])

    counts = cell_counts(args.netlist)
    missing = sorted(cell for cell in counts if scan_twin(cell) not in sizes)
    if missing:
        sys.exit(f"outline: no LEF size for {', '.join(missing)}")
    if counts[MACRO] != MACRO_COUNT:
        sys.exit(f"outline: {counts[MACRO]} {MACRO} instances, expected {MACRO_COUNT}")

    macro_width, macro_height = sizes[MACRO]
    macro_area = MACRO_COUNT * macro_width * macro_height
    cell_area = sum(count * sizes[scan_twin(cell)][0] * sizes[scan_twin(cell)][1]
                    for cell, count in counts.items() if cell != MACRO)
    flops = sum(count for cell, count in counts.items() if scan_twin(cell) != cell)
    cells = sum(counts.values()) - counts[MACRO]

    # FROZEN OUTLINE
    # After RTL freeze the outline stays, and the netlist must still start
    # at the utilization that sized it.
    if args.fixed:
        with open(args.fixed) as text:
            found = re.search(r"^export CORE_AREA = ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", text.read(), re.M)
        if not found:
            sys.exit(f"outline: {args.fixed}: no CORE_AREA")
        low_x, low_y, high_x, high_y = (float(value) for value in found.groups())
        utilization = 100 * (cell_area + macro_area) / ((high_x - low_x) * (high_y - low_y))
        verdict = "ok" if abs(utilization - 100 * args.utilization) <= args.tolerance else "FAIL"
        with open(args.output, "w") as out:
            out.write(f"cells {cells}\nflops {flops}\ncell_area_um2 {cell_area:.1f}\nmacro_area_um2 {macro_area:.1f}\n"
                      f"core_um2 {(high_x - low_x) * (high_y - low_y):.1f}\nutilization_pct {utilization:.2f}\n")
        print(f"outline: {verdict} {cells} cells, {flops} flops, cell area {cell_area:.1f} um2, utilization "
              f"{utilization:.2f}% of the core of {args.fixed}, {100 * args.utilization:g}% +- {args.tolerance:g} wanted")
        sys.exit(0 if verdict == "ok" else 1)

    core_area = (cell_area + macro_area) / args.utilization
    width = snap(math.sqrt(core_area / args.aspect), SITE_WIDTH)
    height = snap(width * args.aspect, ROW_HEIGHT)

    # Four face-to-face pairs must fit across, and two tiers with a band between them.
    pairs_width = 4 * (2 * macro_width + args.channel)
    if width < pairs_width:
        sys.exit(f"outline: a core {width:.2f} um wide cannot hold four macro pairs ({pairs_width:.2f} um)")
    if height < 2 * macro_height + 40.0:
        sys.exit(f"outline: a core {height:.2f} um tall leaves no logic band between the tiers")

    margin = snap(args.margin, ROW_HEIGHT)
    low_x, low_y = margin, margin
    high_x, high_y = low_x + width, low_y + height
    die_x, die_y = high_x + margin, high_y + margin
    utilization = (cell_area + macro_area) / (width * height)

    with open(args.output, "w") as out:
        out.write(f"# {cells} cells ({flops} flops as scan flops) {cell_area:.1f} um2, "
                  f"macros {macro_area:.1f} um2, utilization {100 * utilization:.1f}%\n")
        out.write(f"export CORE_AREA = {low_x:.3f} {low_y:.3f} {high_x:.3f} {high_y:.3f}\n")
        out.write(f"export DIE_AREA = 0 0 {die_x:.3f} {die_y:.3f}\n")
        out.write(f"export MACRO_CHANNEL = {args.channel:g}\n")
    print(f"outline: {cells} cells, {flops} flops, cell area {cell_area:.1f} um2, "
          f"core {width:.3f} x {height:.3f} um, utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
