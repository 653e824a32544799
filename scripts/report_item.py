#!/usr/bin/env python3
import argparse
import json
import os
import sys
import time


def modified(path):
    return time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(os.path.getmtime(path)))


def main():
    parser = argparse.ArgumentParser(description="Print one item of a sign-off report and compare its status.")
    parser.add_argument("report")
    parser.add_argument("item", help="CHECK:ITEM")
    parser.add_argument("--expect", default="pass", help="status that the item must have")
    parser.add_argument("--newer-than", action="append", default=[], metavar="FILE",
                        help="input that the report must be newer than")
    arguments = parser.parse_args()
    item_key = arguments.item
    report_path = arguments.report

    # the report must exist and postdate what it judged
    if not os.path.isfile(report_path):
        print(f"FAIL {item_key}: no report {report_path}, so the item was not read")
        return 1
    for source in arguments.newer_than:
        if not os.path.isfile(source):
            print(f"FAIL {item_key}: {source} is missing, so {report_path} can't be dated against it")
            return 1
        if os.path.getmtime(report_path) < os.path.getmtime(source):
            print(f"FAIL {item_key}: {report_path} ({modified(report_path)}) is older than "
                  f"{source} ({modified(source)}), so it judged another layout")
            return 1

    check, _, name = item_key.partition(":")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL {item_key}: {report_path} can't be read ({error})")
        return 1
    try:
        items = report["checks"][check]["items"]
    except (KeyError, TypeError):
        print(f"FAIL {item_key}: {report_path} has no check {check}")
        return 1
    found = [entry for entry in items if entry.get("name") == name]
    if not found:
        print(f"FAIL {item_key}: no such item in {report_path}")
        return 1

    status = found[0].get("status")
    text = found[0].get("text", "")
    source = f"sign-off run {report.get('name', 'unnamed')} of {modified(report_path)}, {report_path}"
    if status != arguments.expect:
        print(f"FAIL {item_key} is {status}, expected {arguments.expect} ({source}): {text}")
        return 1
    outcome = {"pass": "passed", "fail": "failed as expected"}.get(status, f"is {status} as expected")
    print(f"PASS {item_key} {outcome} ({source}): {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
