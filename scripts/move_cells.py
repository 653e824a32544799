#!/usr/bin/env python3
import argparse
import re
import sys

PLACED = re.compile(r"^(\s*-\s+\S+\s+(\S+)\s+(?:\+ SOURCE \S+\s+)?\+ PLACED \( )(-?\d+)( -?\d+ \).*)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "fakeram")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF in which a share of the standard cells is moved.")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--every", type=int, required=True, help="move every Nth standard cell")
    parser.add_argument("--step", type=int, default=54, help="distance in database units")
    arguments = parser.parse_args()

    cells = 0
    moved = 0
    inside = False
    with open(arguments.source) as source, open(arguments.copy, "w") as copy:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            match = PLACED.match(line) if inside else None
            if match and not match.group(2).startswith(PHYSICAL):
                cells += 1
                if cells % arguments.every == 0:
                    line = f"{match.group(1)}{int(match.group(3)) + arguments.step}{match.group(4)}\n"
                    moved += 1
            copy.write(line)
    if moved == 0:
        print(f"no cell moved in {arguments.copy}")
        return 1
    print(f"moved {moved} of {cells} standard cells by {arguments.step} in {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
