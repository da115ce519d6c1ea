#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BUILD = os.path.join(ROOT, "build", "checks", "scan")
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
THRESHOLDS = ["L", "SL", "SRAM"]         # the kit models RVT alone; the others share its functions
MACRO_MODELS = ["sim/fakeregfile_128x64.sv", "sim/fakeregfile_64x64.sv"]
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
CLOCK_PORTS = {"clk", "pclk"}
HIGH_PORTS = {"scan_en", "scan_mode", "rst_n", "presetn"}
PATTERN_BITS = 64
TIMEOUT_S = 1200


class CannotRun(Exception):
    pass


# NETLIST
def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_connections(text):
    """.PIN(net) pairs of one instance; a net may be a concatenation."""
    pairs = {}
    for match in re.finditer(r"\.(\\\S+|\w+)\s*\(\s*([^()]*?)\s*\)", text):
        pairs[name(match.group(1))] = match.group(2)
    return pairs


def parse_netlist(path, modules):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", lambda m: " " * len(m.group(0)), text)
    found = []
    for block in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S):
        module = {"name": name(block.group(1)), "ports": {}, "assigns": {}, "instances": {}, "path": path}
        offset = block.start(3)
        for statement in re.finditer(r"[^;]+;", block.group(3)):
            body = statement.group(0)[:-1].strip()
            if not body:
                continue
            declaration = re.fullmatch(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)", body, flags=re.S)
            if declaration:
                if declaration.group(1) != "wire":
                    width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 \
                        if declaration.group(2) else 0
                    for port in declaration.group(5).split(","):
                        module["ports"][name(port)] = (declaration.group(1), width)
                continue
            assign = re.fullmatch(r"assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+|[^=\s]+)\s*", body, flags=re.S)
            if assign:
                module["assigns"][name(assign.group(1))] = name(assign.group(2))
                continue
            instance = re.fullmatch(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", body, flags=re.S)
            if instance:
                module["instances"][name(instance.group(2))] = {
                    "master": instance.group(1), "pins": split_connections(instance.group(3)),
                    "span": (offset + statement.start(), offset + statement.end())}
                continue
            leading = len(statement.group(0)) - len(statement.group(0).lstrip())
            line = text.count("\n", 0, offset + statement.start() + leading) + 1
            raise CannotRun(f"{path}:{line}: unparsed statement: {body[:80]}")
        modules[module["name"]] = module
        found.append(module["name"])
    if not found:
        raise CannotRun(f"{path}: no module")
    return found


def bit_of(connection, index, width):
    """The net that carries bit index of a bus pin's connection."""
    connection = connection.strip()
    if connection.startswith("{"):
        items = [name(item) for item in connection[1:-1].split(",")]
        if len(items) != width:
            raise CannotRun(f"concatenation of {len(items)} nets on a {width}-bit pin")
        return items[width - 1 - index]
    return f"{name(connection)}[{index}]"


# CHAIN TRACE
# Walks back from an output bit to the input port it comes from, through
# buffers, inverters, scan flops (SI to QN) and instantiated blocks.
def drivers_of(module, modules):
    if "drivers" in module:
        return module["drivers"]
    drivers = {}
    for instance_name, instance in module["instances"].items():
        child = modules.get(instance["master"])
        for pin, connection in instance["pins"].items():
            if child:
                direction, width = child["ports"].get(pin, ("", 0))
                if direction != "output":
                    continue
                for index in range(max(width, 1)):
                    net = bit_of(connection, index, width) if width else name(connection)
                    drivers[net] = (instance_name, pin, index if width else None)
            elif pin in CELL_OUTPUTS and not connection.startswith("{"):
                drivers[name(connection)] = (instance_name, pin, None)
    module["drivers"] = drivers
    return drivers


def trace(module, net, modules, path=""):
    """Returns (flops, inversions, input port bit or None, reason, flop names from the output side)."""
    drivers = drivers_of(module, modules)
    flops, inversions, order = 0, 0, []
    for _ in range(1000000):
        port = re.fullmatch(r"(.+)\[(\d+)\]", net)
        if module["ports"].get(port.group(1) if port else net, ("",))[0] == "input":
            return flops, inversions, net, None, order
        if net in module["assigns"]:
            net = module["assigns"][net]
            continue
        if net not in drivers:
            return flops, inversions, None, f"net {path}{net} has no driver", order
        instance_name, pin, index = drivers[net]
        instance = module["instances"][instance_name]
        master = instance["master"]
        if master in modules:
            child = modules[master]
            child_net = f"{pin}[{index}]" if index is not None else pin
            key = ("trace", child_net)
            if key not in child:
                child[key] = trace(child, child_net, modules)
            child_flops, child_inversions, child_input, reason, child_order = child[key]
            flops += child_flops
            inversions += child_inversions
            order += [f"{path}{instance_name}/{flop}" for flop in child_order]
            if child_input is None:
                return flops, inversions, None, f"in {path}{instance_name}: {reason}", order
            input_port = re.fullmatch(r"(.+)\[(\d+)\]", child_input)
            if input_port:
                width = child["ports"][input_port.group(1)][1]
                net = bit_of(instance["pins"].get(input_port.group(1), ""), int(input_port.group(2)), width)
            else:
                net = name(instance["pins"].get(child_input, ""))
        elif re.match(r"(BUF|HB)", master) and "A" in instance["pins"]:
            net = name(instance["pins"]["A"])
        elif master.startswith("INV") and "A" in instance["pins"]:
            inversions += 1
            net = name(instance["pins"]["A"])
        elif re.match(r"SDF[HL]", master) and pin == "QN":
            flops += 1
            inversions += 1
            order.append(f"{path}{instance_name}")
            if not instance["pins"].get("SI"):
                return flops, inversions, None, f"scan input of {path}{instance_name} is open", order
            net = name(instance["pins"]["SI"])
        else:
            return flops, inversions, None, f"net {path}{net} comes from {master} {path}{instance_name}", order
        if not net:
            return flops, inversions, None, f"pin of {path}{instance_name} is open", order
    return flops, inversions, None, "no end found", order


def chains_of(top, modules):
    if top["ports"].get("scan_in", ("",))[0] != "input" or top["ports"].get("scan_out", ("",))[0] != "output":
        raise CannotRun(f"module {top['name']} has no scan_in input and scan_out output bus")
    count = top["ports"]["scan_out"][1]
    chains = []
    for chain in range(count):
        flops, inversions, start, reason, order = trace(top, f"scan_out[{chain}]", modules)
        if reason is None and start != f"scan_in[{chain}]":
            reason = f"starts at input {start}, not scan_in[{chain}]"
        chains.append({"length": flops, "invert": inversions % 2, "broken": reason, "order": order[::-1]})
    return chains


def scan_flops(module, modules):
    count = 0
    for instance in module["instances"].values():
        if instance["master"] in modules:
            count += scan_flops(modules[instance["master"]], modules)
        elif re.match(r"SDF[HL]", instance["master"]):
            count += 1
    return count


# CUT CHAIN
# Opens the scan input of one flop, counted from the chain's input, in a copy of the netlist.
def cut_copy(case_path, netlist, top, modules, chains):
    case = json.load(open(case_path))
    chain, position = case["chain"], case["position"]
    if chain >= len(chains) or not 1 <= position <= chains[chain]["length"]:
        raise CannotRun(f"{case_path}: chain {chain} has no flop {position}")
    flop = chains[chain]["order"][position - 1]
    if "/" in flop:
        raise CannotRun(f"{case_path}: flop {flop} lies in a block, not in {netlist}")
    start, end = top["instances"][flop]["span"]
    text = open(netlist).read()
    statement, count = re.subn(r"\.SI\s*\([^()]*\)", ".SI()", text[start:end])
    if count != 1:
        raise CannotRun(f"{case_path}: {flop} has {count} scan inputs")
    copy = os.path.join(BUILD, f"{top['name']}_cut.v")
    with open(copy, "w") as out:
        out.write(text[:start] + statement + text[end:])
    print(f"check_scan: {case['reason']}: {flop}, copy in {copy}")
    return copy


# MODELS
# The kit's RVT models, renamed for the other thresholds. Primitives stay in the RVT files alone.
def cell_models():
    os.makedirs(BUILD, exist_ok=True)
    library = []
    for file_name in KIT_FILES:
        path = os.path.join(KIT_MODELS, file_name)
        if not os.path.isfile(path):
            raise CannotRun(f"missing kit model {path}")
        library.append(path)
        modules = re.findall(r"\bmodule\s+\S+_ASAP7_75t_R\b.*?\bendmodule\b", open(path).read(), flags=re.S)
        for threshold in THRESHOLDS:
            copy = os.path.join(BUILD, "models", file_name.replace("RVT", f"{threshold}VT").replace(
                "empty", f"empty_{threshold}"))
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            with open(copy, "w") as out:
                for module in modules:
                    out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", module) + "\n\n")
            library.append(copy)
    for path in MACRO_MODELS:
        if not os.path.isfile(os.path.join(ROOT, path)):
            raise CannotRun(f"missing macro model {path}")
        library.append(os.path.join(ROOT, path))
    return library


# TESTBENCH
def testbench(top, chains, path):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["invert"]) for chain in chains)
    count = len(chains)
    cycles = max(chain["length"] for chain in chains) + PATTERN_BITS
    connections = []
    for port, (direction, width) in sorted(top["ports"].items()):
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in CLOCK_PORTS:
            value = "clock"
        elif port in HIGH_PORTS:
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    connections = ",\n".join(connections)
    text = f"""module otr_scan_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] history [CYCLES+1];
  int checked [CHAINS];
  int wrong [CHAINS];

  {top["name"]} dut (
{connections}
  );

  always #0.5 clock = ~clock;

  function automatic logic [CHAINS-1:0] pattern(int cycle);
    for (int chain = 0; chain < CHAINS; chain++)
      pattern[chain] = ((cycle * 32'h9e3779b1 + chain * 32'h85ebca6b) >> 17) & 1;
  endfunction

  // SHIFT
  // Bit k goes in before rising edge k + 1 and shows at a chain's output after its length of edges.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    history[0] = pattern(0);
    scan_in = history[0];
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle - LENGTH[chain] < {PATTERN_BITS}) begin
          checked[chain]++;
          if (scan_out[chain] !== (history[cycle - LENGTH[chain]][chain] ^ INVERT[chain]))
            wrong[chain]++;
        end
      end
      history[cycle] = pattern(cycle);
      scan_in = history[cycle];
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d checked %0d wrong %0d", chain, LENGTH[chain], checked[chain],
               wrong[chain]);
    $finish;
  end
endmodule
"""
    with open(path, "w") as out:
        out.write(text)


def run(netlists, cut, cut_chain=None):
    modules = {}
    files = []
    for netlist in netlists:
        if not os.path.isfile(netlist):
            raise CannotRun(f"missing netlist {netlist}")
    level_modules = parse_netlist(netlists[0], modules)
    for netlist in netlists[1:]:
        parse_netlist(netlist, modules)
    used = {instance["master"] for module in modules.values() for instance in module["instances"].values()}
    tops = [module for module in level_modules if module not in used]
    if len(tops) != 1:
        raise CannotRun(f"{netlists[0]}: no single top module among {level_modules}")
    top = modules[tops[0]]
    chains = chains_of(top, modules)

    if cut:
        copy = cut_copy(cut, netlists[0], top, modules, chains)
        return run([copy] + netlists[1:], None, json.load(open(cut))["chain"])

    level = top["name"]
    run_name = level if cut_chain is None else f"{level}_cut"
    chained = sum(chain["length"] for chain in chains)
    total = scan_flops(top, modules)
    print(f"check_scan: {chained} of {total} scan flops of {level} lie in its chains")
    for chain, info in enumerate(chains):
        if info["broken"]:
            print(f"check_scan: chain {chain} is broken after {info['length']} flops from scan_out: "
                  f"{info['broken']}")
    if all(chain["length"] == 0 for chain in chains):
        raise CannotRun(f"{level} has no scan flop in any chain")

    # SIMULATION
    os.makedirs(BUILD, exist_ok=True)
    bench = os.path.join(BUILD, f"{run_name}_scan_tb.sv")
    testbench(top, chains, bench)
    sources_f = os.path.join(BUILD, f"{run_name}_sources.f")
    library_f = os.path.join(BUILD, f"{run_name}_library.f")
    open(sources_f, "w").write("\n".join([os.path.abspath(path) for path in netlists] + [bench]) + "\n")
    open(library_f, "w").write("\n".join(cell_models()) + "\n")
    log_path = os.path.join(BUILD, f"{run_name}.log")
    if os.path.exists(log_path):
        os.remove(log_path)
    print(f"check_scan: {len(chains)} chains of {level}, shifting {PATTERN_BITS} bits, log in {log_path}")
    status = subprocess.call([os.path.join(ROOT, "tools", "sim.sh"), log_path, str(TIMEOUT_S), "otr_scan_tb",
                              sources_f, library_f])
    if status == 124:
        raise CannotRun(f"time-out after {TIMEOUT_S} s")
    lines = open(log_path, errors="replace").read().splitlines() if os.path.exists(log_path) else []
    results = {}
    for line in lines:
        match = re.fullmatch(r"SCAN chain (\d+) length (\d+) checked (\d+) wrong (\d+)", line.strip())
        if match:
            results[int(match.group(1))] = tuple(map(int, match.groups()[1:]))
    if status != 0 or len(results) != len(chains):
        tail = "\n  ".join(lines[-10:])
        raise CannotRun(f"simulation exit {status}, {len(results)} of {len(chains)} chain results; "
                        f"last lines:\n  {tail}")

    misses = 0
    for chain, info in enumerate(chains):
        length, checked, wrong = results[chain]
        good = not info["broken"] and checked == PATTERN_BITS and wrong == 0
        misses += not good
        print(f"  chain {chain:3d}: {length:5d} flops, {'inverting' if info['invert'] else 'not inverting'}, "
              f"{wrong} of {checked} bits wrong{'' if good else '  <- FAIL'}")
    # With a cut, the verdict is that of the simulation of the cut chain alone.
    if cut_chain is not None:
        shown = results[cut_chain][2] > 0
        print(f"check_scan: the cut {'shows' if shown else 'does not show'} at chain {cut_chain}")
        return 1 if shown else 0
    return 1 if misses or chained != total else 0


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then netlists of its blocks")
    parser.add_argument("--cut", help="case file: chain and flop whose scan input is opened on a copy")
    args = parser.parse_args()
    try:
        result = run(args.netlists, args.cut)
    except CannotRun as error:
        print(f"check_scan: FAIL, cannot run: {error}")
        return 2
    except (OSError, KeyError, ValueError) as error:
        print(f"check_scan: FAIL, cannot run: {error!r}")
        return 2
    print("check_scan: FAIL, a chain does not shift" if result else "check_scan: PASS")
    return result


if __name__ == "__main__":
    sys.exit(main())
