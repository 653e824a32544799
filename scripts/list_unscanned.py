#!/usr/bin/env python3
import argparse
import re
import sys


def sequential_cells(liberty_files):
    flops = set()
    latches = set()
    for path in liberty_files:
        with open(path) as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            if re.search(r"^\s*ff\s*\(", body, re.M):
                flops.add(match.group(1))
            elif re.search(r"^\s*latch\s*\(", body, re.M) and "clock_gating_integrated_cell" not in body:
                latches.add(match.group(1))
    return flops, latches


def instances(netlist):
    with open(netlist) as handle:
        text = handle.read()
    found = {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        found[name.lstrip("\\")] = (cell, dict(re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", pins)))
    return found


def main():
    parser = argparse.ArgumentParser(description="List the flops of a netlist that no scan chain passes through.")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list of the stitch: the clock, then the flops from scan_in to scan_out")
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries that define the sequential cells")
    parser.add_argument("--allow", required=True, help="regular expression of the flops that may stay off the chains")
    arguments = parser.parse_args()

    try:
        flop_cells, latch_cells = sequential_cells(arguments.liberty)
        design = instances(arguments.netlist)
        with open(arguments.chains) as handle:
            chains = [line.split() for line in handle if line.strip()]
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    if not flop_cells or not design or not chains:
        print("FAIL no flop cells, instances or chains read")
        return 1

    failures = []
    on_chain = {}
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain[1:]):
            name = name.replace("\\", "")
            if name in on_chain:
                failures.append(f"{name} is on chain {on_chain[name][0]} and on chain {index}")
            on_chain[name] = (index, position, chain[0])
            if name not in design:
                failures.append(f"{name} of chain {index} is not in the netlist")
            elif "SI" not in design[name][1]:
                failures.append(f"{name} of chain {index} is a {design[name][0]} without a scan input")

    unscanned = []
    for name, (cell, pins) in sorted(design.items()):
        if cell in latch_cells:
            failures.append(f"{name} is a latch ({cell})")
        if cell not in flop_cells or name in on_chain:
            continue
        unscanned.append(name)
        clock = pins.get("CLK", "")
        print(f"unscanned {name} {cell} {clock}")
        if not re.search(arguments.allow, name):
            failures.append(f"{name} is off the chains and not allowed to be")

    flops = sum(1 for cell, _ in design.values() if cell in flop_cells)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {len(unscanned)} of {flops} flops off the chains, all allowed; {len(on_chain)} on {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
