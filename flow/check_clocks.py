#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys

from reports import finish, number, read_tsv


def clock_slew_limit(sdc):
    """The clock-path max transition of the SDC in ps, or None."""
    try:
        with open(sdc) as text:
            for line in text:
                if line.lstrip().startswith("set_max_transition") and "-clock_path" in line:
                    return float(re.search(r"set_max_transition\s+(?:-\S+\s+)*?([\d.]+)", line).group(1))
    except OSError as error:
        sys.exit(f"{sdc}: {error}")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="folders MODE_CORNER with clock_pins.tsv")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--skew", type=float, default=60.0, help="largest register skew of clk, ps")
    parser.add_argument("--sram-hold-cells", type=int, default=1, help="most hold cells ahead of an SRAM input")
    parser.add_argument("--out")
    args = parser.parse_args()

    slew_limit = clock_slew_limit(args.sdc)
    lines = [f"{'mode':6} {'corner':6} {'clock':5} {'registers':>9} {'insertion ps':>12} {'max ps':>7} {'skew ps':>7} "
             f"{'SRAM ps':>7} {'max slew ps':>11}"]
    failures = []
    for folder in args.reports:
        name = os.path.basename(os.path.normpath(folder))
        if "_" not in name:
            sys.exit(f"{folder}: not named MODE_CORNER")
        mode, corner = name.split("_", 1)
        path = os.path.join(folder, "clock_pins.tsv")
        rows = read_tsv(path, ["pin", "kind", "clock", "latency_ps", "slew_ps"])
        macros = [number(path, row, "latency_ps") for row in rows if row["kind"] == "macro"]
        for clock in ("clk", "pclk"):
            registers = [number(path, row, "latency_ps") for row in rows
                         if row["kind"] == "register" and row["clock"] == clock]
            if not registers:
                failures.append(f"{mode} {corner}: no registers on {clock}")
                continue
            slews = [number(path, row, "slew_ps") for row in rows if clock in row["clock"].split(",")]
            mean = statistics.fmean(registers)
            skew = max(registers) - min(registers)
            sram = f"{max(macros):7.1f}" if clock == "clk" and macros else f"{'':7}"
            lines.append(f"{mode:6} {corner:6} {clock:5} {len(registers):9d} {mean:12.1f} {max(registers):7.1f} "
                         f"{skew:7.1f} {sram} {max(slews):11.1f}")
            if clock == "clk" and skew > args.skew:
                failures.append(f"{mode} {corner}: register skew of clk {skew:.1f} ps is over {args.skew:g}")
            if slew_limit is not None and max(slews) > slew_limit:
                failures.append(f"{mode} {corner}: clock-pin slew of {clock} {max(slews):.1f} ps is over {slew_limit:g}")
        # The SRAM branch must arrive ahead of the registers that write the SRAMs.
        if corner == "fast" and macros:
            registers = [number(path, row, "latency_ps") for row in rows
                         if row["kind"] == "register" and row["clock"] == "clk"]
            if registers and max(macros) > statistics.fmean(registers):
                failures.append(f"{mode} {corner}: SRAM clock {max(macros):.1f} ps arrives after the registers' mean")
        if not macros:
            failures.append(f"{mode} {corner}: no SRAM clock pins")
        if corner == "fast":
            inputs = os.path.join(folder, "sram_inputs.tsv")
            cells = [int(number(inputs, row, "hold_cells")) for row in read_tsv(inputs, ["pin", "hold_cells"])]
            lines.append(f"{mode:6} {corner:6} SRAM inputs {len(cells)}, at most {max(cells)} hold cells on one")
            if max(cells) > args.sram_hold_cells:
                failures.append(f"{mode} {corner}: an SRAM input has {max(cells)} hold cells")
    lines.append("clock-path slew limit: " + (f"{slew_limit:g} ps" if slew_limit is not None else "none in the SDC"))
    finish(args.out, lines, failures)


if __name__ == "__main__":
    main()
