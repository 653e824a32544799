#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

MACRO = os.environ["SRAM_MACRO"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
GROUPS = {"Sequential": "sequential_power_mw", "Combinational": "combinational_power_mw",
          "Clock": "clock_power_mw", "Macro": "macro_power_mw"}
NUMBER = r"([-+0-9.eE]+)"


def fail(message):
    sys.exit(f"power_groups: {message}")


def clock_energy(lib):
    # energy of one clk transition of the macro, rise and fall, in pJ
    text = Path(lib).read_text()
    block = re.search(r"pin\(clk\)\s*\{(.*?)\n    \}", text, re.S)
    if not block:
        fail(f"{lib}: no clk pin")
    energies = {}
    for edge in ("rise_power", "fall_power"):
        match = re.search(edge + r"\([^)]*\)\s*\{[^}]*values\s*\(\"([^\"]+)\"\)", block.group(1))
        if not match:
            fail(f"{lib}: no {edge} of the clk pin")
        values = {float(v) for v in match.group(1).split(",")}
        if len(values) != 1:
            fail(f"{lib}: the clk {edge} depends on the slew, {sorted(values)}")
        energies[edge] = values.pop()
    return energies


def recorded(folder, lib, macro_mw):
    for path in (folder / "report.json", folder / "power" / "instances.tsv", folder / "activity" / "activity.tcl", Path(lib)):
        if not path.is_file():
            fail(f"{path} missing")
    report = json.loads((folder / "report.json").read_text())
    figures = report["figures"]
    for name in FIGURES + ["workload_ns", "workload_energy_nj"]:
        if name not in figures:
            fail(f"{folder}/report.json has no {name}")

    srams = {}
    with open(folder / "power" / "instances.tsv") as table:
        if table.readline().split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("power/instances.tsv: header not understood")
        for number, line in enumerate(table, 2):
            field = line.rstrip("\n").split("\t")
            if len(field) != 6:
                fail(f"power/instances.tsv:{number}: line not understood")
            if field[1] == MACRO:
                srams[field[0]] = [float(v) * 1e3 for v in field[2:]]
    if not srams:
        fail("power/instances.tsv has no SRAM")

    density, enable = {}, {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{' + NUMBER + " " + NUMBER + r"\}$")
    wanted = {name + ".clk": name for name in srams}
    enables = {name + ".ce_in": name for name in srams}
    for line in open(folder / "activity" / "activity.tcl"):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line.strip())
        if not match:
            fail(f"activity/activity.tcl: line not understood: {line.strip()[:80]}")
        name = match.group(1).replace("\\", "")
        if name in wanted:
            density[wanted[name]] = float(match.group(2))
        if name in enables:
            enable[enables[name]] = float(match.group(3))
    missing = set(srams) - set(density) | set(srams) - set(enable)
    if missing:
        fail(f"activity/activity.tcl has no clk activity of {sorted(missing)}")

    energy = clock_energy(lib)
    print(f"sign-off run in {folder}: {figures['workload_ns']:.3f} ns of workload, {figures['workload_energy_nj']:.1f} nJ")
    print("\nfigure, mW")
    for name in FIGURES:
        print(f"{name:26} {figures[name]:8.3f}")
    print(f"{'macro_mw added':26} {macro_mw * len(srams):8.3f} ({len(srams)} x {macro_mw})")

    print(f"\nSRAM, internal, switching, leakage, instance total, clk pin (transitions per ns, mW), clk share of the instance, "
          f"share with macro_mw, ce_in high; clk energy {energy['rise_power']} pJ rise, {energy['fall_power']} pJ fall")
    totals = [0.0] * 6
    for name in sorted(srams):
        internal, switching, leakage, total = srams[name]
        clock = density[name] * 1e-9 * (energy["rise_power"] + energy["fall_power"]) / 2
        print(f"{name:40} {internal:7.3f} {switching:7.3f} {leakage:7.3f} {total:7.3f} {density[name] * 1e-9:6.3f} "
              f"{clock:7.3f} {100 * clock / total:6.1f}% {100 * clock / (total + macro_mw):6.1f}% {100 * enable[name]:6.1f}%")
        for index, value in enumerate((internal, switching, leakage, total, clock)):
            totals[index] += value
    count = len(srams)
    print(f"{'all SRAMs':40} {totals[0]:7.3f} {totals[1]:7.3f} {totals[2]:7.3f} {totals[3]:7.3f} {'':6} {totals[4]:7.3f} "
          f"{100 * totals[4] / totals[3]:6.1f}% {100 * totals[4] / (totals[3] + macro_mw * count):6.1f}%")
    check = totals[3] + macro_mw * count
    if abs(check - figures["macro_power_mw"]) > 0.01:
        fail(f"SRAM instances and macro_mw give {check:.3f} mW, report {figures['macro_power_mw']:.3f}")
    print(f"SRAM instances and macro_mw: {check:.3f} mW, as macro_power_mw; clk pins {100 * totals[4] / figures['power_mw']:.1f}% of power_mw")
    return figures


def own_run(log, macro_mw):
    # the layout tool's power report, in W, with macro_mw added to each SRAM
    if not Path(log).is_file():
        fail(f"{log} missing")
    groups = {}
    srams = 0
    activity = None
    for line in open(log):
        field = line.split()
        if len(field) == 6 and field[0] in GROUPS:
            groups[field[0]] = [float(v) * 1e3 for v in field[1:5]]
        elif len(field) == 6 and field[0] == "Total" and field[5] == "100.0%":
            groups["Total"] = [float(v) * 1e3 for v in field[1:5]]
        elif line.startswith("SRAM_CLOCK "):
            srams += 1
        elif line.startswith("ACTIVITY pins "):
            activity = field
    if set(groups) != set(GROUPS) | {"Total"}:
        fail(f"{log}: power groups not found")
    if activity is None:
        fail(f"{log}: no activity line")
    pins, annotated = int(activity[2]), int(activity[4])
    if annotated < 0.95 * pins:
        fail(f"{log}: activity on {annotated} of {pins} pins, under 95%")
    added = macro_mw * srams
    internal, switching, leakage, total = groups["Total"]
    return {
        "power_mw": total + added,
        "internal_power_mw": internal,
        "switching_power_mw": switching,
        "leakage_power_mw": leakage,
        "clock_power_mw": groups["Clock"][3],
        "sequential_power_mw": groups["Sequential"][3],
        "combinational_power_mw": groups["Combinational"][3],
        "macro_power_mw": groups["Macro"][3] + added,
        "activity_pins": f"{annotated} of {pins}",
        "duration_ns": float(activity[8]) / 1e3,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="sign-off run folder of the level")
    parser.add_argument("--lib", required=True, help="Liberty of the SRAM")
    parser.add_argument("--limits", required=True, help="limits file with the SRAM's macro_mw")
    parser.add_argument("--run", nargs=2, action="append", default=[], metavar=("NAME", "LOG"),
                        help="a power report of the layout tool")
    args = parser.parse_args()

    match = re.search(r"^macro_mw\." + MACRO + r"\s*=\s*" + NUMBER + r"\s*$", Path(args.limits).read_text(), re.M)
    if not match:
        fail(f"{args.limits}: no macro_mw of {MACRO}")
    macro_mw = float(match.group(1))
    figures = recorded(args.signoff, args.lib, macro_mw)

    if args.run:
        runs = [(name, own_run(log, macro_mw)) for name, log in args.run]
        print("\nfigure, mW: recorded, " + ", ".join(name for name, _ in runs))
        for name in FIGURES:
            cells = " ".join(f"{run[name]:8.3f} {100 * (run[name] / figures[name] - 1):+6.1f}%" for _, run in runs)
            print(f"{name:26} {figures[name]:8.3f} {cells}")
        for _, run in runs:
            print(f"{_}: {run['duration_ns']:.3f} ns, activity on {run['activity_pins']} pins")


if __name__ == "__main__":
    main()
