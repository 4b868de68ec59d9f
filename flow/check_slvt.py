#!/usr/bin/env python3
import argparse

from outline import cell_counts
from reports import finish


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist of the routed layout")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share of the cells, percent")
    parser.add_argument("--out")
    args = parser.parse_args()

    counts = cell_counts(args.netlist)
    physical = ("TAPCELL", "FILLER", "DECAP")
    cells = {cell: count for cell, count in counts.items()
             if cell.endswith(("_L", "_SL")) and not cell.startswith(physical)}
    total = sum(cells.values())
    failures = []
    if not total:
        finish(args.out, [], [f"no standard cells in {args.netlist}"])
    slvt = sum(count for cell, count in cells.items() if cell.endswith("_SL"))
    share = 100.0 * slvt / total
    lines = [f"cells {total}", f"slvt_cells {slvt}", f"slvt_pct {share:.1f} (limit {args.limit:g})"]
    if share > args.limit:
        failures.append(f"SLVT takes {share:.1f}% of the cells")
    finish(args.out, lines, failures)


if __name__ == "__main__":
    main()
