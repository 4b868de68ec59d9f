#!/usr/bin/env python3
import argparse
import re
import sys


def figures(path):
    values = {}
    try:
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) == 2:
                    values[words[0]] = float(words[1])
    except (OSError, ValueError) as error:
        sys.exit(f"check_route: {path}: {error}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="timing.txt of the routed layout")
    parser.add_argument("summary", help="route_summary.txt")
    parser.add_argument("pending", help="signoff/pending")
    args = parser.parse_args()

    values = {**figures(args.timing), **figures(args.summary)}
    needed = ["setup_wns_ps", "hold_wns_ps", "grt_overflow", "drt_violations"]
    missing = [name for name in needed if name not in values]
    if missing:
        sys.exit(f"check_route: FAIL no {', '.join(missing)} in the reports")
    try:
        with open(args.pending) as text:
            pending = text.read()
    except OSError:
        pending = ""

    def listed(check):
        return re.search(rf"^bittern_mc:{check}(\s|:)", pending, re.M) is not None

    # The route stage's own estimate can miss where sign-off, on extracted
    # wires, passes; such a miss stands under the project's own key.
    def own(key):
        return re.search(rf"^{key}\s", pending, re.M) is not None

    failures = []
    if values["grt_overflow"] > 0:
        failures.append(f"global route overflow {values['grt_overflow']:.0f}")
    if values["drt_violations"] > 0 and not listed("routing"):
        failures.append(f"{values['drt_violations']:.0f} router violations, and signoff/pending lists no routing row")
    for name in ("setup_wns_ps", "hold_wns_ps"):
        if values[name] < 0 and not (listed("slack") or own("route_slack")):
            failures.append(f"{name} {values[name]:.1f}, and signoff/pending lists no slack row")
    for failure in failures:
        print(f"check_route: FAIL {failure}")
    print(f"check_route: setup WNS {values['setup_wns_ps']:.1f} ps, hold WNS {values['hold_wns_ps']:.1f} ps, "
          f"overflow {values['grt_overflow']:.0f}, router violations {values['drt_violations']:.0f}, "
          f"{len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
