#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one input of one instance tied to a constant.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("instance", help="regular expression that matches exactly one instance name")
    parser.add_argument("pin")
    parser.add_argument("value", choices=["0", "1"])
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    matches = [match for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
               if re.search(arguments.instance, match.group(2))]
    if len(matches) != 1:
        print(f"ERROR {len(matches)} instances match {arguments.instance}")
        return 2
    match = matches[0]
    pins, count = re.subn(rf"\.{arguments.pin}\([^)]*\)", f".{arguments.pin}(1'b{arguments.value})", match.group(3))
    if count != 1:
        print(f"ERROR {match.group(2)} has no pin {arguments.pin}")
        return 2
    print(f"tied {arguments.pin} of {match.group(2)} ({match.group(1)}) to {arguments.value}")
    with open(arguments.output, "w") as handle:
        handle.write(text[:match.start(3)] + pins + text[match.end(3):])
    return 0


if __name__ == "__main__":
    sys.exit(main())
