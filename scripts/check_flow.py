#!/usr/bin/env python3

import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
ITEMS = ("unconstrained", "sdc", "macros", "supply", "routing", "drc", "setup", "hold")
WARNING = re.compile(r"\[(?:WARNING|ERROR) ([A-Z]+-\d+)\]\s*(.*)")
SDC_READ = re.compile(r"not found|no valid objects|does nothing")
SDC_DROPPED = re.compile(r"is dropped|are left out")
ROUTE_OPEN = re.compile(r"unrouted|not routed|\bopen|unconnected|disconnected", re.I)


class CannotRun(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")


def warnings(text, pattern):
    return [f"{code} {message.strip()[:160]}" for code, message in WARNING.findall(text) if pattern.search(message)]


# REPORT SECTIONS
# The flow's reports head each section with a line of "=" and the section's name.
def section(report, path, name):
    match = re.search(rf"^=+\n[^\n]* {re.escape(name)}\n-+\n(.*?)(?=^=+\n|\Z)", report, flags=re.M | re.S)
    if not match:
        raise CannotRun(f"{path}: no section {name}")
    return match.group(1)


def number(text, pattern, path, what):
    match = re.search(pattern, text, flags=re.M)
    if not match:
        raise CannotRun(f"{path}: cannot parse {what}")
    return float(match.group(1))


def path_slack(report, path, name):
    text = section(report, path, name)
    slack = number(text, r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", path, f"the slack of {name}")
    corner = re.search(r"^Corner: (\S+)", text, flags=re.M)
    return slack, corner.group(1) if corner else "default"


# FACTS
# Lines "FACT KEY VALUE" of flow_facts.tcl. A run that did not reach its last line cannot be judged.
def facts(path):
    text = read(path)
    found = {}
    for key, value in re.findall(r"^FACT (\w+) ?(.*)$", text, flags=re.M):
        found.setdefault(key, []).append(value)
    if "end" not in found:
        raise CannotRun(f"{path}: the facts run did not finish")
    return text, found


def count(found, key, path):
    try:
        return int(found[key][0])
    except (KeyError, ValueError):
        raise CannotRun(f"{path}: no figure for {key}")


def judge(level_dir, facts_path):
    level = os.path.basename(os.path.normpath(level_dir))
    logs = os.path.join(level_dir, "orfs", "logs", "asap7", level, "base")
    reports = os.path.join(level_dir, "orfs", "reports", "asap7", level, "base")
    log = {stage: read(os.path.join(logs, f"{stage}.log"))
           for stage in ("2_1_floorplan", "4_1_cts", "5_1_grt", "5_2_route", "6_report")}
    facts_text, found = facts(facts_path)
    findings = {}

    # CONSTRAINTS
    # The level's SDC is read at the floorplan, again after the clock tree and on the final DEF.
    # Exceptions that a later stage drops with the objects that they named count from the clock tree on.
    found_sdc = warnings(log["2_1_floorplan"] + log["4_1_cts"] + facts_text, SDC_READ)
    for stage in ("4_1_cts", "5_1_grt", "5_2_route", "6_report"):
        found_sdc += warnings(log[stage], SDC_DROPPED)
    findings["sdc"] = (len(found_sdc), "warnings of constraints that match nothing", found_sdc)
    findings["unconstrained"] = (count(found, "unconstrained", facts_path), "unconstrained endpoints",
                                 found.get("unconstrained_pin", []))

    # LAYOUT
    findings["macros"] = (count(found, "macros_illegal", facts_path),
                          f"illegal macros of {count(found, 'macros', facts_path)}", found.get("macro_illegal", []))
    grid = [line for line in warnings(log["6_report"], re.compile(".")) if line.startswith("PSM-")]
    findings["supply"] = (count(found, "supply_unconnected", facts_path) + len(grid), "unconnected supply pins",
                          found.get("supply_pin", []) + grid)
    route_open = warnings(log["5_1_grt"] + log["5_2_route"], ROUTE_OPEN)
    nets = count(found, "unrouted", facts_path) + count(found, "partly_routed", facts_path)
    findings["routing"] = (nets + len(route_open), "unrouted or partly routed nets",
                           [f"unrouted {net}" for net in found.get("unrouted_net", [])]
                           + [f"partly routed {entry}" for entry in found.get("partly_routed_net", [])] + route_open)

    # ROUTER DRC
    # The log gives the count of the last iteration, the report lists them (evenly drawn when there are many).
    route_log = os.path.join(logs, "5_2_route.log")
    if "Complete detail routing" not in log["5_2_route"]:
        raise CannotRun(f"{route_log}: the detailed route did not complete")
    counts = re.findall(r"Number of violations = (\d+)", log["5_2_route"])
    if not counts:
        raise CannotRun(f"{route_log}: no violation count")
    drc_report = read(os.path.join(reports, "5_route_drc.rpt"))
    kinds = re.findall(r"^violation type: (.*)$", drc_report, flags=re.M)
    listed = sorted({f"{kind} x{kinds.count(kind)}" for kind in kinds})
    findings["drc"] = (max(int(counts[-1]), len(kinds)), "router DRC violations", listed)

    # TIMING
    # report_tns and report_worst_slack give the worst over every corner; report_checks names its corner.
    report_path = os.path.join(reports, "6_finish.rpt")
    report = read(report_path)
    tns = number(section(report, report_path, "report_tns"), r"^tns max (-?[\d.]+)", report_path, "tns")
    worst = number(section(report, report_path, "report_worst_slack"), r"^worst slack max (-?[\d.]+)",
                   report_path, "worst slack")
    setup_count = number(section(report, report_path, "setup_violation_count"), r"count (\d+)", report_path,
                         "setup violation count")
    hold_count = number(section(report, report_path, "hold_violation_count"), r"count (\d+)", report_path,
                        "hold violation count")
    setup_slack, setup_corner = path_slack(report, report_path, "report_checks -path_delay max")
    hold_slack, hold_corner = path_slack(report, report_path, "report_checks -path_delay min")
    setup = min(worst, setup_slack)
    findings["setup"] = (f"{setup:.2f}", "ps worst setup slack",
                         [f"tns {tns:.2f} ps, {setup_count:.0f} endpoints, worst path at {setup_corner}"]) \
        if setup < 0 or tns < 0 or setup_count else (0, "", [])
    findings["hold"] = (f"{hold_slack:.2f}", "ps worst hold slack",
                        [f"{hold_count:.0f} endpoints, worst path at {hold_corner}"]) \
        if hold_slack < 0 or hold_count else (0, "", [])
    return level, findings


# PENDING
# A line "LEVEL/flow/ITEM REASON" waives the item while the reason quotes the figure that the check prints. The
# key has no colon, since the sign-off command reads keys with colons as its own.
def pending(path, level):
    entries = {}
    for line in read(path).splitlines():
        match = re.match(rf"{re.escape(level)}/flow/(\w+)\s+(\S.*)$", line)
        if match:
            if match.group(1) not in ITEMS:
                raise CannotRun(f"{path}: unknown item in: {line}")
            entries[match.group(1)] = match.group(2)
    return entries


def main():
    parser = argparse.ArgumentParser(description="Findings of one level's routed flow against its pending list.")
    parser.add_argument("level", help="the level's build directory, such as build/otr_bank")
    parser.add_argument("--facts", help="output of flow_facts.tcl (default build/check_flow/LEVEL/facts.log)")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    args = parser.parse_args()

    level = os.path.basename(os.path.normpath(args.level))
    facts_path = args.facts or os.path.join(ROOT, "build", "check_flow", level, "facts.log")
    try:
        level, findings = judge(args.level, facts_path)
        entries = pending(args.pending, level)
    except CannotRun as error:
        print(f"check_flow: FAIL, cannot run: {error}")
        return 2

    failed = []
    for item in ITEMS:
        figure, what, details = findings[item]
        if figure in (0, ""):
            print(f"check_flow: {item} clean")
            continue
        reason = entries.get(item, "")
        waived = re.search(rf"(?<![\w.-]){re.escape(str(figure))}(?![\w.])", reason)
        print(f"check_flow: {item} {figure} {what}" + (" (pending)" if waived else ""))
        for detail in details[:20]:
            print(f"    {detail}")
        if reason and not waived:
            print(f"    the pending entry does not quote {figure}: {reason}")
        if not waived:
            failed.append(item)
    if failed:
        print(f"check_flow: FAIL, {level}: {', '.join(failed)}")
        return 1
    print(f"check_flow: PASS, {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
