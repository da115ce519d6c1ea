#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
LIMIT_CYCLES = 7
BANKS = 8
TIMEOUT_S = 600
BANK_LINE = re.compile(r"bank (\d+) request_latency_cycles (\d+) release_latency_cycles (\d+)")
FIGURE_LINE = re.compile(r"FIGURE (\w+) (\S+)")
FIGURES = {"request_latency_max_cycles": "request", "release_latency_max_cycles": "release"}


class CannotRun(Exception):
    pass


# RUN
def run_bench(log_path):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    runs = [run for run in design["bench"]["plusargs"] if run.startswith("+test=latency")]
    if not runs:
        raise CannotRun("design.json has no +test=latency run")
    # A hardened block runs as its RTL; only the register files need a model.
    hardened = {os.path.basename(path)[:-3] for path in design["files"]}
    models = [f"sim/{macro}.sv" for macro in design["macros"] if macro not in hardened]
    sources = design["files"] + models + design["bench"]["files"]
    sources = [os.path.join(ROOT, path) for path in sources]
    library = [os.path.join(KIT_MODELS, "asap7sc7p5t_SEQ_RVT_TT_220101.v")]
    for path in sources + library:
        if not os.path.isfile(path):
            raise CannotRun(f"missing file {path}")
    os.makedirs(os.path.dirname(os.path.abspath(log_path)), exist_ok=True)
    sources_f = os.path.abspath(log_path) + ".sources.f"
    library_f = os.path.abspath(log_path) + ".library.f"
    open(sources_f, "w").write("\n".join(sources) + "\n")
    open(library_f, "w").write("\n".join(library) + "\n")
    print(f"check_latency: running {runs[0]}, log in {log_path}")
    status = subprocess.call([os.path.join(ROOT, "tools", "sim.sh"), log_path, str(TIMEOUT_S), design["bench"]["top"],
                              sources_f, library_f] + runs[0].split())
    if status == 124:
        raise CannotRun(f"time-out after {TIMEOUT_S} s")
    if status != 0:
        print(f"check_latency: the run ended with exit {status}; its latency lines are judged as printed")


# PARSE
# Lines that start like a bank or FIGURE line must match it in full.
def parse(log_path):
    banks, figures = {}, {}
    for number, line in enumerate(open(log_path, errors="replace"), 1):
        line = line.strip()
        if line.startswith("bank "):
            match = BANK_LINE.fullmatch(line)
            if not match:
                raise CannotRun(f"{log_path}:{number}: unparsed line: {line}")
            bank = int(match.group(1))
            if bank in banks:
                raise CannotRun(f"{log_path}:{number}: bank {bank} reported twice")
            banks[bank] = (int(match.group(2)), int(match.group(3)))
        elif line.startswith("FIGURE "):
            match = FIGURE_LINE.fullmatch(line)
            if not match:
                raise CannotRun(f"{log_path}:{number}: unparsed line: {line}")
            if match.group(1) in FIGURES:
                if not match.group(2).isdigit():
                    raise CannotRun(f"{log_path}:{number}: unparsed value: {line}")
                figures[match.group(1)] = int(match.group(2))
    return banks, figures


def main():
    parser = argparse.ArgumentParser(description="Per-bank latency from the top-level testbench's latency run.")
    parser.add_argument("log", help="output of the testbench's latency run")
    parser.add_argument("--run", action="store_true", help="make the run first, into LOG")
    parser.add_argument("--banks", type=int, default=BANKS)
    args = parser.parse_args()

    try:
        if args.run:
            run_bench(args.log)
        if not os.path.isfile(args.log):
            raise CannotRun(f"missing log {args.log}")
        banks, figures = parse(args.log)
        missing = [name for name in FIGURES if name not in figures]
        if not banks and missing:
            raise CannotRun(f"{args.log} has no latency lines")
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print(f"check_latency: FAIL, cannot run: {error}")
        return 2

    # JUDGE
    # A latency of 0 means that the bank was never measured.
    misses = []
    print(f"check_latency: limit {LIMIT_CYCLES} cycles, {args.banks} banks")
    for bank in range(args.banks):
        if bank not in banks:
            misses.append(f"bank {bank} missing")
            continue
        request, release = banks[bank]
        print(f"  bank {bank}: request {request}, release {release}")
        for kind, cycles in (("request", request), ("release", release)):
            if cycles == 0:
                misses.append(f"bank {bank} {kind} latency not measured")
            elif cycles > LIMIT_CYCLES:
                misses.append(f"bank {bank} {kind} latency {cycles} cycles")
    misses += [f"bank {bank} is not a bank of the design" for bank in banks if bank >= args.banks]
    for name, kind in FIGURES.items():
        if name not in figures:
            misses.append(f"FIGURE {name} missing")
            continue
        worst = max((banks[bank][0 if kind == "request" else 1] for bank in banks), default=0)
        print(f"  FIGURE {name} {figures[name]}")
        if figures[name] > LIMIT_CYCLES:
            misses.append(f"FIGURE {name} {figures[name]} cycles")
        if figures[name] != worst:
            misses.append(f"FIGURE {name} {figures[name]} differs from the banks' worst {worst}")

    for miss in misses:
        print(f"check_latency: {miss}")
    print("check_latency: FAIL" if misses else "check_latency: PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
