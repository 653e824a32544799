#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
OUTPUT_PINS = ("Q", "QN")
SPARE_FLOP = re.compile(r"^spare_g\d+_flop\d+$")
CUT_BUFFER = "BUFx2_ASAP7_75t_R"


class InputError(Exception):
    pass


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s+\S+\s*\(", text, re.M):
        raise InputError(f"no module in {path}")
    registers = {}
    for match in INSTANCE.finditer(text):
        master, name, pins = match.group(2), match.group(3), match.group(4)
        if master == "module" or not FLOP.match(master):
            continue
        registers[name.lstrip("\\")] = {"span": match.span(), "indent": match.group(1),
                                        "master": master, "pins": dict(PIN.findall(pins))}
    if not registers:
        raise InputError(f"no flip-flop read from {path}")
    return text, registers


def rtl_name(name):
    return name.split("$")[0]


def port_name(register, pin):
    return "cut_" + re.sub(r"[^A-Za-z0-9]+", "_", rtl_name(register)).strip("_") + "_" + pin


def net_text(net):
    return net + " " if net.startswith("\\") else net


def cut(text, registers, names, ports):
    # later instances first, so that earlier spans stay valid
    for name in sorted((name for name in names if name in registers), key=lambda name: -registers[name]["span"][0]):
        register = registers[name]
        buffers = []
        for pin in OUTPUT_PINS:
            net = register["pins"].get(pin, "")
            if net:
                buffers.append(f"{register['indent']}{CUT_BUFFER} {port_name(name, pin)}_buffer (.A({port_name(name, pin)}),\n"
                               f"    .Y({net_text(net)}));\n")
        start, end = register["span"]
        text = text[:start] + "".join(buffers) + text[end:]
    header = re.search(r"^\s*module\s+\S+\s*\(", text, re.M)
    declarations = "".join(f" input {port};\n" for port in ports)
    close = text.index(");", header.end())
    line_end = text.index("\n", close) + 1
    return (text[:header.end()] + "".join(f"{port},\n    " for port in ports) + text[header.end():line_end]
            + declarations + text[line_end:])


def main():
    parser = argparse.ArgumentParser(
        description="Copy two flat netlists with the same registers cut: each is replaced by a buffer from a new "
                    "input port of both netlists, so that an equivalence run compares all else.")
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("golden_copy")
    parser.add_argument("candidate_copy")
    parser.add_argument("--cut", action="append", default=[],
                        help="registers by their RTL name (before any $), a regular expression that must match")
    parser.add_argument("--cut-if-present", action="append", default=[],
                        help="the same, where the register may be in neither netlist")
    parser.add_argument("--report", required=True, help="list of the registers cut and why")
    arguments = parser.parse_args()

    try:
        golden_text, golden = read_netlist(arguments.golden)
        candidate_text, candidate = read_netlist(arguments.candidate)
    except (InputError, OSError) as error:
        print(f"ERROR {error}")
        return 2

    reasons = {}
    everyone = set(golden) | set(candidate)
    for pattern in arguments.cut + arguments.cut_if_present:
        matched = [name for name in everyone if re.fullmatch(pattern, rtl_name(name))]
        if not matched and pattern in arguments.cut:
            print(f"ERROR no register matches {pattern}")
            return 2
        for name in matched:
            reasons.setdefault(name, f"named by {pattern}")

    # spare flops that the change reconnects or renames hold its new registers
    for name in sorted(everyone):
        if not SPARE_FLOP.match(name):
            continue
        if name not in golden or name not in candidate:
            reasons.setdefault(name, "spare flop in one netlist only")
        elif golden[name]["pins"].get("D") != candidate[name]["pins"].get("D"):
            reasons.setdefault(name, f"spare flop with D on {candidate[name]['pins'].get('D')}, "
                                     f"in the golden on {golden[name]['pins'].get('D')}")

    ports = sorted({port_name(name, pin) for name in reasons for design in (golden, candidate)
                    if name in design for pin in OUTPUT_PINS if design[name]["pins"].get(pin)})
    with open(arguments.golden_copy, "w") as handle:
        handle.write(cut(golden_text, golden, reasons, ports))
    with open(arguments.candidate_copy, "w") as handle:
        handle.write(cut(candidate_text, candidate, reasons, ports))
    with open(arguments.report, "w") as handle:
        for name in sorted(reasons):
            where = ", ".join(label for label, design in (("golden", golden), ("candidate", candidate)) if name in design)
            handle.write(f"{name}\t{where}\t{reasons[name]}\n")
    print(f"cut {len(reasons)} registers into {len(ports)} input ports; "
          f"{len(golden)} registers in the golden, {len(candidate)} in the candidate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
