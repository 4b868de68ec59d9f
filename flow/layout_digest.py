#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

STAGES = [
    ("synthesis", "synth/bittern_mc.v"),
    ("floorplan", "floorplan/bittern_mc.def"),
    ("placement", "place/bittern_mc.def"),
    ("clock tree", "cts/bittern_mc.def"),
    ("global route", "grt/bittern_mc.def"),
    ("detailed route", "route/bittern_mc.def"),
    ("finish", "final/bittern_mc.def"),
    ("finish GDS", "final/bittern_mc.gds"),
    ("ECO", "eco/bittern_mc.def"),
    ("ECO netlist", "eco/bittern_mc.v"),
    ("ECO GDS", "eco/bittern_mc.gds"),
    ("1.1 synthesis", "rlast/synth/bittern_mc.v"),
    ("1.1 ECO", "rlast/layout/bittern_mc.def"),
    ("1.1 ECO netlist", "rlast/layout/bittern_mc.v"),
    ("1.1 ECO GDS", "rlast/layout/bittern_mc.gds"),
]

# GDS records that carry the time of writing: BGNLIB and BGNSTR.
DATED_RECORDS = (0x01, 0x05)


def gds_digest(path):
    data = path.read_bytes()
    digest = hashlib.sha256()
    offset = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            sys.exit(f"layout_digest: {path} has a broken record at byte {offset}")
        record = bytearray(data[offset:offset + length])
        if record[2] in DATED_RECORDS:
            record[4:28] = bytes(24)
        digest.update(record)
        offset += length
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="the flow's build folder, build/flow")
    parser.add_argument("--expect", help="a file of lines 'stage digest' that the build must give")
    args = parser.parse_args()
    expected = {}
    if args.expect:
        for line in Path(args.expect).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                stage, value = line.rsplit(None, 1)
                expected[stage.strip()] = value

    build = Path(args.build)
    missing = 0
    differ = 0
    for stage, name in STAGES:
        path = build / name
        if not path.exists():
            print(f"{stage:15} missing  {name}")
            missing += 1
            continue
        if path.suffix == ".gds":
            value = gds_digest(path)
        else:
            value = hashlib.sha256(path.read_bytes()).hexdigest()
        verdict = ""
        if stage in expected:
            verdict = "as expected" if value.startswith(expected[stage]) else f"DIFFERS from {expected[stage]}"
            differ += not value.startswith(expected[stage])
        print(f"{stage:15} {value[:16]}  {name}  {verdict}".rstrip())
    unknown = sorted(set(expected) - {stage for stage, _ in STAGES})
    if unknown:
        sys.exit(f"layout_digest: no stage named {unknown[0]}")
    if missing:
        sys.exit(f"layout_digest: {missing} stage results missing")
    if differ:
        sys.exit(f"layout_digest: {differ} stages differ from {args.expect}")


if __name__ == "__main__":
    main()
