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
    args = parser.parse_args()

    # GLOBAL ROUTE
    # The last call of the step writes its congestion report only where edges
    # stay over capacity, one entry each.
    grt = read(os.path.join(args.logs, "5_1_grt.log"))
    if not re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%", grt, re.M):
        sys.exit("route_summary: no congestion table in the global route log")
    last = os.path.join(args.reports, "congestion_post_recover_power.rpt")
    overflow = len(re.findall(r"^violation type:", read(last), re.M)) if os.path.exists(last) else 0
    print(f"grt_overflow {overflow}")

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
