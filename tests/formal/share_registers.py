#!/usr/bin/env python3
"""Make the mutated copy of a flattened miter read the released registers.

A solver given two separate copies of the CRC trees cannot show them equal bit
by bit, so every register of the mutated copy that has a released counterpart
(other than those given with --own) is read from the released copy, and the
two are asserted equal after the start and assumed equal at the start. The
synthesis then merges the shared logic, and a proof of the rewritten miter
holds for the miter as written.
"""

import argparse
import re
import sys

STATE_CELLS = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff",
}
OUTPUT_PORTS = {"\\Q", "\\Y", "\\RD_DATA"}
FORMAL_CELLS = {"$check", "$assert", "$assume", "$cover", "$live", "$fair"}
IDENTIFIER = re.compile(r"(?<![^\s{])(\\\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--own", action="append", default=[],
                        help="register of the mutated copy that keeps its own value")
    parser.add_argument("--start", default="\\started", help="wire that is high after the start")
    args = parser.parse_args()

    lines = open(args.input).read().split("\n")
    modules = [line for line in lines if line.startswith("module ")]
    if len(modules) != 1:
        sys.exit(f"expected one flattened module, found {len(modules)}")

    # wire widths
    width = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["wire"]:
            size = int(words[words.index("width") + 1]) if "width" in words else 1
            width[words[-1]] = size

    # wires driven by state cells, and wires driven by anything else
    state_driven = set()
    other_driven = set()
    cell_type = None
    for line in lines:
        words = line.split()
        if words[:1] == ["cell"]:
            cell_type = words[1]
        elif words[:1] == ["end"]:
            cell_type = None
        elif words[:1] == ["connect"] and cell_type is not None and words[1] in OUTPUT_PORTS:
            names = IDENTIFIER.findall(line.split(None, 2)[2])
            (state_driven if cell_type in STATE_CELLS else other_driven).update(names)
        elif words[:1] == ["connect"] and cell_type is None:
            lhs = line.split(None, 1)[1]
            other_driven.update(IDENTIFIER.findall(lhs.split(" ", 1)[0]))

    registers = state_driven - other_driven
    own = {"\\" + name.lstrip("\\") for name in args.own}
    for name in own:
        if name not in registers:
            sys.exit(f"{name} is not a register of the miter")

    pairs = {}
    for name in sorted(registers):
        if not name.startswith("\\mutant_") or name in own:
            continue
        counterpart = "\\released_" + name[len("\\mutant_"):]
        if counterpart in registers and width.get(counterpart) == width.get(name):
            pairs[name] = counterpart

    if not pairs:
        sys.exit("no registers to share")
    if args.start not in width:
        sys.exit(f"start wire {args.start} not found")

    # readers of the shared registers, other than the formal cells
    result = []
    cell_type = None
    cell_source = ""
    for line in lines:
        words = line.split()
        if words[:1] == ["cell"]:
            cell_type = words[1]
        elif words[:1] == ["end"]:
            cell_type = None
        if (words[:1] == ["connect"] and cell_type is not None and cell_type not in FORMAL_CELLS
                and words[1] not in OUTPUT_PORTS):
            head, port, signal = line.split(None, 2)
            indent = line[:len(line) - len(line.lstrip())]
            signal = IDENTIFIER.sub(lambda match: pairs.get(match.group(1), match.group(1)), signal)
            line = f"{indent}{head} {port} {signal}"
        result.append(line)

    # agreement of every shared pair
    closing = max(index for index, line in enumerate(result) if line == "end")
    added = [
        "  wire $share$not_started",
        "  cell $not $share$not",
        "    parameter \\A_SIGNED 0",
        "    parameter \\A_WIDTH 1",
        "    parameter \\Y_WIDTH 1",
        f"    connect \\A {args.start}",
        "    connect \\Y $share$not_started",
        "  end",
    ]
    for number, (name, counterpart) in enumerate(pairs.items()):
        agree = f"$share$agree${number}"
        added += [
            f"  attribute \\src \"shared {name[1:]}\"",
            f"  wire {agree}",
            f"  cell $eq $share$eq${number}",
            "    parameter \\A_SIGNED 0",
            f"    parameter \\A_WIDTH {width[name]}",
            "    parameter \\B_SIGNED 0",
            f"    parameter \\B_WIDTH {width[name]}",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {name}",
            f"    connect \\B {counterpart}",
            f"    connect \\Y {agree}",
            "  end",
            f"  attribute \\src \"shared {name[1:]}\"",
            f"  cell $assert $share$assert${number}",
            f"    connect \\A {agree}",
            f"    connect \\EN {args.start}",
            "  end",
            f"  cell $assume $share$assume${number}",
            f"    connect \\A {agree}",
            "    connect \\EN $share$not_started",
            "  end",
        ]
    result[closing:closing] = added

    open(args.output, "w").write("\n".join(result))
    print(f"{len(pairs)} registers shared, {len(own)} kept apart: {' '.join(sorted(n[1:] for n in own))}")


if __name__ == "__main__":
    main()
