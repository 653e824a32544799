#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "fakeram")
# hold buffers of the flow's repair (hold) and of the B0 ECO (b0_hold)
HOLD = re.compile(r"^(hold|b0_hold)\d+$")


def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    areas[macro] = float(words[1]) * float(words[3])
                    macro = None
    return areas


def main():
    parser = argparse.ArgumentParser(description="Hold the hold buffers' area to a share of the standard-cell area.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=8.0, help="largest share in percent")
    arguments = parser.parse_args()

    try:
        areas = lef_areas(arguments.lef)
        with open(arguments.def_file) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL hold_buffers: {error}")
        return 1
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print(f"FAIL hold_buffers: no COMPONENTS in {arguments.def_file}")
        return 1

    cell_area = 0.0
    hold_area = 0.0
    holds = 0
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        if master.startswith(PHYSICAL):
            continue
        if master not in areas:
            print(f"FAIL hold_buffers: no LEF size for {master} ({name})")
            return 1
        cell_area += areas[master]
        if HOLD.match(name):
            hold_area += areas[master]
            holds += 1
    if cell_area == 0:
        print(f"FAIL hold_buffers: no standard cells in {arguments.def_file}")
        return 1

    share = 100.0 * hold_area / cell_area
    good = share < arguments.limit
    print(f"{'PASS' if good else 'FAIL'} hold_buffers {arguments.def_file}: {holds} hold buffers, {hold_area:.2f} um2, "
          f"{share:.2f}% of {cell_area:.2f} um2 of standard cells (under {arguments.limit:g}%)")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
