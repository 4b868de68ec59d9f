#!/usr/bin/env python3
import argparse
import csv
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def run(name, command, expect):
    """A check on a damaged input must exit non-zero and name the damage."""
    result = subprocess.run([sys.executable] + command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    last = ([line for line in output.splitlines() if expect in line] or output.strip().splitlines() or [""])[-1]
    ok = result.returncode != 0 and expect in output
    print(f"{'ok  ' if ok else 'MISS'} {name}: exit {result.returncode}, {last}")
    return ok


def rewrite_tsv(source, target, change):
    with open(source) as text:
        reader = csv.DictReader(text, delimiter="\t")
        columns = reader.fieldnames
        rows = [change(row) or row for row in reader]
    with open(target, "w", newline="") as text:
        writer = csv.DictWriter(text, columns, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports")
    parser.add_argument("layout", help="folder with bittern_mc.v and bittern_mc.def")
    parser.add_argument("outline")
    parser.add_argument("sdc")
    args = parser.parse_args()

    work = os.path.join(args.reports, "damaged")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    sys.path.insert(0, HERE)
    from reports import filter_stage

    results = []
    slow = os.path.join(args.reports, "func_slow")

    # STAGE SLACK
    first = {"done": False}

    def late_stage(row):
        if not first["done"] and row["pin"] == "D" and filter_stage(row["register"]) == 9:
            row["setup_ps"] = "-3.0"
            first["done"] = True
    rewrite_tsv(os.path.join(slow, "endpoints.tsv"), os.path.join(work, "endpoints_late.tsv"), late_stage)
    results.append(run("stage slack, one s09 register late", [f"{HERE}/check_stages.py", os.path.join(work, "endpoints_late.tsv")], "stage s09 misses setup"))
    with open(os.path.join(slow, "endpoints.tsv")) as text, open(os.path.join(work, "endpoints_cut.tsv"), "w") as cut:
        cut.write(text.readline())
    results.append(run("stage slack, report cut after its header", [f"{HERE}/check_stages.py", os.path.join(work, "endpoints_cut.tsv")], "no rows"))

    # CLONES AND FANOUT
    first["done"] = False

    def wide(row):
        if not first["done"] and filter_stage(row["register"]) is not None:
            row["fanout"] = "31"
            first["done"] = True
    rewrite_tsv(os.path.join(slow, "fanout.tsv"), os.path.join(work, "fanout_wide.tsv"), wide)
    results.append(run("fanout, one filter register with 31 sinks", [f"{HERE}/check_clones.py", os.path.join(work, "fanout_wide.tsv")], "drives 31 sinks"))

    # SLVT SHARE
    with open(os.path.join(args.layout, "bittern_mc.v")) as text, open(os.path.join(work, "slvt.v"), "w") as netlist:
        for line in text:
            netlist.write(line.replace("_ASAP7_75t_L ", "_ASAP7_75t_SL "))
    results.append(run("SLVT share, every cell SLVT", [f"{HERE}/check_slvt.py", os.path.join(work, "slvt.v")], "SLVT takes"))

    # UTILIZATION
    with open(args.outline) as text, open(os.path.join(work, "outline.mk"), "w") as outline:
        for line in text:
            if line.startswith("export CORE_AREA"):
                words = line.split()
                words[-1] = f"{float(words[-1]) * 0.8:.3f}"
                line = " ".join(words) + "\n"
            outline.write(line)
    results.append(run("utilization, core 20% lower", [f"{HERE}/check_utilization.py",
                                                          os.path.join(args.layout, "bittern_mc.def"), os.path.join(work, "outline.mk")],
                       "is over"))
    with open(os.path.join(args.layout, "bittern_mc.def")) as text, open(os.path.join(work, "cut.def"), "w") as cut:
        for number, line in enumerate(text):
            if line.startswith("COMPONENTS"):
                break
            cut.write(line)
    results.append(run("utilization, DEF cut before its components", [f"{HERE}/check_utilization.py",
                                                                        os.path.join(work, "cut.def"), args.outline],
                       "no components"))

    # SKEW, INSERTION AND SLEW
    scenes = ["func_slow", "func_fast", "shift_slow", "shift_fast"]

    def damaged_scenes(label, changes):
        """Copies of the four folders, with one report of func_fast changed."""
        folders = []
        for scene in scenes:
            folder = os.path.join(work, label, scene)
            os.makedirs(folder)
            for report in ("clock_pins.tsv", "sram_inputs.tsv"):
                change = changes.get(report) if scene == "func_fast" else None
                first["done"] = False
                rewrite_tsv(os.path.join(args.reports, scene, report), os.path.join(folder, report),
                            change or (lambda row: None))
            folders.append(folder)
        return folders

    def late_clock(row):
        if not first["done"] and row["kind"] == "register" and row["clock"] == "clk":
            row["latency_ps"] = f"{float(row['latency_ps']) + 150:.2f}"
            first["done"] = True

    def padded_input(row):
        if not first["done"]:
            row["hold_cells"] = "3"
            first["done"] = True

    results.append(run("skew, one register 150 ps late", [f"{HERE}/check_clocks.py", "--sdc", args.sdc]
                       + damaged_scenes("skew", {"clock_pins.tsv": late_clock}), "register skew"))
    results.append(run("SRAM branch, three hold cells on an input", [f"{HERE}/check_clocks.py", "--sdc", args.sdc]
                       + damaged_scenes("sram", {"sram_inputs.tsv": padded_input}), "3 hold cells"))
    with open(args.sdc) as text, open(os.path.join(work, "slew.sdc"), "w") as sdc:
        sdc.write(text.read() + "set_max_transition 5 -clock_path [all_clocks]\n")
    results.append(run("clock-pin slew, a 5 ps limit in the SDC", [f"{HERE}/check_clocks.py", "--sdc", os.path.join(work, "slew.sdc")]
                       + [os.path.join(args.reports, scene) for scene in scenes], "clock-pin slew"))

    missed = results.count(False)
    print(f"{len(results) - missed} passed, {missed} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
