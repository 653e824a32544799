#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Print one item of a sign-off report and compare its status.")
    parser.add_argument("report")
    parser.add_argument("item", help="CHECK:ITEM")
    parser.add_argument("--expect", default="pass", help="status that the item must have")
    arguments = parser.parse_args()

    check, _, name = arguments.item.partition(":")
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        items = report["checks"][check]["items"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {arguments.item}: {arguments.report} gives no such check ({error})")
        return 1
    found = [item for item in items if item["name"] == name]
    if not found:
        print(f"FAIL {arguments.item}: no such item in {arguments.report}")
        return 1
    status = found[0]["status"]
    good = status == arguments.expect
    print(f"{'PASS' if good else 'FAIL'} {arguments.item} is {status} (expected {arguments.expect}): {found[0]['text']}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
