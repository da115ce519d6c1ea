#!/usr/bin/env python3

import argparse
import sys

# Groups that every top holds, in the order of the table
PORT_GROUPS = [
    ("upstream_inputs", "upstream AXI inputs (north)"),
    ("upstream_outputs", "upstream AXI outputs (north)"),
    ("memory_inputs", "memory-side inputs (south)"),
    ("memory_outputs", "memory-side outputs (south)"),
    ("cpu_north_inputs", "CPU stage, north, inputs"),
    ("cpu_north_outputs", "CPU stage, north, outputs"),
    ("cpu_south_inputs", "CPU stage, south, inputs"),
    ("cpu_south_outputs", "CPU stage, south, outputs"),
    ("apb_inputs", "APB inputs (west, pclk)"),
    ("apb_outputs", "APB outputs (west, pclk)"),
]
TAP_GROUPS = [(f"pair_{pair}_taps", f"pair taps, pair {pair}") for pair in range(4)]
OTHER_GROUPS = [("other", "rest of the spine"), ("apb_other", "rest of the APB block (pclk)")]
BANK_GROUPS = [(f"bank_{bank}", f"bank {bank} clock pin") for bank in range(8)]
MACRO_GROUPS = [("quota_table", "quota table clock pins")]
ALL_GROUPS = PORT_GROUPS + TAP_GROUPS + OTHER_GROUPS + BANK_GROUPS + MACRO_GROUPS
COLUMNS = ["instance", "master", "pin", "group", "clock", "x_um", "y_um", "early_ps", "late_ps"]


class CannotRun(Exception):
    pass


def read_table(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    rows = []
    header = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                raise CannotRun(f"{path}:{number}: header is not {' '.join(COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            raise CannotRun(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["group"] != "unclocked":
            try:
                row["arrival"] = (float(row["early_ps"]) + float(row["late_ps"])) / 2
            except ValueError:
                raise CannotRun(f"{path}:{number}: arrival is not a number")
        rows.append(row)
    if header is None:
        raise CannotRun(f"{path}: no header line")
    return rows


def read_plan(path):
    # group, then the lowest and highest mean offset allowed at SS and at FF, in ps
    plan = {}
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            raise CannotRun(f"{path}:{number}: want group and four offsets")
        try:
            plan[fields[0]] = [float(value) for value in fields[1:]]
        except ValueError:
            raise CannotRun(f"{path}:{number}: offset is not a number")
        if fields[0] not in dict(ALL_GROUPS):
            raise CannotRun(f"{path}:{number}: no group {fields[0]}")
    return plan


def summary(rows):
    misses = []
    unclocked = [row for row in rows if row["group"] == "unclocked"]
    if unclocked:
        misses.append(f"{len(unclocked)} clock pins without a clock, such as {unclocked[0]['instance']}/{unclocked[0]['pin']}")
    clocked = [row for row in rows if row["group"] != "unclocked"]
    unknown = sorted({row["group"] for row in clocked} - set(dict(ALL_GROUPS)))
    if unknown:
        misses.append(f"groups not known: {' '.join(unknown)}")
    means = {}
    for clock in ("clk", "pclk"):
        registers = [row["arrival"] for row in clocked if row["clock"] == clock and not row["group"].startswith(("bank_", "quota"))]
        if not registers:
            misses.append(f"no register on {clock}")
            continue
        means[clock] = sum(registers) / len(registers)
        if max(registers) - min(registers) < 1.0:
            misses.append(f"every register on {clock} within 1 ps: no clock tree")
    groups = {}
    for group, _ in ALL_GROUPS:
        members = [row for row in clocked if row["group"] == group]
        if not members:
            misses.append(f"group {group} is empty")
            continue
        clock = members[0]["clock"]
        if clock not in means:
            continue
        offsets = [row["arrival"] - means[clock] for row in members]
        groups[group] = (len(members), clock, sum(offsets) / len(offsets), min(offsets), max(offsets))
    return means, groups, misses


def main():
    parser = argparse.ArgumentParser(description="Clock arrival of the top's register groups against the mean")
    parser.add_argument("--slow", required=True, help="table of the SS session")
    parser.add_argument("--fast", required=True, help="table of the FF session")
    parser.add_argument("--plan", help="windows of the mean offset by group")
    args = parser.parse_args()

    try:
        corners = {"SS": read_table(args.slow), "FF": read_table(args.fast)}
        plan = read_plan(args.plan) if args.plan else {}
    except CannotRun as error:
        print(f"clock_arrival: cannot run: {error}")
        print("clock_arrival: FAIL")
        return 2

    results = {}
    misses = []
    for corner, rows in corners.items():
        means, groups, corner_misses = summary(rows)
        results[corner] = (means, groups)
        misses += [f"{corner}: {miss}" for miss in corner_misses]

    print("Clock arrival by group in func, against the mean of the top's registers on the same clock (ps).")
    print("Each pin's arrival is midway between early and late. Banks and the quota table are not in the mean.")
    for corner in ("SS", "FF"):
        means = results[corner][0]
        print(f"  {corner}: mean " + ", ".join(f"{clock} {value:.1f}" for clock, value in means.items()))
    print()
    header = f"{'group':<32} {'pins':>6}  {'SS mean':>8} {'min':>7} {'max':>7}  {'FF mean':>8} {'min':>7} {'max':>7}"
    if plan:
        header += "  plan"
    print(header)
    print("-" * len(header))
    for group, title in ALL_GROUPS:
        cells = [f"{title:<32}"]
        count = ""
        for corner in ("SS", "FF"):
            entry = results[corner][1].get(group)
            if entry:
                count = entry[0]
                cells.append(f"{entry[2]:+9.1f} {entry[3]:+7.1f} {entry[4]:+7.1f}")
            else:
                cells.append(f"{'-':>9} {'-':>7} {'-':>7}")
        line = f"{cells[0]} {count:>6} {cells[1]} {cells[2]}"
        if group in plan:
            ss_low, ss_high, ff_low, ff_high = plan[group]
            verdict = "ok"
            for corner, low, high in (("SS", ss_low, ss_high), ("FF", ff_low, ff_high)):
                entry = results[corner][1].get(group)
                if entry and not low <= entry[2] <= high:
                    verdict = "MISS"
                    misses.append(f"{corner}: {group} mean {entry[2]:+.1f} ps outside {low:+.0f} to {high:+.0f}")
            line += f"  {ss_low:+.0f}..{ss_high:+.0f} / {ff_low:+.0f}..{ff_high:+.0f} {verdict}"
        print(line)
    print()
    for miss in misses:
        print(f"clock_arrival: {miss}")
    print(f"clock_arrival: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
