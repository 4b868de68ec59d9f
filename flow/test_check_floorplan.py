#!/usr/bin/env python3
import os
import re
import subprocess
import sys

OUT = "build/flow/check_floorplan_test"


def component(text, name):
    pattern = re.compile(r"^\s*- " + re.escape(name) + r" (\S+) (?:\+ SOURCE \w+ )?\+ (\w+) \( (-?\d+) (-?\d+) \) (\w+) ;$", re.M)
    found = pattern.search(text)
    if not found:
        sys.exit(f"test_check_floorplan: no component {name}")
    return found


def turned_macro(text):
    found = component(text, "u_tile_buf.u_sram_r0_c0.u_ram")
    return text[:found.start(5)] + "N" + text[found.end(5):]


def moved_pin(text):
    west = re.search(r"^\s*- cmd_valid \+ NET cmd_valid .*?\+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M | re.S)
    north = re.search(r"^\s*- axi_arvalid \+ NET axi_arvalid .*?\+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M | re.S)
    spot = f"( {north.group(1)} {north.group(2)} ) {north.group(3)}"
    return text[:west.start(1) - 2] + spot + text[west.end(3):]


def bare_channel(text):
    left = component(text, "u_tile_buf.u_sram_r0_c0.u_ram")
    right = component(text, "u_tile_buf.u_sram_r1_c0.u_ram")
    low, high = int(left.group(3)), int(right.group(3))
    kept = []
    for line in text.split("\n"):
        tap = re.match(r"^\s*- \S+ TAPCELL\S* (?:\+ SOURCE \w+ )?\+ \w+ \( (-?\d+) (-?\d+) \)", line)
        if tap and low < int(tap.group(1)) < high:
            continue
        kept.append(line)
    return "\n".join(kept)


def broken_chain(text):
    flops = re.findall(r"^\s*- (\S+) SDFH\S+ \+ PLACED", text, re.M)
    victim = flops[len(flops) // 2]
    cut, count = re.subn(r" \( " + re.escape(victim) + r" SI \)", "", text)
    if count != 1:
        sys.exit(f"test_check_floorplan: {victim} has {count} SI connections")
    return cut


def cell_in_halo(text):
    macro = component(text, "u_tile_buf.u_sram_r2_c0.u_ram")
    cells = re.findall(r"^\s*- (\S+) (?!TAPCELL|fakeram)\S+ \+ PLACED", text, re.M)
    found = component(text, cells[0])
    x = int(macro.group(3)) - 1000
    return text[:found.start(3)] + f"{x} {macro.group(4)}" + text[found.end(4):]


# Each case damages a copy of the placed DEF in one way, and the check must
# fail on that kind.
CASES = [
    ("orientation", turned_macro),
    ("pins", moved_pin),
    ("taps", bare_channel),
    ("chains", broken_chain),
    ("keepouts", cell_in_halo),
]


def main():
    source = sys.argv[1]
    text = open(source).read()
    os.makedirs(OUT, exist_ok=True)
    failed = 0
    for kind, damage in CASES:
        path = os.path.join(OUT, f"{kind}.def")
        with open(path, "w") as out:
            out.write(damage(text))
        result = subprocess.run([sys.executable, "flow/check_floorplan.py", path], capture_output=True, text=True)
        caught = re.search(rf"FAIL {kind}:", result.stdout) and result.returncode != 0
        print(f"test_check_floorplan: {kind}: {'caught' if caught else 'MISSED'}")
        failed += not caught
    print(f"{len(CASES) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
