#!/usr/bin/env python3
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER = re.compile(r"^(BUF|HB\d)")


def read(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
    if not cells:
        sys.exit(f"FAIL no placed component read from {path}")
    return cells


def counts(cells):
    logic = [m for m, *_ in cells.values() if not PHYSICAL.match(m) and not m.startswith("fakeram")]
    return len(logic), sum(1 for m in logic if BUFFER.match(m))


def main():
    before, after = read(sys.argv[1]), read(sys.argv[2])
    for label, cells in (("before", before), ("after", after)):
        logic, buffers = counts(cells)
        print(f"{label}: {len(cells)} instances, {logic} standard cells without fill, taps and decaps, "
              f"{buffers} buffers and delay cells")
    common = before.keys() & after.keys()
    logical = lambda cells, names: [n for n in names if not PHYSICAL.match(cells[n][0])]
    added = logical(after, after.keys() - before.keys())
    removed = logical(before, before.keys() - after.keys())
    resized = [n for n in logical(after, common) if before[n][0] != after[n][0]]
    moved = [n for n in logical(after, common) if before[n][1:] != after[n][1:]]
    srams = sorted(n for n in common if before[n][0].startswith("fakeram"))
    sram_moved = [n for n in srams if before[n][1:] != after[n][1:]]
    print(f"standard cells added {len(added)}, removed {len(removed)}, of one name with another cell "
          f"{len(resized)}, placed elsewhere {len(moved)} of {len(logical(after, common))} kept")
    print(f"SRAMs {len(srams)}, placed elsewhere {len(sram_moved)}")


if __name__ == "__main__":
    main()
