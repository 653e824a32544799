#!/usr/bin/env python3
import argparse
import statistics
import sys

COLUMNS = "slack data skew launch capture crpr uncertainty hold distance cells gates common start end".split()
NUMBERS = COLUMNS[:10]


class InputError(Exception):
    pass


def read_report(path):
    paths = {}
    header = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or line.startswith("  ") or words[0] in ("group", "gates"):
                continue
            if words[0] == "endpoints":
                header = line.strip()
                continue
            if words == COLUMNS:
                continue
            if len(words) != len(COLUMNS):
                raise InputError(f"{path}:{number}: unparsed line")
            path_row = dict(zip(COLUMNS, words))
            try:
                for name in NUMBERS:
                    path_row[name] = float(path_row[name])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line")
            paths[path_row["end"]] = path_row
    if header is None or not paths:
        raise InputError(f"{path}: no hold report")
    return header, paths


def main():
    parser = argparse.ArgumentParser(description="Compare two hold reports of the same endpoints, path by path.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--worst", type=int, default=12, help="paths listed, worst first in the later report")
    arguments = parser.parse_args()

    try:
        before_header, before = read_report(arguments.before)
        after_header, after = read_report(arguments.after)
    except InputError as error:
        print(f"ERROR {error}")
        return 2
    missing = sorted(set(after) ^ set(before))
    if missing:
        print(f"ERROR {len(missing)} endpoints in one report only ({missing[0]})")
        return 2

    print(f"before: {before_header}")
    print(f"after: {after_header}")
    print("slack_before slack_after data_change skew_change hold_change same_launch gates end")
    for row in sorted(after.values(), key=lambda row: row["slack"])[:arguments.worst]:
        old = before[row["end"]]
        print(f"{old['slack']:.2f} {row['slack']:.2f} {row['data'] - old['data']:+.2f} {row['skew'] - old['skew']:+.2f}"
              f" {row['hold'] - old['hold']:+.2f} {'yes' if old['start'] == row['start'] else 'no'} {row['gates']} {row['end']}")

    # mean change by gate relation, for paths whose launching register stayed the same
    for gates in sorted({row["gates"] for row in after.values()}):
        kept = [(before[end], row) for end, row in after.items() if row["gates"] == gates and before[end]["start"] == row["start"]]
        if not kept:
            print(f"gates {gates} paths 0")
            continue
        print(f"gates {gates} paths {len(kept)} slack change mean {statistics.mean(new['slack'] - old['slack'] for old, new in kept):+.2f}"
              f" skew change mean {statistics.mean(new['skew'] - old['skew'] for old, new in kept):+.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
