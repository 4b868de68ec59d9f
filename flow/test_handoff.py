#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def run(name, command, expect=None):
    """A clean view must pass; a damaged one must fail and name the damage."""
    result = subprocess.run([sys.executable] + command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    if expect is None:
        ok = result.returncode == 0
        last = (output.strip().splitlines() or [""])[-1]
    else:
        ok = result.returncode != 0 and expect in output
        last = ([line for line in output.splitlines() if expect in line] or output.strip().splitlines() or [""])[-1]
    print(f"{'ok  ' if ok else 'MISS'} {name}: exit {result.returncode}, {last}")
    return ok


def span(text, header, start=0, stop=None):
    """Start and end of the braced group whose header matches, from start on."""
    found = re.compile(header, re.M).search(text, start, len(text) if stop is None else stop)
    if not found:
        sys.exit(f"test_handoff: no group {header}")
    depth, position = 0, text.index("{", found.start())
    while True:
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return found.start(), position + 1
        position += 1


def timing_groups(text, pin, timing_type):
    """Spans of the timing groups of one type in a pin group, last first."""
    start, stop = span(text, rf'^\s*pin\("{re.escape(pin)}"\)')
    found = []
    position = start
    while True:
        match = re.compile(r"^\s*timing\(\)", re.M).search(text, position, stop)
        if not match:
            break
        group = span(text, r"timing\(\)", match.start(), stop)
        if f"timing_type : {timing_type};" in text[group[0]:group[1]]:
            found.append(group)
        position = group[1]
    if not found:
        sys.exit(f"test_handoff: {pin} has no {timing_type} group")
    return found[::-1]


def lef_pin(text, name):
    found = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not found:
        sys.exit(f"test_handoff: no pin {name} in the LEF")
    return found


def write(path, text):
    with open(path, "w") as out:
        out.write(text)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="the hand-off folder")
    parser.add_argument("work", help="folder for the damaged copies")
    parser.add_argument("--straps", required=True)
    parser.add_argument("--block-timing", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--view", default="bittern_mc", help="name of the views, without suffix")
    args = parser.parse_args()

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    netlist = os.path.join(args.views, f"{args.view}.v")
    lef_path = os.path.join(args.views, f"{args.view}.lef")
    lib_path = os.path.join(args.views, f"{args.view}_ss.lib")

    def check_lef(path):
        return [f"{HERE}/check_lef.py", path, netlist, "--outline", args.outline, "--straps", args.straps]

    def check_liberty(path):
        return [f"{HERE}/check_liberty.py", path, netlist, "--sdc", os.path.join(args.views, f"{args.view}_func.sdc"),
                "--block-timing", args.block_timing]

    results = [run("clean abstract", check_lef(lef_path)), run("clean SS model", check_liberty(lib_path))]

    # ABSTRACT
    with open(lef_path) as source:
        lef = source.read()
    width = float(re.search(r"^\s*SIZE ([\d.]+) BY", lef, re.M).group(1))

    pin = lef_pin(lef, "cmd_valid")
    mirrored = re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)",
                      lambda box: f"RECT  {width - float(box.group(3)):.3f} {box.group(2)} {width - float(box.group(1)):.3f} {box.group(4)}",
                      pin.group(0))
    moved = write(os.path.join(args.work, "moved_pin.lef"), lef[:pin.start()] + mirrored + lef[pin.end():])
    results.append(run("abstract, cmd_valid moved to the east edge", check_lef(moved),
                       "cmd_valid lies on the east edge, not on the west edge"))

    pin = lef_pin(lef, "pred_valid")
    dropped = write(os.path.join(args.work, "dropped_pin.lef"), lef[:pin.start()] + lef[pin.end():])
    results.append(run("abstract, pred_valid dropped", check_lef(dropped), "pred_valid is a port of the netlist and missing"))

    pin = lef_pin(lef, "axi_rvalid")
    flipped = write(os.path.join(args.work, "flipped_pin.lef"),
                    lef[:pin.start()] + pin.group(0).replace("DIRECTION INPUT", "DIRECTION OUTPUT") + lef[pin.end():])
    results.append(run("abstract, axi_rvalid turned to an output", check_lef(flipped), "axi_rvalid is OUTPUT in the LEF, INPUT"))

    pin = lef_pin(lef, "pred_strb[3]")
    extra = pin.group(0).replace("pred_strb[3]", "pred_strb[4]")
    wider = write(os.path.join(args.work, "wider_bus.lef"), lef[:pin.end()] + extra + lef[pin.end():])
    results.append(run("abstract, pred_strb one bit wider", check_lef(wider), "bus pred_strb has 5 bits in the LEF, 4 in the netlist"))

    # TIMING MODEL
    with open(lib_path) as source:
        lib = source.read()

    start, stop = timing_groups(lib, "cmd_valid", "setup_rising")[0]
    no_setup = write(os.path.join(args.work, "no_setup.lib"), lib[:start] + lib[stop:])
    results.append(run("model, setup arc of cmd_valid dropped", check_liberty(no_setup), "cmd_valid has no setup_rising arc to clk"))

    start, stop = span(lib, r'^\s*pin\("clk"\)')
    clock = lib[start:stop]
    if "clock : true;" not in clock:
        sys.exit("test_handoff: clk is no clock pin in the clean model")
    no_clock = write(os.path.join(args.work, "no_clock.lib"), lib[:start] + re.sub(r"\n\s*clock : true;", "", clock) + lib[stop:])
    results.append(run("model, clk no longer a clock", check_liberty(no_clock), "clk is not a clock pin"))

    damaged = lib
    for start, stop in timing_groups(lib, "pred_valid", "rising_edge"):
        damaged = damaged[:start] + damaged[stop:]
    no_output = write(os.path.join(args.work, "no_clock_to_output.lib"), damaged)
    results.append(run("model, clock-to-output arc of pred_valid dropped", check_liberty(no_output),
                       "pred_valid has no rising_edge arc from clk"))

    start, stop = timing_groups(lib, "cmd_valid", "setup_rising")[0]
    later = re.sub(r"values\((.*?)\);",
                   lambda values: "values(" + re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda value: f"{float(value.group(0)) + 20:g}",
                                                    values.group(1)) + ");",
                   lib[start:stop], flags=re.S)
    shifted = write(os.path.join(args.work, "setup_20ps.lib"), lib[:start] + later + lib[stop:])
    results.append(run("model, setup of cmd_valid 20 ps higher", check_liberty(shifted), "FAIL timing: cmd_valid setup_rising rise"))

    missed = results.count(False)
    print(f"{len(results) - missed} passed, {missed} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
