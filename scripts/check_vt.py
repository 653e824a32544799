#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM))\s+\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description="Hold the share of SLVT cells in netlists to the specification's limit.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.netlists:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            print(f"FAIL slvt_share {path}: {error}")
            failed += 1
            continue
        counts = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
        for cell, threshold in CELL.findall(text):
            if cell.startswith(PHYSICAL):
                continue
            counts[threshold] += 1
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL slvt_share {path}: no kit cells found")
            failed += 1
            continue
        share = 100.0 * counts["SL"] / total
        good = share <= arguments.limit
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} slvt_share {path}: {share:.1f}% of {total} cells"
              f" (LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}; at most {arguments.limit:g}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
