#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BUILD = os.path.join(ROOT, "build", "checks", "xprop")
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
MONITOR_FILES = ["scripts/xcheck/otr_xcheck.sv", "scripts/xcheck/otr_xcheck_top.sv"]
TIMEOUT_S = 600


class CannotRun(Exception):
    pass


def require(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing file {path}")
    return path


# MUTATION
# The case names one RTL file and a text that must occur in it exactly once.
def apply_mutation(case_path, sources):
    case = json.load(open(require(case_path)))
    original = os.path.join(ROOT, case["file"])
    if original not in sources:
        raise CannotRun(f"{case['file']} is not in the design's file list")
    text = open(require(original)).read()
    if text.count(case["find"]) != 1:
        raise CannotRun(f"{case_path}: its text occurs {text.count(case['find'])} times in {case['file']}, not once")
    mutant = os.path.join(BUILD, "mutant", os.path.basename(original))
    os.makedirs(os.path.dirname(mutant), exist_ok=True)
    with open(mutant, "w") as out:
        out.write(text.replace(case["find"], case["replace"]))
    print(f"check_xprop: {case['file']} mutated ({case['reason']}), copy in {mutant}")
    return [mutant if path == original else path for path in sources], case["expect"]


def file_lists(mutation):
    design = json.load(open(require(os.path.join(ROOT, "design.json"))))
    sources = [require(os.path.join(ROOT, path)) for path in design["files"]]
    # A hardened block runs as its RTL; only the register files need a model.
    hardened = {os.path.basename(path)[:-3] for path in design["files"]}
    sources += [require(os.path.join(ROOT, "sim", f"{macro}.sv")) for macro in design["macros"] if macro not in hardened]
    expect = None
    if mutation:
        sources, expect = apply_mutation(mutation, sources)
    sources += [require(os.path.join(ROOT, path)) for path in design["bench"]["files"] + MONITOR_FILES]
    library = [require(os.path.join(KIT_MODELS, name)) for name in KIT_FILES]
    random_runs = [run for run in design["bench"]["plusargs"] if run.startswith("+test=random")]
    return sources, library, random_runs[0] if random_runs else None, expect


# RESULT
def judge(log_path, status, expect):
    if not os.path.isfile(log_path):
        raise CannotRun(f"the simulator wrote no log {log_path}")
    lines = open(log_path, errors="replace").read().splitlines()
    summary = [line for line in lines if line.startswith("XCHECK core_samples")]
    if status == 124:
        raise CannotRun(f"time-out after {TIMEOUT_S} s, see {log_path}")
    if len(summary) != 1:
        tail = "\n  ".join(lines[-10:])
        raise CannotRun(f"no monitor summary in {log_path} (exit {status}); last lines:\n  {tail}")
    match = re.fullmatch(r"XCHECK core_samples (\d+) apb_samples (\d+) unknowns (\d+)", summary[0])
    if not match:
        raise CannotRun(f"unparsed summary line: {summary[0]}")
    core_samples, apb_samples, unknowns = map(int, match.groups())
    print(f"check_xprop: {core_samples} clk and {apb_samples} pclk samples, {unknowns} unknown values")

    flagged = {}
    for line in lines:
        match = re.fullmatch(r"XCHECK (\w+) unknown in (\d+) samples, cycles (\d+) to (\d+)", line.strip())
        if match:
            flagged[match.group(1)] = line.strip()
            print(f"  {line.strip()}")
    if unknowns and not flagged:
        raise CannotRun(f"{unknowns} unknown values but no per-output lines in {log_path}")
    if expect is not None:
        missed = [name for name in expect if name not in flagged]
        if missed:
            print(f"check_xprop: the mutation left {', '.join(missed)} known")
            return 0
        print(f"check_xprop: the mutation shows at {', '.join(expect)}")
        return 1
    if unknowns:
        return 1
    if core_samples == 0 or apb_samples == 0:
        raise CannotRun("a reset was never applied and released, so nothing was checked")
    if status != 0 or not any(line.strip() == "BENCH PASS" for line in lines):
        raise CannotRun(f"the bench run did not pass (exit {status}), see {log_path}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Four-state run of the top-level testbench; no control output of otr_top may be X or Z after reset.")
    parser.add_argument("--plusargs", help="bench run, default the design's +test=random run")
    parser.add_argument("--mutation", help="case file: an RTL text to change on a copy before the run")
    args = parser.parse_args()

    try:
        sources, library, random_run, expect = file_lists(args.mutation)
        plusargs = (args.plusargs or random_run or "").split()
        if not plusargs:
            raise CannotRun("design.json has no +test=random run and no --plusargs was given")

        os.makedirs(BUILD, exist_ok=True)
        sources_f = os.path.join(BUILD, "sources.f")
        library_f = os.path.join(BUILD, "library.f")
        open(sources_f, "w").write("\n".join(sources) + "\n")
        open(library_f, "w").write("\n".join(library) + "\n")
        log_path = os.path.join(BUILD, "mutant.log" if args.mutation else "run.log")
        if os.path.exists(log_path):
            os.remove(log_path)

        print(f"check_xprop: running {' '.join(plusargs)}, log in {log_path}")
        status = subprocess.call([os.path.join(ROOT, "tools", "sim.sh"), log_path, str(TIMEOUT_S),
                                  "otr_xcheck_top", sources_f, library_f] + plusargs)
        result = judge(log_path, status, expect)
    except CannotRun as error:
        print(f"check_xprop: FAIL, cannot run: {error}")
        return 2
    except (OSError, KeyError, ValueError) as error:
        print(f"check_xprop: FAIL, cannot run: {error!r}")
        return 2

    print("check_xprop: FAIL, control outputs unknown after reset" if result else "check_xprop: PASS")
    return result


if __name__ == "__main__":
    sys.exit(main())
