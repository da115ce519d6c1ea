#!/usr/bin/env python3

import argparse
import concurrent.futures
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
BANKS = [f"gen_bank[{bank}].gen_present.u_bank" for bank in range(8)]
SECTIONS = ("run", "annotation", "slack", "unconstrained", "clock_arrival", "bank_slack", "bank_pins", "end")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
INPUT_KEYS = ("top_netlist", "top_spef", "bank_netlist", "bank_spef")


class CannotRun(Exception):
    pass


# INPUTS
def thresholds(paths):
    found = set()
    for path in paths:
        with open(path) as netlist:
            for match in re.finditer(r"\b\w+_ASAP7_75t_(SL|L|R|SRAM)\b", netlist.read()):
                found.add(match.group(1))
    if "SRAM" in found:
        raise CannotRun("the netlists use SRAM-threshold cells, whose Liberty this check does not read")
    if not found:
        raise CannotRun("no ASAP7 standard cell found in the netlists")
    return [VT_NAMES[vt] for vt in ("L", "R", "SL") if vt in found]


# The layout runs rewrite these files in place, so a run whose inputs changed under it is void.
def fingerprint(paths):
    return {path: f"{path} {os.stat(path).st_size} {int(os.stat(path).st_mtime)}" for path in paths}


def load_toml(path):
    try:
        with open(path, "rb") as file:
            return tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"{path}: {error}")


# Clock uncertainty comes from [[timing.clock]], in the file or the one it includes.
def budget(path, mode):
    data = load_toml(path)
    clocks = data.get("timing", {}).get("clock", [])
    if not clocks and "include" in data:
        clocks = load_toml(os.path.join(ROOT, data["include"])).get("timing", {}).get("clock", [])
    ports = [entry for entry in data.get("timing", {}).get("port", []) if mode in entry.get("modes", [mode])]
    if not ports:
        raise CannotRun(f"{path}: no [[timing.port]] entry for mode {mode}")
    uncertainty = None
    for entry in clocks:
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        if mode in entry.get("modes", [mode]) and any(fnmatch.fnmatchcase("clk", name) for name in names):
            uncertainty = entry.get("uncertainty_ns")
            break
    if not uncertainty or len(uncertainty) != 2:
        raise CannotRun(f"{path}: no uncertainty_ns for clk in mode {mode}")
    return ports, {"hold": float(uncertainty[0]), "setup": float(uncertainty[1])}


# The sign-off holds the bank to every entry that matches a port, and a named entry after "*" can only tighten
# "*": a later input arrival, an earlier input -min, a larger output share or a more negative output -min. What
# the bank was closed against, and so what the top may use, is therefore the widest of the matching windows,
# which is the named entry where one matches and "*" elsewhere.
def window(ports, pin, key):
    matches = [entry for entry in ports if key in entry and fnmatch.fnmatchcase(pin, entry.get("name", "*"))]
    if not matches:
        raise CannotRun(f"no {key} budget for bank pin {pin}")
    low = min(float(entry[key][0]) for entry in matches)
    high = max(float(entry[key][1]) for entry in matches)
    names = [entry.get("name", "*") for entry in matches if entry.get("name", "*") != "*"] or ["*"]
    return low, high, "+".join(names)


# SESSIONS
# A flat session grows to about 6 GB, and the machine is shared with layout runs. A session starts only when the
# free memory, less what the running sessions have still to take, leaves room for it and 8 GB more, so that the
# kernel never has to end another job.
RESERVE_GB = 8.0


def available_gb():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 2**20
    return 0.0


def resident_gb(pid):
    try:
        with open(f"/proc/{pid}/status") as status:
            for line in status:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1]) / 2**20
    except OSError:
        pass
    return 0.0


class Sessions:
    def __init__(self, session_gb, patience):
        self.session_gb = session_gb
        self.patience = patience
        self.lock = threading.Lock()
        self.processes = []

    # None when the memory did not come free within the patience.
    def start(self, command, **options):
        deadline = time.monotonic() + self.patience
        with self.lock:
            while True:
                running = [process for process in self.processes if process.poll() is None]
                growing = sum(max(0.0, self.session_gb - resident_gb(process.pid)) for process in running)
                if available_gb() - growing >= self.session_gb + RESERVE_GB:
                    break
                if time.monotonic() > deadline:
                    return None
                time.sleep(15)
            process = subprocess.Popen(command, **options)
            self.processes.append(process)
        return process


def complete(report):
    try:
        with open(report) as file:
            return file.read().rstrip().endswith("SECTION end")
    except OSError:
        return False


def run_session(args, mode, corner, environment, sessions):
    work = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    report = os.path.join(work, "report.txt")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(environment, FLAT_TIMING_MODE=mode, FLAT_TIMING_CORNER=corner, FLAT_TIMING_OUT=work)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", args.script]
    with open(os.path.join(work, "sta.log"), "w") as log:
        process = sessions.start(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT)
        start = time.monotonic()
        if process is None:
            return mode, corner, "no free memory", 0.0, work
        # sta spends minutes freeing its memory on exit. Once the report is complete, it is stopped instead.
        status = "time-out"
        while time.monotonic() - start < args.timeout:
            try:
                status = process.wait(timeout=10)
                break
            except subprocess.TimeoutExpired:
                if complete(report):
                    process.kill()
                    process.wait()
                    status = "complete"
                    break
        else:
            process.kill()
            process.wait()
    return mode, corner, status, time.monotonic() - start, work


# REPORTS
def sections(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(str(error))
    found = {}
    name = None
    for line in text.splitlines():
        if line.startswith("SECTION "):
            name = line.split(None, 1)[1].strip()
            found[name] = []
        elif name is not None:
            found[name].append(line)
    missing = [name for name in SECTIONS if name not in found]
    if missing:
        raise CannotRun(f"{path}: no section {', '.join(missing)}")
    return found


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: cannot read '{text}' as a number")


def parse_report(path):
    found = sections(path)
    result = {"path": path}

    for line in found["run"]:
        key, _, value = line.partition(" ")
        result[key] = value.strip()
    if "clk_period_ns" not in result:
        raise CannotRun(f"{path}: no clk period")
    result["period"] = number(result["clk_period_ns"], path)

    counts = dict(line.split() for line in found["annotation"] if len(line.split()) == 2)
    for key in ("unannotated", "unannotated_loaded", "partially_annotated", "partially_annotated_loaded"):
        if key not in counts or not counts[key].isdigit():
            raise CannotRun(f"{path}: no {key} count in the annotation section")
    result["unannotated"] = int(counts["unannotated_loaded"])
    result["partial"] = int(counts["partially_annotated_loaded"])

    text = "\n".join(found["slack"])
    for key, pattern in (("setup_wns", r"worst slack max (\S+)"), ("hold_wns", r"worst slack min (\S+)"),
                         ("setup_tns", r"tns max (\S+)"), ("hold_tns", r"tns min (\S+)")):
        match = re.search(pattern, text)
        if not match:
            raise CannotRun(f"{path}: no '{pattern.split(' (')[0]}' in the slack section")
        result[key] = number(match.group(1), path)

    match = re.fullmatch(r"unconstrained_endpoints (\d+) clock_gate_pins_opened (\d+) setup_ns (\S+) hold_ns (\S+)",
                         " ".join(found["unconstrained"]).strip())
    if not match:
        raise CannotRun(f"{path}: unreadable unconstrained section")
    result["unconstrained"], result["gates_opened"] = int(match.group(1)), int(match.group(2))
    result["gate_setup"], result["gate_hold"] = (None if text == "-" else number(text, path)
                                                 for text in match.group(3, 4))

    result["mean"] = {}
    for line in found["clock_arrival"]:
        match = re.fullmatch(r"untimed_registers (\d+)", line.strip())
        if match:
            result["untimed"] = int(match.group(1))
            continue
        match = re.fullmatch(r"(\S+) registers (\d+) mean_ns (\S+)", line.strip())
        if not match:
            raise CannotRun(f"{path}: unparsed clock arrival line: {line}")
        result["mean"][match.group(1)] = (int(match.group(2)), number(match.group(3), path))
    if "untimed" not in result:
        raise CannotRun(f"{path}: no count of untimed registers")
    for group in ["all", "top"] + BANKS:
        if group not in result["mean"]:
            raise CannotRun(f"{path}: no clock arrival for {group}")

    result["bank_slack"] = {}
    for line in found["bank_slack"]:
        match = re.fullmatch(r"(\S+) setup_ns (\S+) hold_ns (\S+) endpoints (\d+)", line.strip())
        if not match or match.group(1) not in BANKS:
            raise CannotRun(f"{path}: unparsed bank slack line: {line}")
        setup, hold = (None if text == "-" else number(text, path) for text in match.group(2, 3))
        result["bank_slack"][match.group(1)] = dict(setup=setup, hold=hold, endpoints=int(match.group(4)))
    for bank in BANKS:
        slack = result["bank_slack"].get(bank)
        if not slack or slack["setup"] is None or slack["hold"] is None:
            raise CannotRun(f"{path}: no timed endpoint in {bank}")

    result["pins"] = []
    for line in found["bank_pins"][1:]:
        fields = line.split()
        if (len(fields) != 12 or fields[2] not in ("inp", "out") or fields[0] not in BANKS
                or fields[8] not in ("0", "1")):
            raise CannotRun(f"{path}: unparsed bank pin line: {line}")
        values = [None if field == "-" else number(field, path) for field in fields[3:7] + fields[10:12]]
        port = None if fields[9] == "-" else fields[9]
        if port and None in values[4:]:
            raise CannotRun(f"{path}: no input or output delay found for port {port} at {fields[0]}/{fields[1]}")
        result["pins"].append(dict(bank=fields[0], pin=fields[1], direction=fields[2], late=values[0],
                                   early=values[1], setup=values[2], hold=values[3], held=fields[8] == "1",
                                   port=port, port_late=values[4], port_early=values[5]))
    for bank in BANKS:
        directions = {pin["direction"] for pin in result["pins"] if pin["bank"] == bank and pin["late"] is not None}
        if directions != {"inp", "out"}:
            raise CannotRun(f"{path}: {bank} has no timed input or output pin")
    return result


# BUDGETS
def interface(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# An input's latest arrival after the mean must not pass the window's end, and its earliest must not come before
# the window's start. For an output, the outside takes the time from the setup required time to the next edge at
# the bank's mean arrival, less the setup uncertainty, and that must not pass the window's end. The hold time that
# the outside asks is the hold required time past the mean, less the hold uncertainty, and that must not pass
# minus the window's start.
#
# A pin fed straight from a top input port, or driving a top output port straight, would count the port's budget
# twice, once as the top's input or output delay and again in the bank's window. Its figures leave out the
# port's own delay, so that only the part inside the top is judged. Pins that the mode holds constant are not
# judged.
def judge_pins(result, ports, uncertainty):
    misses = []
    rows = []
    for pin in result["pins"]:
        if pin["direction"] == "inp":
            low, high, entry = window(ports, pin["pin"], "input_ns")
            late, early = pin["late"], pin["early"]
            if pin["port"]:
                late = None if late is None else round(late - pin["port_late"], 4)
                early = None if early is None else round(early - pin["port_early"], 4)
            late_miss = late is not None and late > high + 1e-6
            early_miss = early is not None and early < low - 1e-6
            texts = (f"input arrives {late} ns after the mean, budget ends at {high:.3f}",
                     f"input arrives {early} ns after the mean, budget starts at {low:.3f}")
        else:
            low, high, entry = window(ports, pin["pin"], "output_ns")
            late = None if pin["late"] is None else round(result["period"] - uncertainty["setup"] - pin["late"], 4)
            early = None if pin["early"] is None else round(pin["early"] - uncertainty["hold"], 4)
            if pin["port"]:
                late = None if late is None else round(late - pin["port_late"], 4)
                early = None if early is None else round(early + pin["port_early"], 4)
            late_miss = late is not None and late > high + 1e-6
            early_miss = early is not None and early > -low + 1e-6
            texts = (f"outside takes {late} ns of the cycle, budget {high:.3f}",
                     f"outside asks {early} ns of hold, budget {0.0 - low:.3f}")
        if pin["port"]:
            texts = tuple(f"{text} (inside the top, from port {pin['port']})" for text in texts)
        row = dict(pin, late=late, early=early, low=low, high=high, entry=entry, interface=interface(pin["pin"]),
                   late_miss=late_miss and not pin["held"], early_miss=early_miss and not pin["held"])
        row["misses"] = [text for text, miss in zip(texts, (row["late_miss"], row["early_miss"])) if miss]
        rows.append(row)
        misses.extend(f"{pin['bank']}/{pin['pin']}: {miss}" for miss in row["misses"])
    return rows, misses


def worst(values, function=min):
    values = [value for value in values if value is not None]
    return function(values) if values else None


def show(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Flat timing of otr_top with its eight banks and their parasitics.")
    parser.add_argument("--mode", action="append", choices=MODES, help="mode to run (repeatable; default both)")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="corner to run (repeatable; default both)")
    parser.add_argument("--top-netlist", default="build/otr_top/final.v")
    parser.add_argument("--top-spef", default="build/otr_top/final.spef")
    parser.add_argument("--no-top-spef", action="store_true",
                        help="development only: time the top without parasitics; never passes")
    parser.add_argument("--bank-netlist", default="build/otr_bank/final.v")
    parser.add_argument("--bank-spef", default="build/otr_bank/final.spef")
    parser.add_argument("--budget", default="signoff/otr_bank.toml", help="bank port budgets ([[timing.port]])")
    parser.add_argument("--out", default="build/flat_timing")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at once (at most 3)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--memory", type=float, default=6.0, help="GB that one session may grow to")
    parser.add_argument("--threads", type=int, default=1, help="threads of each sta session")
    parser.add_argument("--reuse", action="store_true", help="judge the reports of an earlier run again")
    parser.add_argument("--reports", help="folder of the session reports (default: --out)")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    os.chdir(ROOT)
    modes = args.mode or list(MODES)
    corners = args.corner or list(CORNERS)
    partial = set(modes) != set(MODES) or set(corners) != set(CORNERS)
    reports = args.reports or args.out
    if args.reports and not args.reuse:
        parser.error("--reports needs --reuse")

    if args.no_top_spef:
        print("flat_timing: DEVELOPMENT RUN without the top's parasitics (--no-top-spef), so it cannot pass")
    try:
        paths = [args.top_netlist, None if args.no_top_spef else args.top_spef, args.bank_netlist, args.bank_spef]
        inputs = [path for path in paths if path]
        for path in inputs + [args.budget]:
            if not os.path.isfile(path):
                raise CannotRun(f"{path} does not exist")
        budgets = {mode: budget(args.budget, mode) for mode in modes}
        before = fingerprint(inputs)
        os.makedirs(args.out, exist_ok=True)

        if not args.reuse:
            vts = thresholds([args.top_netlist, args.bank_netlist])
            environment = dict(os.environ, FLAT_TIMING_VT=" ".join(vts),
                               FLAT_TIMING_TOP_NETLIST=args.top_netlist, FLAT_TIMING_BANK_NETLIST=args.bank_netlist,
                               FLAT_TIMING_TOP_SPEF="" if args.no_top_spef else args.top_spef,
                               FLAT_TIMING_BANK_SPEF=args.bank_spef)
            # sta reads its script one command at a time, so the sessions run a copy that an edit cannot reach.
            args.script = os.path.join(args.out, "flat_timing.tcl")
            shutil.copyfile("scripts/flat_timing.tcl", args.script)
            print(f"flat_timing: thresholds {' '.join(vts)}, {len(modes) * len(corners)} sessions, "
                  f"{min(args.jobs, 3)} at once")
            with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 3))) as pool:
                sessions = Sessions(args.memory, args.timeout)
                futures = [pool.submit(run_session, args, mode, corner, environment, sessions)
                            for mode in modes for corner in corners]
                for future in concurrent.futures.as_completed(futures):
                    mode, corner, status, seconds, work = future.result()
                    print(f"flat_timing: {mode} {corner} ended ({status}) after {seconds:.0f} s, log {work}/sta.log")
            changed = [path for path, stamp in fingerprint(inputs).items() if stamp != before[path]]
            if changed:
                raise CannotRun(f"{', '.join(changed)} changed during the run")
    except CannotRun as error:
        print(f"flat_timing: FAIL, cannot run: {error}")
        return 2

    # JUDGE
    problems = []
    misses = []
    results = {}
    for mode in modes:
        ports, uncertainty = budgets[mode]
        for corner in corners:
            try:
                result = parse_report(os.path.join(reports, f"{mode}_{corner}", "report.txt"))
                if (result.get("mode"), result.get("corner")) != (mode, corner):
                    raise CannotRun(f"{result['path']} is for {result.get('mode')} {result.get('corner')}")
                stamps = [result.get(key, "") for key in INPUT_KEYS]
                if (stamps[1] == "none") != args.no_top_spef:
                    raise CannotRun(f"{result['path']} has top_spef {stamps[1]}")
                if stamps != [before.get(path, "none") for path in paths]:
                    raise CannotRun(f"{result['path']} was made from other inputs: {', '.join(stamps)}")
                result["rows"], pin_misses = judge_pins(result, ports, uncertainty)
            except CannotRun as error:
                problems.append(f"{mode} {corner}: {error}")
                continue
            results[mode, corner] = result
            for key, label in (("setup_wns", "setup"), ("hold_wns", "hold")):
                if result[key] < 0:
                    misses.append(f"{mode} {corner}: {label} slack {result[key]:.4f} ns")
            if result["unconstrained"]:
                misses.append(f"{mode} {corner}: {result['unconstrained']} unconstrained endpoints")
            if result["untimed"]:
                misses.append(f"{mode} {corner}: {result['untimed']} registers with no clock at their active edge")
            if result["unannotated"] or result["partial"]:
                note = (f"{result['unannotated']} unannotated and {result['partial']} partly annotated drivers "
                        f"with loads")
                if args.no_top_spef:
                    print(f"flat_timing: {mode} {corner}: {note}")
                else:
                    misses.append(f"{mode} {corner}: {note}")
            misses.extend(f"{mode} {corner}: {miss}" for miss in pin_misses)

    # SUMMARY
    lines = ["mode   corner  setup_wns  setup_tns  hold_wns  hold_tns  unconstrained  untimed_registers  "
             "unannotated  gates_opened  gate_setup  gate_hold",
             "                    (ns)       (ns)      (ns)      (ns)                                                "
             "                  (ns)       (ns)"]
    for (mode, corner), result in results.items():
        lines.append(f"{mode:6} {corner:6} {result['setup_wns']:10.4f} {result['setup_tns']:10.3f} "
                     f"{result['hold_wns']:9.4f} {result['hold_tns']:9.3f} {result['unconstrained']:14d} "
                     f"{result['untimed']:18d} {result['unannotated'] + result['partial']:12d} "
                     f"{result['gates_opened']:13d} {show(result['gate_setup'], 4):>11} "
                     f"{show(result['gate_hold'], 4):>10}")
    summary = "\n".join(lines)

    # Slack inside each bank and across its pins, and the pins outside their windows
    bank_lines = ["mode   corner bank  mean_ns  setup_ns  hold_ns  pin_setup_ns  pin_hold_ns  judged  held  "
                  "via_port  outside  budget"]
    measure_lines = ["mode   corner bank  in_latest  in_earliest  out_outside  out_hold_asked  in_late  in_early  "
                     "out_late  out_early",
                     "                        (ns)         (ns)         (ns)            (ns)  (pins outside at each "
                     "end of the window)"]
    for (mode, corner), result in results.items():
        for index, bank in enumerate(BANKS):
            rows = [row for row in result["rows"] if row["bank"] == bank]
            judged = [row for row in rows if not row["held"]]
            inputs = [row for row in judged if row["direction"] == "inp"]
            outputs = [row for row in judged if row["direction"] == "out"]
            outside = sum(1 for row in judged if row["misses"])
            slack = result["bank_slack"][bank]
            bank_lines.append(
                f"{mode:6} {corner:6} {index:4d} {result['mean'][bank][1]:8.4f} {show(slack['setup'], 4):>9} "
                f"{show(slack['hold'], 4):>8} {show(worst(row['setup'] for row in rows), 4):>13} "
                f"{show(worst(row['hold'] for row in rows), 4):>12} {len(judged):7d} {len(rows) - len(judged):5d} "
                f"{sum(1 for row in judged if row['port']):9d} {outside:8d}  {'FAIL' if outside else 'PASS'}")
            measure_lines.append(
                f"{mode:6} {corner:6} {index:4d} {show(worst((row['late'] for row in inputs), max)):>10} "
                f"{show(worst(row['early'] for row in inputs)):>12} "
                f"{show(worst((row['late'] for row in outputs), max)):>12} "
                f"{show(worst((row['early'] for row in outputs), max)):>15} "
                f"{sum(row['late_miss'] for row in inputs):8d} {sum(row['early_miss'] for row in inputs):9d} "
                f"{sum(row['late_miss'] for row in outputs):9d} {sum(row['early_miss'] for row in outputs):10d}")
    banks = "\n".join(bank_lines)
    measures = "\n".join(measure_lines)

    # Pins outside their windows by interface, in each bank
    interface_lines = ["mode   corner interface        direction  entry            window_ns        pins  "
                       + " ".join(f"b{index}" for index in range(len(BANKS))) + "  outside"]
    interface_misses = []
    for (mode, corner), result in results.items():
        groups = {}
        for row in result["rows"]:
            if not row["held"]:
                groups.setdefault(row["interface"], []).append(row)
        for name, rows in sorted(groups.items()):
            counts = [sum(1 for row in rows if row["bank"] == bank and row["misses"]) for bank in BANKS]
            windows = sorted({f"{row['low']:.3f}:{row['high']:.3f}" for row in rows})
            entries = sorted({row["entry"] for row in rows})
            line = (f"{mode:6} {corner:6} {name:16} {rows[0]['direction']:9}  {','.join(entries):16} "
                    f"{','.join(windows):15} {len(rows):5d}  " + " ".join(f"{count:2d}" for count in counts)
                    + f"  {sum(counts):7d}")
            interface_lines.append(line)
            if sum(counts):
                interface_misses.append(line)
    interfaces = "\n".join(interface_lines)

    via_port = sorted({f"{row['pin']} ({row['port']})" for result in results.values() for row in result["rows"]
                       if row["port"] and not row["held"]})
    note = (f"{len(via_port)} bank pins are fed straight from a top port or drive one straight, and are judged by "
            f"the part inside the top, without the port's own input or output delay: {', '.join(via_port[:6])}"
            f"{' ...' if len(via_port) > 6 else ''}") if via_port else "no bank pin is fed straight from a top port"

    print(summary)
    print(banks)
    print(measures)
    print(interface_lines[0])
    print("\n".join(interface_misses) if interface_misses else "(every interface inside its windows)")
    print(f"flat_timing: {note}")

    with open(os.path.join(args.out, "summary.txt"), "w") as file:
        for stamp in before.values():
            path, size, mtime = stamp.split()
            file.write(f"input {path}, {size} bytes, {time.strftime('%Y-%m-%d %H:%M:%S', time.gmtime(int(mtime)))}\n")
        file.write(f"budget {args.budget}\n\n")
        for block in (summary, banks, measures, interfaces, note):
            file.write(block + "\n\n")
        file.write("".join(f"{miss}\n" for miss in misses))
    with open(os.path.join(args.out, "banks.txt"), "w") as file:
        file.write("mode corner bank pin direction late_ns early_ns entry window_ns setup_slack_ns hold_slack_ns "
                   "port status\n")
        for (mode, corner), result in results.items():
            for row in result["rows"]:
                status = "held" if row["held"] else "MISS" if row["misses"] else "inside"
                file.write(f"{mode} {corner} {row['bank']} {row['pin']} {row['direction']} {show(row['late'], 4)} "
                           f"{show(row['early'], 4)} {row['entry']} {row['low']:.3f}:{row['high']:.3f} "
                           f"{show(row['setup'], 4)} {show(row['hold'], 4)} {row['port'] or '-'} {status}\n")

    for problem in problems:
        print(f"flat_timing: {problem}")
    for miss in misses[:40]:
        print(f"flat_timing: {miss}")
    if len(misses) > 40:
        print(f"flat_timing: {len(misses) - 40} more misses in {args.out}/summary.txt")
    if results:
        setup = min(result["setup_wns"] for result in results.values())
        hold = min(result["hold_wns"] for result in results.values())
        outside = sum(1 for result in results.values() for row in result["rows"] if row["misses"])
        print(f"flat_timing: slack {'PASS' if min(setup, hold) >= 0 else 'FAIL'}, worst setup {setup:.4f} ns, "
              f"worst hold {hold:.4f} ns")
        print(f"flat_timing: budget {'FAIL' if outside else 'PASS'}, {outside} bank pins outside their windows "
              f"in {', '.join(f'{mode} {corner}' for mode, corner in results)}")
    if problems:
        print("flat_timing: FAIL, cannot run: a session, section or value is missing")
        return 2
    if args.no_top_spef:
        print(f"flat_timing: FAIL, cannot run: no top parasitics (--no-top-spef), {len(misses)} misses without them")
        return 2
    if misses:
        print(f"flat_timing: FAIL, {len(misses)} misses")
        return 1
    if partial:
        print("flat_timing: FAIL, cannot run: only part of the modes and corners was run")
        return 2
    print("flat_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
