#!/usr/bin/env python3
import argparse

from reports import filter_stage, finish, number, read_tsv


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fanout", help="fanout.tsv of the routed layout")
    parser.add_argument("--limit", type=int, default=24, help="most sinks of a filter pipeline register")
    parser.add_argument("--out")
    args = parser.parse_args()

    rows = read_tsv(args.fanout, ["register", "cell", "fanout", "x_um", "y_um"])
    lines = [f"{'clone':56} {'fanout':>6} {'x um':>8} {'y um':>8}"]
    failures = []
    clones = 0
    filters = 0
    for row in rows:
        name = row["register"].replace("\\", "")
        fanout = int(number(args.fanout, row, "fanout"))
        if "_dup" in name:
            clones += 1
            lines.append(f"{name:56} {fanout:6d} {row['x_um']:>8} {row['y_um']:>8}")
        if filter_stage(name) is not None:
            filters += 1
            if fanout > args.limit:
                failures.append(f"{name} drives {fanout} sinks")
    if not filters:
        failures.append("no filter pipeline registers in the report")
    lines.append(f"{clones} clones, {filters} filter pipeline registers, at most {args.limit} sinks each")
    finish(args.out, lines, failures)


if __name__ == "__main__":
    main()
