#!/usr/bin/env python3
import argparse
import collections

from reports import LAST_STAGE, FIRST_STAGE, filter_stage, finish, number, read_tsv


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="endpoints.tsv of the slow corner, func mode")
    parser.add_argument("--spread", type=float, default=80.0, help="largest spread of the stage slacks, ps")
    parser.add_argument("--out")
    args = parser.parse_args()

    rows = read_tsv(args.endpoints, ["register", "pin", "setup_ps"])
    worst = {}
    count = collections.Counter()
    for row in rows:
        if row["pin"] != "D":
            continue
        stage = filter_stage(row["register"])
        if stage is None:
            continue
        slack = number(args.endpoints, row, "setup_ps")
        count[stage] += 1
        if stage not in worst or slack < worst[stage][0]:
            worst[stage] = (slack, row["register"])

    lines = [f"{'stage':6} {'registers':>9} {'worst ps':>9}  register"]
    failures = []
    for stage in range(FIRST_STAGE, LAST_STAGE + 1):
        if stage not in worst:
            failures.append(f"stage s{stage:02d} has no registers in the report")
            continue
        slack, register = worst[stage]
        lines.append(f"s{stage:02d}    {count[stage]:9d} {slack:9.1f}  {register}")
        if slack <= 0:
            failures.append(f"stage s{stage:02d} misses setup by {-slack:.1f} ps")
    if worst:
        slacks = [slack for slack, _ in worst.values()]
        spread = max(slacks) - min(slacks)
        lines.append(f"spread {spread:.1f} ps (limit {args.spread:g})")
        if spread > args.spread:
            failures.append(f"stage slacks spread over {spread:.1f} ps")
    finish(args.out, lines, failures)


if __name__ == "__main__":
    main()
