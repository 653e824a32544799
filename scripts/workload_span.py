#!/usr/bin/env python3
import argparse
import re
import sys

WINDOW = re.compile(r"WINDOW edges (\d+) to (\d+) from_ns ([0-9.]+) to_ns ([0-9.]+) headers (\d+) "
                    r"first_header_edge (\d+) run_edges (\d+)$")
BUSY = re.compile(r"BUSY (\S+)\.u_bank_busy run (\d+) of (\d+) span (\d+) of (\d+)$")
FIGURE = re.compile(r"FIGURE mpps ([0-9.]+)$")
CLOCK_MHZ = 1125.0


def fail(message):
    sys.exit(f"workload_span: {message}")


def read_log(path, banks, whole=True):
    window, busy, mpps, passed = None, {}, None, False
    for line in open(path):
        line = line.strip()
        if line.startswith(("WINDOW ERROR", "BUSY ERROR")):
            fail(f"{path}: {line}")
        if line.startswith("WINDOW"):
            match = WINDOW.match(line)
            if not match:
                fail(f"{path}: line not understood: {line}")
            window = match
        elif line.startswith("BUSY"):
            match = BUSY.match(line)
            if not match:
                fail(f"{path}: line not understood: {line}")
            busy[match.group(1)] = [int(match.group(n)) for n in range(2, 6)]
        elif line.startswith("FIGURE mpps"):
            match = FIGURE.match(line)
            if not match:
                fail(f"{path}: line not understood: {line}")
            mpps = float(match.group(1))
        elif line == "BENCH PASS":
            passed = True
    if whole and not passed:
        fail(f"{path}: no BENCH PASS")
    if window is None:
        fail(f"{path}: no WINDOW line")
    if banks and len(busy) != banks:
        fail(f"{path}: {len(busy)} BUSY lines, {banks} banks expected")
    return window, busy, mpps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl_log", help="workload run of the RTL with the span and bank counters")
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--same", action="append", default=[],
                        help="a netlist run in the same simulator, whose span must be the same")
    parser.add_argument("--show", action="append", default=[],
                        help="a run in another simulator, or one that stops at the span's end, whose span is listed")
    args = parser.parse_args()

    window, busy, mpps = read_log(args.rtl_log, args.banks)
    first, last = int(window.group(1)), int(window.group(2))
    headers = int(window.group(5))
    cycles = last - first + 1
    # the bench's figure is its count of headers over the span, times its 1,125 MHz constant
    if mpps is None:
        fail(f"{args.rtl_log}: no FIGURE mpps, so not a workload run")
    if abs(headers / cycles * CLOCK_MHZ - mpps) > 0.05 + CLOCK_MHZ / cycles:
        fail(f"{headers} headers over {cycles} cycles do not give the bench's {mpps} Mpps")
    print(f"span: edges {first} to {last} ({cycles} cycles), {window.group(3)} to {window.group(4)} ns, "
          f"first header sampled at edge {window.group(6)} of {window.group(7)}; "
          f"{headers} headers, {headers / cycles:.4f} a cycle, bench figure {mpps} Mpps")

    print("\nbank, ce_in high over the run, over the span")
    run_total = span_total = run_edges = span_edges = 0
    for name in sorted(busy):
        run, edges, span, span_cycles = busy[name]
        if span_cycles != cycles:
            fail(f"{name}: span of {span_cycles} cycles, {cycles} expected")
        print(f"{name:36} {run:6} of {edges:6} {100 * run / edges:5.1f}%   {span:5} of {span_cycles} {100 * span / span_cycles:5.1f}%")
        run_total += run
        run_edges += edges
        span_total += span
        span_edges += span_cycles
    print(f"{'all banks':36} {run_total:6} of {run_edges:6} {100 * run_total / run_edges:5.1f}%   "
          f"{span_total:5} of {span_edges} {100 * span_total / span_edges:5.1f}%")

    print()
    for path in args.same:
        other = read_log(path, 0)[0]
        if other.group(1, 2, 3, 4, 5) != window.group(1, 2, 3, 4, 5):
            fail(f"{path}: span {other.group(0)} differs from the RTL's")
        print(f"{path}: the same span")
    for path in args.show:
        other = read_log(path, 0, whole=False)[0]
        print(f"{path}: edges {other.group(1)} to {other.group(2)}, {other.group(3)} to {other.group(4)} ns, "
              f"{other.group(5)} headers")


if __name__ == "__main__":
    main()
