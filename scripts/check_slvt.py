#!/usr/bin/env python3

import argparse
import collections
import re
import sys

LIMIT_PCT = 25.0
CELL = re.compile(r"\S+_ASAP7_75t_(R|L|SL|SRAM)")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+")


class CannotRun(Exception):
    pass


# DEF
# Each component record starts with "- NAME MASTER" and ends with ";".
def masters_from_def(path):
    text = open(path).read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, flags=re.S | re.M)
    if not section:
        raise CannotRun(f"{path}: no COMPONENTS section")
    masters = []
    for record in re.finditer(r"[^;]+;", section.group(2)):
        if not record.group(0)[:-1].strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", record.group(0))
        if not match:
            line = text.count("\n", 0, section.start(2) + record.start()) + 1
            raise CannotRun(f"{path}:{line}: unparsed component record: {record.group(0).strip()[:80]}")
        masters.append(match.group(2))
    if len(masters) != int(section.group(1)):
        raise CannotRun(f"{path}: COMPONENTS says {section.group(1)}, {len(masters)} records found")
    return masters


# NETLIST
# Statements of each module: declarations, assigns, and instances "MASTER NAME (...)".
def masters_from_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+\S+?\s*\(.*?\)\s*;(.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        raise CannotRun(f"{path}: no module")
    masters = []
    for body in modules:
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
                continue
            match = re.fullmatch(r"(\S+)\s+(\\\S+|[\w$]+)\s*\(.*\)", statement, flags=re.S)
            if not match:
                raise CannotRun(f"{path}: unparsed statement: {statement[:80]}")
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among one level's standard cells.")
    parser.add_argument("layout", help="DEF (.def) or netlist (.v) of one level")
    args = parser.parse_args()

    try:
        if args.layout.endswith(".def"):
            masters = masters_from_def(args.layout)
        elif args.layout.endswith(".v"):
            masters = masters_from_netlist(args.layout)
        else:
            raise CannotRun(f"{args.layout}: neither .def nor .v")
    except (CannotRun, OSError) as error:
        print(f"check_slvt: FAIL, cannot run: {error}")
        return 2

    # COUNT
    thresholds = collections.Counter()
    for master in masters:
        match = CELL.fullmatch(master)
        if match and not PHYSICAL.fullmatch(master):
            thresholds[match.group(1)] += 1
    cells = sum(thresholds.values())
    if cells == 0:
        print(f"check_slvt: FAIL, cannot run: no standard cells among {len(masters)} instances of {args.layout}")
        return 2
    share = 100.0 * thresholds["SL"] / cells
    counts = ", ".join(f"{vt} {thresholds[vt]}" for vt in ("SL", "L", "R", "SRAM") if thresholds[vt])
    print(f"check_slvt: {cells} standard cells ({counts}), SLVT {share:.1f}%, limit {LIMIT_PCT:.0f}%")
    if share > LIMIT_PCT:
        print("check_slvt: FAIL, SLVT share above the limit")
        return 1
    print("check_slvt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
