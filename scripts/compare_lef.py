#!/usr/bin/env python3
import argparse
import re
import sys


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = sorted(shapes)
    if not pins:
        raise ValueError(f"no signal pins in {path}")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description="Compare the footprint and signal pins of a LEF abstract with the released one.")
    parser.add_argument("lef")
    parser.add_argument("released")
    arguments = parser.parse_args()
    try:
        size, pins = read_abstract(arguments.lef)
        released_size, released_pins = read_abstract(arguments.released)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    failed = 0
    good = size == released_size
    failed += not good
    print(f"{'PASS' if good else 'FAIL'} lef_size: {size[0]:g} x {size[1]:g} um, released {released_size[0]:g} x {released_size[1]:g} um")
    changed = sorted(name for name in released_pins if pins.get(name) != released_pins[name])
    added = sorted(set(pins) - set(released_pins))
    good = not changed and not added
    failed += not good
    print(f"{'PASS' if good else 'FAIL'} lef_pins: {len(released_pins)} signal pins released, {len(changed)} changed, {len(added)} added"
          + (f" (first: {(changed + added)[0]})" if not good else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
