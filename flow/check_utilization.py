#!/usr/bin/env python3
import argparse
import os
import re
import sys

from outline import MACRO, lef_sizes
from reports import finish

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read(path):
    try:
        with open(path) as text:
            return text.read()
    except OSError as error:
        sys.exit(f"{path}: {error}")


def core_area(path):
    found = re.search(r"^export CORE_AREA = ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", read(path), re.M)
    if not found:
        sys.exit(f"{path}: no CORE_AREA")
    left, bottom, right, top = (float(value) for value in found.groups())
    return (right - left) * (top - bottom)


def components(path):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", read(path), re.M | re.S)
    if not section:
        sys.exit(f"{path}: no components")
    return re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="DEF of the routed layout")
    parser.add_argument("outline", help="outline.mk with the core")
    parser.add_argument("--start", type=float, default=66.0, help="utilization that the outline was sized for, percent")
    parser.add_argument("--limit", type=float, default=75.0, help="largest utilization, percent")
    parser.add_argument("--out")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = lef_sizes([os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", f"{MACRO}.lef")])
    masters = components(args.def_file)
    core = core_area(args.outline)

    unknown = sorted({master for master in masters if master not in sizes})
    if unknown:
        sys.exit(f"{args.def_file}: no LEF size for {', '.join(unknown[:5])}")
    cells = sum(sizes[master][0] * sizes[master][1] for master in masters
                if master != MACRO and not master.startswith(PHYSICAL))
    macros = sum(sizes[master][0] * sizes[master][1] for master in masters if master == MACRO)
    utilization = 100.0 * (cells + macros) / core
    lines = [
        f"core_um2 {core:.1f}",
        f"cell_area_um2 {cells:.1f}",
        f"macro_area_um2 {macros:.1f}",
        f"utilization_pct {utilization:.1f} (start {args.start:g}, limit {args.limit:g})",
    ]
    failures = []
    if utilization > args.limit:
        failures.append(f"utilization {utilization:.1f}% is over {args.limit:g}%")
    finish(args.out, lines, failures)


if __name__ == "__main__":
    main()
