#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from outline import MACRO, cell_counts, lef_sizes  # noqa: E402

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
COLUMNS = [("stage", "stage"), ("cells", "cells"), ("area", "cell area um2"), ("utilization", "util %"),
           ("setup_wns", "setup WNS ps"), ("setup_tns", "setup TNS ps"), ("hold_wns", "hold WNS ps"),
           ("overflow", "overflow"), ("violations", "router viol."), ("time", "run time")]
# Stage, export folder and the ORFS steps whose logs make its run time.
STAGES = [("floorplan", "floorplan", ("1_synth", "2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn")),
          ("placement", "place", ("3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp")),
          ("clock tree", "cts", ("4_1_cts",)),
          ("global route", "grt", ("5_1_grt",)),
          ("detailed route", "route", ("5_2_route", "5_3_fillcell"))]
FINISH_STEPS = ("6_1_fill", "6_1_merge", "6_report")


class Report:
    def __init__(self, build, logs):
        self.build = build
        self.logs = logs
        self.notes = []
        self.remarks = []

    def path(self, *parts):
        return os.path.join(self.build, *parts)

    def missing(self, reason):
        """A figure that cannot be had prints as n/a, with its reason once under the table."""
        if reason not in self.notes:
            self.notes.append(reason)
        return f"n/a [{self.notes.index(reason) + 1}]"

    def text(self, path):
        try:
            with open(path) as source:
                return source.read()
        except OSError as error:
            sys.exit(f"stage_report: {error}")

    def pairs(self, path):
        """Lines of 'name value'; any other line stops the report."""
        values = {}
        for number, line in enumerate(self.text(path).splitlines(), 1):
            words = line.split()
            if not words or words[0] == "figure":
                continue
            if len(words) < 2:
                sys.exit(f"stage_report: {path}:{number}: cannot read '{line}'")
            values[words[0]] = words[1]
        return values

    def number(self, path, values, name):
        if name not in values:
            sys.exit(f"stage_report: {path}: no {name}")
        try:
            return float(values[name])
        except ValueError:
            sys.exit(f"stage_report: {path}: {name} '{values[name]}' is not a number")

    def metrics(self, path):
        try:
            return json.loads(self.text(path))
        except json.JSONDecodeError as error:
            sys.exit(f"stage_report: {path}: {error}")

    def elapsed(self, step, folder="base"):
        path = os.path.join(self.logs, folder, f"{step}.log")
        if not os.path.exists(path):
            return None
        found = re.findall(r"^Elapsed time: ([\d:.]+)\[h:\]min:sec", self.text(path), re.M)
        if not found:
            sys.exit(f"stage_report: {path}: no elapsed time")
        seconds = 0.0
        for part in found[-1].split(":"):
            seconds = seconds * 60 + float(part)
        return seconds

    def run_time(self, steps, folder="base"):
        times = [self.elapsed(step, folder) for step in steps]
        if any(time is None for time in times):
            absent = [step for step, time in zip(steps, times) if time is None]
            return self.missing(f"no log of {', '.join(absent)} under {os.path.join(self.logs, folder)}")
        return clock(sum(times))


def clock(seconds):
    minutes, seconds = divmod(round(seconds), 60)
    return f"{minutes}:{seconds:02d}"


def cells_of(netlist):
    counts = cell_counts(netlist)
    return sum(count for cell, count in counts.items() if cell != MACRO and not cell.startswith(PHYSICAL)), counts.get(MACRO, 0)


def core_area(path):
    with open(path) as outline:
        found = re.search(r"^export CORE_AREA = ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", outline.read(), re.M)
    if not found:
        sys.exit(f"stage_report: {path}: no CORE_AREA")
    left, bottom, right, top = (float(value) for value in found.groups())
    return (right - left) * (top - bottom)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="the flow's build folder (build/flow)")
    parser.add_argument("--outline", help="outline.mk with the core; default the build's own")
    parser.add_argument("--out")
    parser.add_argument("--no-functional-eco", action="store_true",
                        help="the product has no functional ECO; its layout is that of the ECO round")
    args = parser.parse_args()

    report = Report(args.build, os.path.join(args.build, "orfs", "logs", "asap7", "bittern_mc"))
    outline = args.outline or report.path("outline.mk")
    core = core_area(outline)
    if "FLOW_HOME" not in os.environ:
        sys.exit("stage_report: FLOW_HOME is not set")
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", f"{MACRO}.lef")
    width, height = lef_sizes([lef])[MACRO]
    rows = []

    # SYNTHESIS
    row = {"stage": "synthesis", "utilization": "-", "overflow": "-", "violations": "-"}
    summary = report.path("synth", "summary.txt")
    if os.path.exists(summary):
        values = report.pairs(summary)
        row["cells"] = f"{report.number(summary, values, 'cells'):.0f}"
        row["area"] = f"{report.number(summary, values, 'cell_area_um2'):.1f}"
    else:
        row["cells"] = row["area"] = report.missing(f"no {summary}")
    for key in ("setup_wns", "setup_tns", "hold_wns"):
        row[key] = report.missing("synthesis times with ideal clocks and wires by fanout, so its slack is left out")
    record = report.path("synth", "run.json")
    if os.path.exists(record):
        wall = report.metrics(record).get("volatile", {}).get("wall_s")
        if not isinstance(wall, (int, float)):
            sys.exit(f"stage_report: {record}: no wall time")
        row["time"] = clock(wall)
    else:
        row["time"] = report.missing(f"no run record {record}")
    rows.append(row)

    # LAYOUT STAGES
    routing = report.path("route", "route_summary.txt")
    route_values = report.pairs(routing) if os.path.exists(routing) else None
    for stage, folder, steps in STAGES:
        row = {"stage": stage, "overflow": "-", "violations": "-"}
        timing, area, netlist = (report.path(folder, name) for name in ("timing.txt", "area.txt", "bittern_mc.v"))
        if os.path.isdir(report.path(folder)):
            values = report.pairs(timing) if os.path.exists(timing) else None
            for key in ("setup_wns", "setup_tns", "hold_wns"):
                row[key] = f"{report.number(timing, values, key + '_ps'):.1f}" if values else report.missing(f"no {timing}")
            if os.path.exists(area):
                found = re.search(r"^Design area ([\d.]+) um\^2", report.text(area), re.M)
                if not found:
                    sys.exit(f"stage_report: {area}: no design area")
                row["utilization"] = f"{100 * float(found.group(1)) / core:.1f}"
                macros = None
                if os.path.exists(netlist):
                    cells, macros = cells_of(netlist)
                    row["cells"] = str(cells)
                else:
                    row["cells"] = report.missing(f"no {netlist}")
                row["area"] = (f"{float(found.group(1)) - macros * width * height:.1f}" if macros is not None
                               else report.missing(f"no {netlist}, so the SRAMs' share of the area is unknown"))
            else:
                row["cells"] = row["area"] = row["utilization"] = report.missing(f"no {area}")
        else:
            for key in ("cells", "area", "utilization", "setup_wns", "setup_tns", "hold_wns"):
                row[key] = report.missing(f"no {report.path(folder)}: the stage's reports were not exported")
        if stage == "global route":
            row["overflow"] = f"{report.number(routing, route_values, 'grt_overflow'):.0f}" if route_values else report.missing(f"no {routing}")
        if stage == "detailed route":
            row["violations"] = f"{report.number(routing, route_values, 'drt_violations'):.0f}" if route_values else report.missing(f"no {routing}")
        row["time"] = report.run_time(steps)
        rows.append(row)

    # FINISH
    # The finished layout is timed first by the ECO stage, before any repair.
    row = {"stage": "finish", "overflow": "-", "violations": "-"}
    eco_path = report.path("eco", "eco.txt")
    eco = report.pairs(eco_path) if os.path.exists(eco_path) else None
    final_netlist = report.path("final", "bittern_mc.v")
    row["cells"] = str(cells_of(final_netlist)[0]) if os.path.exists(final_netlist) else report.missing(f"no {final_netlist}")
    metrics_path = os.path.join(report.logs, "base", "6_report.json")
    if os.path.exists(metrics_path):
        metrics = report.metrics(metrics_path)
        try:
            placed = metrics["finish__design__instance__area"] - metrics["finish__design__instance__area__class:fill_cell"]
            sram = metrics["finish__design__instance__area__class:macro"]
        except KeyError as error:
            sys.exit(f"stage_report: {metrics_path}: no {error}")
        row["area"] = f"{placed - sram:.1f}"
        row["utilization"] = f"{100 * placed / core:.1f}"
    else:
        row["area"] = row["utilization"] = report.missing(f"no {metrics_path}")
    if eco:
        row["setup_wns"] = f"{report.number(eco_path, eco, 'before_setup_wns_ps'):.1f}"
        row["hold_wns"] = f"{report.number(eco_path, eco, 'before_hold_wns_ps'):.1f}"
        row["setup_tns"] = report.missing("the ECO stage records the worst slack of the finished layout, not its total")
    else:
        for key in ("setup_wns", "setup_tns", "hold_wns"):
            row[key] = report.missing(f"no {eco_path}")
    row["time"] = report.run_time(FINISH_STEPS)
    finish = row
    rows.append(row)

    # ECO
    # Our own reports time the final layout one corner a session, as sign-off
    # does, and stand in for the ECO stage's figures where they exist.
    row = {"stage": "ECO", "overflow": "-", "violations": "-"}
    changed = eco.get("changed") == "1" if eco else None
    if changed is None:
        for key in ("cells", "area", "utilization"):
            row[key] = report.missing(f"no {eco_path}")
    elif not changed:
        for key in ("cells", "area", "utilization"):
            row[key] = finish[key]
        report.remarks.append("The ECO stage found nothing to mend and left the finished layout as it was.")
    else:
        netlist = report.path("eco", "bittern_mc.v")
        row["cells"] = str(cells_of(netlist)[0]) if os.path.exists(netlist) else report.missing(f"no {netlist}")
        eco_metrics = os.path.join(report.logs, "eco", "6_report.json")
        if os.path.exists(eco_metrics):
            metrics = report.metrics(eco_metrics)
            placed = metrics["finish__design__instance__area"] - metrics["finish__design__instance__area__class:fill_cell"]
            row["area"] = f"{placed - metrics['finish__design__instance__area__class:macro']:.1f}"
            row["utilization"] = f"{100 * placed / core:.1f}"
        else:
            row["area"] = row["utilization"] = report.missing(f"no {eco_metrics}")
        drc = report.path("eco", "eco_drc.rpt")
        row["violations"] = str(len(re.findall(r"^violation type", report.text(drc), re.M))) if os.path.exists(drc) else report.missing(f"no {drc}")
    if eco:
        prefix = "after" if changed else "before"
        row["setup_wns"] = f"{report.number(eco_path, eco, prefix + '_setup_wns_ps'):.1f}"
        row["hold_wns"] = f"{report.number(eco_path, eco, prefix + '_hold_wns_ps'):.1f}"
        row["setup_tns"] = report.missing("the ECO stage records the worst slack of its layout, not its total")
    else:
        for key in ("setup_wns", "setup_tns", "hold_wns"):
            row[key] = report.missing(f"no {eco_path}")
    row["time"] = (report.run_time(("6_report",), "eco") if changed
                   else report.missing("the ECO session logs no elapsed time"))
    rows.append(row)

    # RELEASE 1.1 ECO
    # The functional ECO on the 1.0 layout. Our own reports time the final
    # layout one corner a session, as sign-off does, and stand in for the
    # ECO's figures where they exist.
    if not args.no_functional_eco:
        row = {"stage": "1.1 ECO", "overflow": "-"}
        rlast_path = report.path("rlast", "layout", "eco.txt")
        rlast = report.pairs(rlast_path) if os.path.exists(rlast_path) else None
        if rlast:
            netlist = report.path("rlast", "layout", "bittern_mc.v")
            row["cells"] = str(cells_of(netlist)[0]) if os.path.exists(netlist) else report.missing(f"no {netlist}")
            rlast_metrics = os.path.join(report.logs, "rlast", "6_report.json")
            if os.path.exists(rlast_metrics):
                metrics = report.metrics(rlast_metrics)
                placed = metrics["finish__design__instance__area"] - metrics["finish__design__instance__area__class:fill_cell"]
                row["area"] = f"{placed - metrics['finish__design__instance__area__class:macro']:.1f}"
                row["utilization"] = f"{100 * placed / core:.1f}"
            else:
                row["area"] = row["utilization"] = report.missing(f"no {rlast_metrics}")
            row["violations"] = f"{report.number(rlast_path, rlast, 'router_violations'):.0f}"
            slow, fast = (report.path("reports", scene, "summary.tsv") for scene in ("func_slow", "func_fast"))
            current = os.path.exists(slow) and os.path.exists(fast) and (
                min(os.path.getmtime(slow), os.path.getmtime(fast)) >= os.path.getmtime(rlast_path))
            if current:
                slow_values, fast_values = report.pairs(slow), report.pairs(fast)
                row["setup_wns"] = f"{report.number(slow, slow_values, 'setup_wns_ps'):.1f}"
                row["setup_tns"] = f"{report.number(slow, slow_values, 'setup_tns_ps'):.1f}"
                row["hold_wns"] = f"{report.number(fast, fast_values, 'hold_wns_ps'):.1f}"
                report.remarks.append("1.1 ECO timing comes from make reports, one corner a session as sign-off times it. "
                                      "The finish and ECO rows are the 1.0 ECO stage's own timing with both corners loaded.")
            else:
                row["setup_wns"] = f"{report.number(rlast_path, rlast, 'after_setup_wns_ps'):.1f}"
                row["hold_wns"] = f"{report.number(rlast_path, rlast, 'after_hold_wns_ps'):.1f}"
                row["setup_tns"] = report.missing(f"no {slow} and {fast} from make reports newer than the 1.1 ECO")
            row["time"] = report.run_time(("6_report",), "rlast")
        else:
            for key in ("cells", "area", "utilization", "violations", "setup_wns", "setup_tns", "hold_wns", "time"):
                row[key] = report.missing(f"no {rlast_path}")
        rows.append(row)

    # TABLE
    widths = [max(len(title), *(len(row[key]) for row in rows)) for key, title in COLUMNS]
    lines = ["  ".join(title.ljust(width) if index == 0 else title.rjust(width)
                       for index, ((_, title), width) in enumerate(zip(COLUMNS, widths)))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(row[key].ljust(width) if index == 0 else row[key].rjust(width)
                               for index, ((key, _), width) in enumerate(zip(COLUMNS, widths))))
    lines.append("")
    lines += textwrap.wrap("Setup is timed at SS and hold at FF, in func mode. Cells leave out SRAMs, taps, fill and decaps, "
                           "and the cell area counts taps but no fill and no SRAM. Utilization is cells and SRAMs over the "
                           f"core of {outline}. Run time is the sum of the ORFS steps' elapsed times, without the exports.", 100)
    for remark in report.remarks:
        lines += textwrap.wrap(remark, 100)
    if report.notes:
        lines.append("")
        lines += [f"[{number}] n/a: {note}" for number, note in enumerate(report.notes, 1)]
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
