import argparse
import json
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL)")
HOLD_PREFIXES = ("hold", "b0_hold")


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1]) * float(words[3])
                    macro = None
    return sizes


def read_components(path):
    cells = {}
    inside = False
    statement = ""
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            cells[name] = (master, place.groups()[1:] if place else None)
    if not cells:
        sys.exit(f"no components read from {path}")
    return cells


def is_hold_buffer(name):
    return re.match(r"^(%s)\d+$" % "|".join(HOLD_PREFIXES), name) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--changes", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    start = {name: cell for name, cell in read_components(args.start).items() if not PHYSICAL.match(cell[0])}
    final = {name: cell for name, cell in read_components(args.final).items() if not PHYSICAL.match(cell[0])}
    steps = {}
    for path in args.changes:
        step = path.rsplit("/", 1)[-1].split(".")[0]
        with open(path) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if len(fields) >= 2:
                    steps[fields[1]] = step

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    kept = sorted(set(start) & set(final))
    resized = {name: [start[name][0], final[name][0]] for name in kept if start[name][0] != final[name][0]}
    moved = [name for name in kept if start[name][1] != final[name][1]]
    standard = [name for name, cell in final.items() if cell[0] in sizes and not cell[0].startswith("fakeram")]
    missing = sorted({final[name][0] for name in final if final[name][0] not in sizes})
    if missing:
        sys.exit(f"no LEF size for {' '.join(missing)}")
    cell_area = sum(sizes[final[name][0]] for name in standard)
    hold = [name for name in standard if is_hold_buffer(name)]
    hold_area = sum(sizes[final[name][0]] for name in hold)
    eco_hold = [name for name in hold if name.startswith("b0_")]
    disturbed = len(added) + len(resized) + len(moved)
    count = len([name for name in start if not start[name][0].startswith("fakeram")])

    record = {
        "start": args.start,
        "final": args.final,
        "start_cells": count,
        "added": {"count": len(added), "names": {name: [final[name][0], steps.get(name, "")] for name in added}},
        "removed": {"count": len(removed), "names": removed},
        "resized": {"count": len(resized), "names": {name: resized[name] + [steps.get(name, "")] for name in resized}},
        "moved": {"count": len(moved), "names": moved},
        "disturbed": disturbed,
        "disturbed_pct": round(100.0 * disturbed / count, 4),
        "cell_area_um2": round(cell_area, 4),
        "hold_buffers": {
            "count": len(hold),
            "area_um2": round(hold_area, 4),
            "share_pct": round(100.0 * hold_area / cell_area, 4),
            "added_by_eco": {"count": len(eco_hold), "area_um2": round(sum(sizes[final[name][0]] for name in eco_hold), 4)},
        },
    }
    with open(args.output, "w") as file:
        json.dump(record, file, indent=1)
    print(f"cells of the start {count}: added {len(added)}, removed {len(removed)}, resized {len(resized)}, "
          f"moved {len(moved)}, {disturbed} disturbed ({100.0 * disturbed / count:.2f}%)")
    print(f"hold buffers {len(hold)} ({len(eco_hold)} added by the ECO), {hold_area:.2f} um2 of "
          f"{cell_area:.2f} um2 standard-cell area ({100.0 * hold_area / cell_area:.2f}%)")


if __name__ == "__main__":
    main()
