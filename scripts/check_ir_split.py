#!/usr/bin/env python3
"""Static drop of the bank and the top added per rail, against the block's 3% limit.

Reads the drop items of each level's sign-off report (report.json of a whole run).
Exit 0 when every rail's sum is within the limit, 1 when one is over, 2 when a report,
a rail or a figure is missing or cannot be read.
"""
import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
DROP = re.compile(r"^\s*(\d+(?:\.\d+)?)\s*%")


def cannot_run(message):
    print(f"check_ir_split: {message}")
    sys.exit(2)


def drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        cannot_run(f"cannot read {path}: {error}")
    items = report.get("checks", {}).get("ir", {}).get("items")
    if not items:
        cannot_run(f"{path} has no drop items")
    found = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            cannot_run(f"{path}: unparsed drop item {name}: {item.get('text')!r}")
        found[name.split("/", 1)[1]] = float(match.group(1))
    for rail in RAILS:
        if rail not in found:
            cannot_run(f"{path} has no drop/{rail} item")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bank", help="report.json of the bank's whole run")
    parser.add_argument("top", help="report.json of the top's whole run")
    args = parser.parse_args()

    bank = drops(args.bank)
    top = drops(args.top)
    over = 0
    for rail in RAILS:
        total = bank[rail] + top[rail]
        verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
        over += verdict == "FAIL"
        print(f"check_ir_split: {rail} bank {bank[rail]:.2f} % + top {top[rail]:.2f} % = {total:.2f} % "
              f"(at most {LIMIT_PCT:.1f} %) {verdict}")
    print("check_ir_split: FAIL" if over else "check_ir_split: PASS")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
