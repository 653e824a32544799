#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r'\((SAIFILE|SAIFVERSION "[^"]*"|DIRECTION "backward"|DESIGN *|PROGRAM_NAME "[^"]*"|DIVIDER / )\)?$')
ENTRY = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TZ \d+\))? \(TC (\d+)\)(?: \(IG \d+\))?\)$")


def fail(message):
    sys.exit(f"saif_nets: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("table")
    parser.add_argument("--scope", required=True, help="instance path of the design, such as cid_matcher_tb/dut")
    args = parser.parse_args()

    scope = args.scope.split("/")
    path = []
    in_net = False
    duration = None
    timescale = None
    nets = {}
    for number, line in enumerate(open(args.saif), 1):
        line = line.strip()
        if not line:
            continue
        match = ENTRY.match(line)
        if in_net and match:
            if path == scope:
                name = match.group(1).replace("\\", "")
                low, high, unknown, toggles = (int(match.group(n)) for n in range(2, 6))
                if low + high + unknown != duration:
                    fail(f"line {number}: times of {name} add to {low + high + unknown}, not {duration}")
                nets[name] = (high, unknown, toggles)
            continue
        if line == ")":
            if in_net:
                in_net = False
            elif path:
                path.pop()
            continue
        if line == "(NET":
            in_net = True
            continue
        if line.startswith("(INSTANCE "):
            path.append(line.split(None, 1)[1].replace("\\", ""))
            continue
        if line.startswith("(DURATION "):
            duration = int(line[10:].rstrip(")"))
            continue
        if line.startswith("(TIMESCALE "):
            timescale = line[11:].rstrip(")")
            continue
        if HEADER.match(line):
            continue
        fail(f"line {number} not understood: {line[:80]}")

    if timescale != "1 ps":
        fail(f"time scale {timescale}, 1 ps expected")
    if duration is None or duration <= 0:
        fail("no duration")
    if not nets:
        fail(f"no net under {args.scope}")
    with open(args.table, "w") as table:
        table.write(f"duration_ps {duration}\n")
        for name, (high, unknown, toggles) in nets.items():
            table.write(f"{name} {high} {unknown} {toggles}\n")
    print(f"{len(nets)} nets under {args.scope}, {duration} ps, {sum(t for _, _, t in nets.values())} transitions")


if __name__ == "__main__":
    main()
