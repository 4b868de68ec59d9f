#!/usr/bin/env python3
import argparse
import os
import re
import sys


def read(path):
    try:
        with open(path) as text:
            return text.read()
    except OSError as error:
        sys.exit(f"route_summary: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs")
    parser.add_argument("reports")
    parser.add_argument("overflow", help="overflow.txt, counted again on the saved global route")
    args = parser.parse_args()

    # GLOBAL ROUTE
    grt = read(os.path.join(args.logs, "5_1_grt.log"))
    if not re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%", grt, re.M):
        sys.exit("route_summary: no congestion table in the global route log")
    counted = re.fullmatch(r"grt_overflow (\d+)\n", read(args.overflow))
    if not counted:
        sys.exit(f"route_summary: {args.overflow} holds no overflow count")
    print(f"grt_overflow {counted.group(1)}")

    # DETAILED ROUTE
    drt = read(os.path.join(args.logs, "5_2_route.log"))
    counts = re.findall(r"Number of violations = (\d+)", drt)
    if not counts:
        sys.exit("route_summary: no violation count in the detailed route log")
    drc = os.path.join(args.reports, "5_route_drc.rpt")
    markers = len(re.findall(r"^violation type", read(drc), re.M)) if os.path.exists(drc) else 0
    print(f"drt_violations {counts[-1]}")
    print(f"drt_report_markers {markers}")


if __name__ == "__main__":
    main()
