#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with output ports turned into inner wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"ERROR no module header in {arguments.netlist}")
        return 2
    for port in arguments.port:
        ports = [name.strip() for name in header.group(1).split(",")]
        if port not in ports:
            print(f"ERROR port {port} not in the module header")
            return 2
        ports.remove(port)
        start, end = header.span(1)
        text = text[:start] + ",\n    ".join(ports) + text[end:]
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                              lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
                              text, count=1, flags=re.M)
        if count != 1:
            print(f"ERROR no output declaration of {port}")
            return 2
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
        print(f"removed output port {port}")

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
