#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = r"(-?[0-9]+\.[0-9]+)"
SPREAD = rf"registers ([0-9]+) min {NUMBER} mean {NUMBER} max {NUMBER} skew {NUMBER}"
PATTERNS = {
    "corner": re.compile(r"corner (slow|fast) (arrival_(?:max|min)_rise)$"),
    "insertion": re.compile(rf"insertion (\S+) (all|port) {SPREAD}$"),
    "memories": re.compile(r"memories ([0-9]+)$"),
    "sram": re.compile(rf"sram (\S+) clock {NUMBER} launch registers ([0-9]+) min {NUMBER} mean {NUMBER} "
                       rf"max {NUMBER} difference {NUMBER}$"),
    "gate": re.compile(rf"gate (\S+) enable (\S+) slack {NUMBER}$"),
    "unclocked": re.compile(r"unclocked (\S+)$"),
    "unmeasured": re.compile(r"unmeasured sram (\S+) clock_pins ([0-9]+) launch_registers ([0-9]+)$"),
    "end": re.compile(r"end$"),
    "session": re.compile(r"session exit ([0-9]+)$"),
}


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, good, name, figure):
        print(f"{'PASS' if good else 'FAIL'} {name}: {figure}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def read_report(path, corner, verdicts):
    """Return the figures of one corner, or None after a FAIL line when the report is not whole."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        verdicts.judge(False, f"report {corner}", str(error))
        return None

    figures = {"insertion": {}, "sram": {}, "gate": {}, "memories": None}
    problems = []
    for number, line in enumerate(lines, 1):
        kind = line.split(" ", 1)[0]
        match = PATTERNS[kind].match(line) if kind in PATTERNS else None
        if not match:
            problems.append(f"line {number} not understood: {line}")
            continue
        print(f"{corner} {line}")
        if kind == "corner" and match.group(1) != corner:
            problems.append(f"report is of the {match.group(1)} corner")
        elif kind == "insertion":
            clock, group, count = match.group(1), match.group(2), int(match.group(3))
            figures["insertion"][clock, group] = dict(zip(("min", "mean", "max", "skew"),
                                                          map(float, match.groups()[3:])), registers=count)
        elif kind == "session":
            problems.append(f"the timing session ended with exit {match.group(1)}")
        elif kind == "unclocked":
            problems.append(f"no clock arrival at {match.group(1)}")
        elif kind == "unmeasured":
            problems.append(f"sram {match.group(1)} has {match.group(2)} clock pins and {match.group(3)} launch registers")
        elif kind == "gate":
            figures["gate"][match.group(1)] = float(match.group(3))
        elif kind == "memories":
            figures["memories"] = int(match.group(1))
        elif kind == "sram":
            figures["sram"][match.group(1)] = {"clock": float(match.group(2)), "registers": int(match.group(3)),
                                               "mean": float(match.group(5)), "difference": float(match.group(7))}

    if not lines or not PATTERNS["corner"].match(lines[0]):
        problems.append("no corner line at the top")
    if "end" not in lines:
        problems.append("report ends before its last line")
    for clock in ("clk", "hclk"):
        for group in ("all", "port"):
            entry = figures["insertion"].get((clock, group))
            if entry is None:
                problems.append(f"no {group} register figures for {clock}")
            elif entry["registers"] == 0:
                problems.append(f"no {group} registers found on {clock}")
    verdicts.judge(not problems, f"report {corner}", "; ".join(problems) if problems else f"{len(lines)} lines read")
    return None if problems else figures


def main():
    parser = argparse.ArgumentParser(description="Hold clock insertion, skew and SRAM clock offsets to their bounds.")
    parser.add_argument("--slow", required=True, help="report of the slow corner")
    parser.add_argument("--fast", required=True, help="report of the fast corner")
    parser.add_argument("--srams", type=int, required=True, help="SRAMs that the design holds")
    parser.add_argument("--max-insertion", type=float, required=True, help="clk insertion delay at SS, ps")
    parser.add_argument("--max-skew", type=float, required=True, help="skew over all clk registers at SS, ps")
    parser.add_argument("--min-hold-advance", type=float, required=True,
                        help="least time from an SRAM clock pin to its launch registers at FF, ps")
    parser.add_argument("--max-setup-advance", type=float, required=True,
                        help="most time from an SRAM clock pin to its launch registers at SS, ps")
    parser.add_argument("--sram-gates", type=int, default=0, help="clock gates in front of SRAMs that the design holds")
    arguments = parser.parse_args()

    verdicts = Verdicts()
    slow = read_report(arguments.slow, "slow", verdicts)
    fast = read_report(arguments.fast, "fast", verdicts)

    for corner, figures in (("slow", slow), ("fast", fast)):
        if figures is None:
            continue
        found = len(figures["sram"])
        verdicts.judge(found == arguments.srams and figures["memories"] == arguments.srams,
                       f"srams {corner}", f"{found} measured of {figures['memories']} found, {arguments.srams} expected")
        gates = figures["gate"]
        verdicts.judge(len(gates) == arguments.sram_gates, f"sram gates {corner}",
                       f"{len(gates)} found, {arguments.sram_gates} expected")
        check = "setup" if corner == "slow" else "hold"
        for name, slack in sorted(gates.items()):
            verdicts.judge(slack >= 0, f"gate enable {check} {corner} {name}", f"slack {slack:.1f} ps")

    if slow is not None:
        clock = slow["insertion"]["clk", "all"]
        verdicts.judge(clock["max"] <= arguments.max_insertion, "clk insertion slow",
                       f"{clock['max']:.1f} ps at the latest register, at most {arguments.max_insertion:g}")
        verdicts.judge(clock["skew"] <= arguments.max_skew, "clk skew slow",
                       f"{clock['skew']:.1f} ps over {clock['registers']} registers, at most {arguments.max_skew:g}")
        for name, sram in sorted(slow["sram"].items()):
            verdicts.judge(sram["difference"] <= arguments.max_setup_advance, f"sram setup slow {name}",
                           f"clock pin {sram['difference']:.1f} ps ahead of its launch registers, "
                           f"at most {arguments.max_setup_advance:g}")

    if fast is not None:
        for name, sram in sorted(fast["sram"].items()):
            verdicts.judge(sram["difference"] >= arguments.min_hold_advance, f"sram hold fast {name}",
                           f"clock pin {sram['difference']:.1f} ps ahead of its launch registers, "
                           f"at least {arguments.min_hold_advance:g}")

    print(f"{verdicts.passed} passed, {verdicts.failed} failed")
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())
