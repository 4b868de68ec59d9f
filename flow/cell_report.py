#!/usr/bin/env python3
import argparse
import os
import re

from outline import MACRO, cell_counts, lef_sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = lef_sizes([os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", f"{MACRO}.lef")])
    counts = cell_counts(args.netlist)

    def area(cell):
        width, height = sizes.get(cell, (0.0, 0.0))
        return width * height

    taps = sum(count for cell, count in counts.items() if cell.startswith("TAPCELL"))
    cells = sum(count for cell, count in counts.items() if cell != MACRO) - taps
    flops = sum(count for cell, count in counts.items() if re.match(r"(DFF|SDF)", cell))
    gates = sum(count for cell, count in counts.items() if cell.startswith("ICG"))
    slvt = sum(count for cell, count in counts.items() if cell.endswith("_SL"))
    buffers = sum(count for cell, count in counts.items() if re.match(r"(BUF|HB)", cell))
    cell_area = sum(count * area(cell) for cell, count in counts.items() if cell != MACRO and not cell.startswith("TAPCELL"))
    print(f"cells {cells}")
    print(f"flops {flops}")
    print(f"clock_gates {gates}")
    print(f"buffers {buffers}")
    print(f"slvt_cells {slvt} ({100.0 * slvt / max(cells, 1):.1f}%)")
    print(f"cell_area_um2 {cell_area:.1f}")
    print(f"macros {counts[MACRO]}")
    print(f"taps {taps}")


if __name__ == "__main__":
    main()
