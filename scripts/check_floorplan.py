#!/usr/bin/env python3
"""Hold a placed level (DEF) and its flow settings to the floorplan and scan targets.

    check_floorplan.py --level otr_top --def build/otr_top/placed.def --lef build/otr_bank/views/otr_bank.lef
    check_floorplan.py --level otr_bank --def build/otr_bank/placed.def
    check_floorplan.py --expect-fail tests/cases/check_floorplan

Exit 0 when every check passes, 1 on any miss, 2 when the check cannot run. With --expect-fail the case's
inputs must fail, with every line of its expected.txt among the misses.
"""

import argparse
import glob
import os
import re
import shlex
import sys

# TARGETS
BANK_UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE_PCT = 3.0      # the placed DEF carries placement repair's buffers too
MAX_CHANNEL_UM = 10.0
BANK_CHAINS = 8
ROUTING_LAYERS = {"otr_top": ("M2", "M7"), "otr_bank": ("M2", "M6")}
BANK_PIN_LAYERS = {"M4", "M6"}
WEST_PORTS = ("apb_", "scan_", "clk", "rst_n", "pclk", "presetn")
EPSILON = 0.002                      # um
PAIR_CHANNEL_UM = (4.0, 7.0)         # pin channels of the bank's register-file pairs


class CannotRun(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# SETTINGS
def read_settings(path):
    """Plain assignments of a flow config.mk; values that refer to other variables are left out."""
    settings = {}
    if not os.path.exists(path):
        raise CannotRun(f"no flow settings {path}")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and "$" not in match.group(2):
            settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings:
        raise CannotRun(f"flow settings have no {name}")
    return settings[name]


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise CannotRun(f"no LEF {path}")
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# DEF
def statements(lines):
    """Yield each statement of a DEF section as one string, up to its semicolon."""
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    if not os.path.exists(path):
        raise CannotRun(f"no DEF {path}")
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "wire_layers": set()}
    with open(path) as handle:
        lines = handle.read().splitlines()
    units = 1000.0
    section = None
    body = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = [value / units for value in numbers[:4]]
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x / units, y / units, (x + count * step) / units))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                section = words[0]
                body = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body, units)
            section = None
        else:
            body.append(line)
    if "die" not in design:
        raise CannotRun(f"{path} has no DIEAREA")
    return design


def parse_section(design, section, body, units):
    for statement in statements(body):
        if not statement.startswith("-"):
            continue
        words = statement.split()
        if section == "COMPONENTS":
            match = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            place = None
            if match:
                place = (float(match.group(1)) / units, float(match.group(2)) / units, match.group(3))
            design["components"][unescape(words[1])] = {"master": words[2], "place": place}
        elif section == "PINS":
            name = unescape(words[1])
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "place": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "NETS":
            connections = [(unescape(inst), unescape(pin))
                           for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
            design["nets"][unescape(words[1])] = connections
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement):
                design["wire_layers"].add(layer)
        elif section == "BLOCKAGES" and "PLACEMENT" in statement:
            numbers = [float(value) / units for value in re.findall(r"-?\d+", statement)]
            design["blockages"].append(numbers[:4])


# GEOMETRY HELPERS
def box(component, masters):
    master = masters.get(component["master"])
    if master is None:
        raise CannotRun(f"no LEF for {component['master']}")
    x, y, orientation = component["place"]
    width, height = master["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise CannotRun("the DEF has no rows")
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows))


def is_macro(master):
    return master["class"].startswith("BLOCK")


def is_physical(master):
    return master["class"].startswith(("CORE WELLTAP", "ENDCAP", "CORE SPACER"))


# CHECKS
class Report:
    def __init__(self):
        self.misses = []
        self.notes = []

    def miss(self, text):
        self.misses.append(text)

    def misses_of(self, kind, texts, shown=3):
        """One line each for the first few misses of a kind, then their count."""
        self.misses.extend(texts[:shown])
        if len(texts) > shown:
            self.misses.append(f"{len(texts) - shown} more {kind}")

    def note(self, text):
        self.notes.append(text)


def check_utilization(design, masters, report, row_height):
    llx, lly, urx, ury = core_box(design)
    ury += row_height
    core_area = (urx - llx) * (ury - lly)
    used = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise CannotRun(f"no LEF for {component['master']}")
        if not is_physical(master):
            used += master["size"][0] * master["size"][1]
    utilization = 100.0 * used / core_area
    report.note(f"utilization {utilization:.1f}% of the core {urx - llx:.2f} x {ury - lly:.2f} um")
    if abs(utilization - BANK_UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        report.miss(f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE_PCT:.0f} points "
                    f"of {BANK_UTILIZATION_PCT:.0f}%")


def check_keep_outs(design, masters, report, halo_x, halo_y):
    macros = []
    cells = []
    for name, component in design["components"].items():
        if component["place"] is None:
            report.miss(f"{name} is not placed")
            continue
        if is_macro(masters[component["master"]]):
            macros.append((name, box(component, masters)))
        else:
            cells.append((name, box(component, masters)))
    for macro, (llx, lly, urx, ury) in macros:
        ring = (llx - halo_x + EPSILON, lly - halo_y + EPSILON, urx + halo_x - EPSILON, ury + halo_y - EPSILON)
        intruders = [name for name, (a, b, c, d) in cells
                     if a < ring[2] and c > ring[0] and b < ring[3] and d > ring[1]]
        if intruders:
            report.miss(f"{len(intruders)} cells inside the keep-out of {macro}, such as {intruders[0]}")


def check_macro_pairs(design, masters, report):
    """Every register file of the bank faces a partner across its pin channel (pins on the west edge at N)."""
    macros = []
    for name, component in design["components"].items():
        if component["place"] is not None and is_macro(masters[component["master"]]):
            macros.append((name, component["place"][2], box(component, masters)))
    if not macros:
        report.miss("no register file is placed")
    low, high = PAIR_CHANNEL_UM
    for name, orientation, (llx, lly, urx, ury) in macros:
        if orientation not in ("N", "FN"):
            report.miss(f"register file {name} is placed {orientation}, not N or FN")
            continue
        partner = None
        for other, other_orientation, (a, b, c, d) in macros:
            overlap = min(ury, d) - max(lly, b)
            if other == name or other_orientation == orientation or overlap < 0.5 * (ury - lly):
                continue
            channel = a - urx if orientation == "FN" else llx - c
            if low - EPSILON <= channel <= high + EPSILON:
                partner = (other, channel)
        if partner is None:
            report.miss(f"register file {name} faces no partner across a pin channel of {low} to {high} um")
        else:
            report.note(f"{name} faces {partner[0]} across {partner[1]:.3f} um")


def check_layers(design, level, settings, report):
    low, high = ROUTING_LAYERS[level]
    if settings.get("MIN_ROUTING_LAYER") != low or settings.get("MAX_ROUTING_LAYER") != high:
        report.miss(f"{level} routes on {settings.get('MIN_ROUTING_LAYER')} to "
                    f"{settings.get('MAX_ROUTING_LAYER')}, not {low} to {high}")
    allowed = {f"M{index}" for index in range(int(low[1:]), int(high[1:]) + 1)}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["layer"] not in allowed:
            report.miss(f"pin {name} is on {pin['layer']}, outside {low} to {high}")
    outside = sorted(design["wire_layers"] - allowed)
    if outside:
        report.miss(f"signal wires on {', '.join(outside)}, outside {low} to {high}")


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def bank_index(name):
    match = re.search(r"gen_bank\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def check_banks(design, masters, report):
    """Columns, orientations, pairs and channels; returns the spine and columns found."""
    banks = {}
    for name, component in design["components"].items():
        if component["master"] == "otr_bank":
            index = bank_index(name)
            if index is None:
                report.miss(f"bank {name} has no number")
                continue
            banks[index] = (component, box(component, masters))
    if len(banks) not in (4, 6, 8) or sorted(banks) != list(range(len(banks))):
        report.miss(f"banks found: {sorted(banks)}")
        return None
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    columns = {"west": [], "east": []}
    for index, (component, (llx, lly, urx, ury)) in sorted(banks.items()):
        side = "west" if (llx + urx) / 2 < middle else "east"
        wanted_side = "west" if index % 2 == 0 else "east"
        wanted_orientation = "N" if wanted_side == "west" else "FN"
        if side != wanted_side:
            report.miss(f"bank {index} sits in the {side} column, not the {wanted_side}")
        if component["place"][2] != wanted_orientation:
            report.miss(f"bank {index} is placed {component['place'][2]}, not {wanted_orientation}")
        columns[side].append((index, (llx, lly, urx, ury)))
    for side, members in columns.items():
        members.sort(key=lambda item: -item[1][1])
        order = [index // 2 for index, _ in members]
        if order != sorted(order):
            report.miss(f"{side} column holds pairs {order} from the north, not in order")
        for (upper, upper_box), (lower, lower_box) in zip(members, members[1:]):
            channel = upper_box[1] - lower_box[3]
            report.note(f"channel between banks {upper} and {lower}: {channel:.3f} um")
            if channel < -EPSILON or channel > MAX_CHANNEL_UM + EPSILON:
                report.miss(f"channel between banks {upper} and {lower} is {channel:.3f} um, "
                            f"not 0 to {MAX_CHANNEL_UM:.0f}")
    if not columns["west"] or not columns["east"]:
        return None
    west = (min(b[0] for _, b in columns["west"]), max(b[2] for _, b in columns["west"]))
    east = (min(b[0] for _, b in columns["east"]), max(b[2] for _, b in columns["east"]))
    west_boxes = {index // 2: b for index, b in columns["west"]}
    centre = None
    if 1 in west_boxes and 2 in west_boxes:
        centre = (west_boxes[2][3], west_boxes[1][1])
    return {"west": west, "east": east, "spine": (west[1], east[0]), "centre": centre}


def check_top_pins(design, report, floorplan):
    die = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in pins.items():
        if pin["place"] is None:
            report.miss(f"pin {name} is not placed")
    placed = {name: pin["place"] for name, pin in pins.items() if pin["place"] is not None}

    def require(prefix, edge, span, axis):
        names = [name for name in placed if name.startswith(prefix)]
        if not names:
            report.miss(f"no pins {prefix}*")
        wrong = [name for name in names if edge_of(placed[name], die) != edge
                 or not span[0] - EPSILON <= placed[name][axis] <= span[1] + EPSILON]
        if wrong:
            report.miss(f"{len(wrong)} of the {prefix}* pins are not on the {edge} edge within "
                        f"{span[0]:.2f} to {span[1]:.2f} um, such as {sorted(wrong)[0]}")

    require("s_axi_", "north", floorplan["spine"], 0)
    require("m_axi_", "south", floorplan["spine"], 0)
    require("cpu_sb_in", "north", floorplan["west"], 0)
    require("cpu_sb_out", "south", floorplan["west"], 0)
    require("cpu_nb_out", "north", floorplan["east"], 0)
    require("cpu_nb_in", "south", floorplan["east"], 0)
    if floorplan["centre"] is None:
        report.miss("no centre channel between pairs 1 and 2")
    else:
        for prefix in WEST_PORTS:
            require(prefix, "west", floorplan["centre"], 1)

    # Bit k of each CPU bus enters and leaves at the same x.
    for first, second in (("cpu_sb_in", "cpu_sb_out"), ("cpu_nb_out", "cpu_nb_in")):
        apart = [name for name in placed if name.startswith(first + "[")
                 and abs(placed[name][0] - placed.get(second + name[len(first):], (1e9, 0))[0]) > EPSILON]
        if apart:
            report.miss(f"{len(apart)} bits of {first} and {second} are not at the same x, such as {apart[0]}")


def check_bank_pins(design, report):
    die = design["die"]
    edges = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["place"] is None:
            continue
        edges.setdefault(edge_of(pin["place"], die), []).append(name)
        if pin["layer"] not in BANK_PIN_LAYERS:
            report.miss(f"bank pin {name} is on {pin['layer']}, not {' or '.join(sorted(BANK_PIN_LAYERS))}")
    if set(edges) != {"east"}:
        report.miss("bank pins lie on the " + ", ".join(f"{edge} ({len(names)})" for edge, names in edges.items())
                    + " edges, not on the east (spine) edge alone")


# SCAN
def trace_chains(design, masters, settings, level, report):
    nets = design["nets"]
    components = design["components"]
    pin_net = {}
    for net, connections in nets.items():
        for connection in connections:
            pin_net[connection] = net

    def master_of(inst):
        return masters[components[inst]["master"]] if inst in components else None

    def outputs(inst):
        return [pin for pin, direction in master_of(inst)["pins"].items() if direction == "OUTPUT"]

    def ends(net, depth=0):
        """Scan inputs, ports and bank pins that a net reaches, through repair's buffers and inverters."""
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                found.append((inst, pin))
            elif inst not in components:
                continue
            elif components[inst]["master"] == "otr_bank" or pin == "SI":
                found.append((inst, pin))
            elif pin in outputs(inst):
                continue
            elif re.match(r"(BUF|HB|INV)", components[inst]["master"]) and depth < 12:
                for output in outputs(inst):
                    if (inst, output) in pin_net:
                        found += ends(pin_net[(inst, output)], depth + 1)
        return found

    def follow(port_in, port_out, bank_pin=False):
        """Flops from a scan input port to its output port, or the bank pins that it reaches."""
        net = pin_net.get(("PIN", port_in))
        flops = []
        while net is not None and len(flops) <= len(components):
            reached = ends(net)
            if ("PIN", port_out) in reached:
                return flops, None
            banks = [(inst, pin) for inst, pin in reached
                     if inst in components and components[inst]["master"] == "otr_bank"]
            if bank_pin:
                return flops, banks
            scan = [inst for inst, pin in reached if pin == "SI"]
            if len(scan) != 1:
                return flops, f"{'forks' if scan else 'stops'} at net {net}"
            flops.append(scan[0])
            net = pin_net.get((scan[0], "QN"))
        return flops, "has no end"

    chains = {}
    problems = []
    spec = setting(settings, "SCAN_CHAINS").split()
    maximum = int(setting(settings, "SCAN_MAX_CHAIN"))
    for clock, first, count in zip(spec[0::3], spec[1::3], spec[2::3]):
        for chain in range(int(first), int(first) + int(count)):
            flops, problem = follow(f"scan_in[{chain}]", f"scan_out[{chain}]")
            if problem:
                problems.append(f"scan chain {chain} ({clock}) {problem} after {len(flops)} flops")
            elif not flops:
                problems.append(f"scan chain {chain} ({clock}) is empty")
            elif len(flops) > maximum:
                problems.append(f"scan chain {chain} ({clock}) holds {len(flops)} flops, over {maximum}")
            chains[chain] = flops
    report.misses_of("scan chains", problems)
    lengths = [len(flops) for flops in chains.values()]
    if lengths:
        report.note(f"{len(lengths)} stitched chains of {min(lengths)} to {max(lengths)} flops")

    # The banks' own chains are wired in the RTL: chain 8b+i runs through bank b's chain i.
    if level == "otr_top":
        banks = sorted({bank_index(name) for name, c in components.items() if c["master"] == "otr_bank"} - {None})
        problems = []
        for bank in banks:
            for index in range(BANK_CHAINS):
                chain = BANK_CHAINS * bank + index
                _, reached = follow(f"scan_in[{chain}]", f"scan_out[{chain}]", bank_pin=True)
                wanted = (f"gen_bank[{bank}]", f"scan_in[{index}]")
                if not isinstance(reached, list) or not any(
                        inst.startswith(wanted[0]) and pin == wanted[1] for inst, pin in reached):
                    problems.append(f"scan_in[{chain}] does not reach {wanted[0]} {wanted[1]}")
        report.misses_of("bank scan inputs", problems)

    # Every scan flop is in a chain, and only the excluded flops are plain.
    chained = {flop for flops in chains.values() for flop in flops}
    excluded = setting(settings, "SCAN_EXCLUDE").split()
    loose = [name for name, c in components.items() if c["master"].startswith("SDFH") and name not in chained]
    plain = [name for name, c in components.items() if c["master"].startswith("DFF")
             and not any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in excluded)]
    if loose:
        report.miss(f"{len(loose)} scan flops are in no chain, such as {loose[0]}")
    if plain:
        report.miss(f"{len(plain)} flops are not scan flops, such as {plain[0]}")


# MAIN
def platform_lefs():
    flow_home = os.environ.get("FLOW_HOME") or "/opt/orfs/flow"
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    if not lefs:
        raise CannotRun(f"no cell LEF in {lef_dir}")
    lefs += [os.path.join(lef_dir, "fakeregfile_64x64.lef"), os.path.join(lef_dir, "fakeregfile_128x64.lef")]
    return lefs


def run(level, def_path, config_path, lefs):
    report = Report()
    settings = read_settings(config_path)
    masters = read_lefs(platform_lefs() + lefs)
    design = read_def(def_path)
    row_height = 0.27
    check_layers(design, level, settings, report)
    check_keep_outs(design, masters, report, float(setting(settings, "MACRO_ROWS_HALO_X")),
                    float(setting(settings, "MACRO_ROWS_HALO_Y")))
    if level == "otr_bank":
        if float(setting(settings, "CORE_TARGET_UTILIZATION")) != BANK_UTILIZATION_PCT:
            report.miss(f"CORE_TARGET_UTILIZATION is {settings['CORE_TARGET_UTILIZATION']}, "
                        f"not {BANK_UTILIZATION_PCT:.0f}")
        check_utilization(design, masters, report, row_height)
        check_macro_pairs(design, masters, report)
        check_bank_pins(design, report)
    else:
        floorplan = check_banks(design, masters, report)
        if floorplan is not None:
            check_top_pins(design, report, floorplan)
    trace_chains(design, masters, settings, level, report)
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=sorted(ROUTING_LAYERS))
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--config", help="flow settings; default flow/LEVEL/config.mk")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro beside the kit's")
    parser.add_argument("--expect-fail", metavar="CASE", help="a case folder whose inputs must fail")
    args = parser.parse_args()

    try:
        if args.expect_fail:
            with open(os.path.join(args.expect_fail, "case.txt")) as handle:
                case = shlex.split(handle.read())
            case_args = parser.parse_args(case)
            base = args.expect_fail
            report = run(case_args.level, os.path.join(base, case_args.def_path),
                         os.path.join(base, case_args.config), [os.path.join(base, lef) for lef in case_args.lef])
            with open(os.path.join(base, "expected.txt")) as handle:
                expected = [line.strip() for line in handle if line.strip()]
            for miss in report.misses:
                print(f"MISS (expected) {miss}")
            absent = [text for text in expected if not any(text in miss for miss in report.misses)]
            for text in absent:
                print(f"NOT SEEN {text}")
            if not report.misses or absent:
                print("check_floorplan: the bad case was not caught")
                return 1
            print(f"check_floorplan: the bad case failed as expected ({len(report.misses)} misses)")
            return 0

        if not args.level or not args.def_path:
            parser.error("--level and --def are needed")
        config = args.config or os.path.join("flow", args.level, "config.mk")
        report = run(args.level, args.def_path, config, args.lef)
    except (CannotRun, OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot run: {error}")
        return 2

    for note in report.notes:
        print(f"note: {note}")
    for miss in report.misses:
        print(f"MISS {miss}")
    print(f"check_floorplan {args.level}: {'FAIL' if report.misses else 'PASS'} ({len(report.misses)} misses)")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
