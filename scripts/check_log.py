#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Judge a tool log by its PASS and FAIL lines.")
    parser.add_argument("log")
    parser.add_argument("--done", required=True, help="pattern of the line that a finished run prints")
    parser.add_argument("--forbid", action="append", default=[], metavar="NAME=PATTERN",
                        help="a line matching PATTERN fails the item NAME")
    arguments = parser.parse_args()

    try:
        with open(arguments.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL log: {error}")
        return 1

    failed = sum(1 for line in lines if line.startswith("FAIL "))
    finished = any(re.search(arguments.done, line) for line in lines)
    if not finished:
        print(f"FAIL finished: no line matching '{arguments.done}' in {arguments.log}")
        failed += 1

    for rule in arguments.forbid:
        name, _, pattern = rule.partition("=")
        hits = [line for line in lines if re.search(pattern, line)]
        if hits:
            print(f"FAIL {name}: {len(hits)} lines, first: {hits[0].strip()}")
            failed += 1
        else:
            print(f"PASS {name}: no line matching '{pattern}'")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
