#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ("floorplan", "place", "cts", "grt", "route", "finish")

# Result files of each stage, by name prefix in the flow's results folder
RESULT_PREFIXES = {
    "floorplan": ("2_",),
    "place": ("3_",),
    "cts": ("4_",),
    "grt": ("5_1_",),
    "route": ("5_2_", "5_3_", "5_route"),
    "finish": ("6_",),
}

# Hook settings of the flow, by the stage that sources them
HOOK_SETTINGS = {
    "floorplan": ("PRE_FLOORPLAN_TCL", "FOOTPRINT_TCL", "IO_CONSTRAINTS", "MACRO_PLACEMENT_TCL", "TAPCELL_TCL",
                  "PDN_TCL", "POST_FLOORPLAN_TCL", "SDC_FILE", "OTR_BANK_LEF", "OTR_BANK_LIB_SLOW", "OTR_BANK_LIB_FAST"),
    "place": ("POST_GLOBAL_PLACE_TCL", "POST_RESIZE_TCL", "POST_DETAIL_PLACE_TCL", "PRE_GLOBAL_PLACE_TCL"),
    "cts": ("PRE_CTS_TCL", "POST_CTS_TCL"),
    "grt": ("PRE_GLOBAL_ROUTE_TCL", "FASTROUTE_TCL", "POST_GLOBAL_ROUTE_TCL"),
    "route": ("PRE_DETAIL_ROUTE_TCL", "POST_DETAIL_ROUTE_TCL"),
    "finish": ("PRE_FINAL_REPORT_TCL", "ADDITIONAL_GDS"),
}


class CannotRun(Exception):
    pass


def read(path):
    try:
        with open(path, "rb") as file:
            return file.read()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")


# A script's own sources: any file of the search folders whose name appears in its text, followed transitively.
def with_sources(paths, folders):
    candidates = {}
    for folder in folders:
        for name in sorted(os.listdir(folder)):
            if name.endswith((".tcl", ".py", ".sdc")):
                candidates.setdefault(name, os.path.join(folder, name))
    found = []
    pending = list(paths)
    while pending:
        path = pending.pop(0)
        if path in found:
            continue
        found.append(path)
        if not path.endswith((".tcl", ".sdc")):
            continue
        text = read(path).decode(errors="replace")
        for name, candidate in candidates.items():
            if candidate not in found and re.search(r"(?<![\w.])" + re.escape(name) + r"\b", text):
                pending.append(candidate)
    return found


# The settings are arranged by stage of the flow under capital headings. A section counts from the stage that its
# heading names on, any other from the floorplan; the views are no stage.
SECTION_STAGES = (("PLACEMENT", "place"), ("CLOCK TREE", "cts"), ("GLOBAL ROUTE", "grt"), ("DETAILED ROUTE", "route"),
                  ("FINISH", "finish"), ("VIEWS", None))


def config_sections(path):
    sections = {stage: [] for stage in STAGES}
    stage = "floorplan"
    for line in read(path).decode(errors="replace").splitlines(keepends=True):
        heading = re.fullmatch(r"# ([A-Z][A-Z ]+)\s*", line)
        if heading:
            stage = "floorplan"
            for word, section_stage in SECTION_STAGES:
                if word in heading.group(1):
                    stage = section_stage
        if stage is not None:
            sections[stage].append(line)
    return {stage: "".join(lines).encode() for stage, lines in sections.items()}


def stamps(settings, config, hooks, folders):
    digest = hashlib.sha256()
    sections = config_sections(config)
    for path in hooks:
        digest.update(read(path))
    result = {}
    for stage in STAGES:
        digest.update(sections[stage])
        own = [settings[name] for name in HOOK_SETTINGS[stage] if settings.get(name)]
        for path in with_sources(own, folders):
            digest.update(os.path.relpath(path, ROOT).encode())
            digest.update(read(path))
        result[stage] = digest.hexdigest()
    return result


def main():
    parser = argparse.ArgumentParser(description="Remove the layout stages whose scripts or settings changed.")
    parser.add_argument("--results", required=True, help="the flow's results folder of the level")
    parser.add_argument("--config", required=True, help="the level's settings (config.mk)")
    parser.add_argument("--hook", action="append", default=[], help="a hook file given on the command line")
    parser.add_argument("--folder", action="append", default=[], help="folder searched for sourced scripts")
    parser.add_argument("--setting", action="append", default=[], help="NAME=PATH of a hook setting")
    parser.add_argument("--adopt", action="store_true", help="take the results as they stand and record the stamps")
    args = parser.parse_args()

    try:
        settings = {}
        for item in args.setting:
            name, _, value = item.partition("=")
            settings[name] = value.strip()
        for name, value in settings.items():
            if value and not os.path.isfile(value):
                raise CannotRun(f"{name} names {value}, which does not exist")
        current = stamps(settings, args.config, args.hook, args.folder)
    except CannotRun as error:
        print(f"stage_stamps: cannot run: {error}")
        return 2

    # The earliest stage whose stamp differs is redone, and so is every later one.
    stamp_dir = os.path.join(args.results, "stamps")
    os.makedirs(stamp_dir, exist_ok=True)
    changed = None
    for stage in STAGES if not args.adopt else ():
        path = os.path.join(stamp_dir, stage)
        stored = open(path).read().strip() if os.path.exists(path) else None
        if stored != current[stage]:
            changed = stage
            break
    if changed is None:
        for stage in STAGES if args.adopt else ():
            with open(os.path.join(stamp_dir, stage), "w") as file:
                file.write(current[stage] + "\n")
        return 0

    later = STAGES[STAGES.index(changed):]
    removed = 0
    for name in sorted(os.listdir(args.results)):
        if any(name.startswith(prefix) for stage in later for prefix in RESULT_PREFIXES[stage]):
            os.remove(os.path.join(args.results, name))
            removed += 1
    for stage in STAGES:
        with open(os.path.join(stamp_dir, stage), "w") as file:
            file.write(current[stage] + "\n")
    print(f"stage_stamps: the {changed} stage's scripts or settings changed; {removed} results of "
          f"{', '.join(later)} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
