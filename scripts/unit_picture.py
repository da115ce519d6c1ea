#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS
# Each unit lists glob patterns on the hierarchical instance names, where only "*" is a
# wildcard. The first unit whose pattern matches a name takes the cell. Synthesis keeps
# hierarchical names on registers only, so the logic between them takes its unit from
# the nearest named cells through the nets (see attribute_by_nets). Every pattern under
# "patterns" must match a cell, those under "optional" need not.
BUFFERS = {
    "label": "clock tree, repair buffers",
    "colour": 0xa8a8a8,
    "neutral": True,
    "optional": ["clkload*", "hold*", "rebuffer*", "input*", "output*", "load_slew*",
                 "max_length*", "max_cap*", "wire*", "split*", "place*", "scan_*_buffer",
                 "macro_clock_buffer_*", "*_junction"],
}

OTHER = {"label": "reset and other", "colour": 0x303030}

LEVELS = {
    "otr_top": {
        "units": [
            {"label": "upstream port, front end", "colour": 0x0072b2,
             "patterns": ["u_upstream_port.*", "u_front_end.*"]},
            {"label": "quota", "colour": 0xd55e00, "patterns": ["u_quota.*"]},
            {"label": "pair taps (request, tag, return and response)", "colour": 0x009e73,
             "patterns": ["gen_pair[*].u_request_tap.*", "gen_pair[*].u_tag_tap.*",
                          "u_response_path.g_pair[*].u_return_tap.*",
                          "u_response_path.g_pair[*].u_response_tap.*"]},
            {"label": "response arbiter", "colour": 0x8e44ad,
             "patterns": ["u_response_path.u_arbiter.*", "u_response_path.*"]},
            {"label": "merge", "colour": 0x56b4e9, "patterns": ["u_merge.*"]},
            {"label": "APB block", "colour": 0xe377c2, "patterns": ["u_apb_block.*"]},
            {"label": "CPU stages, north and south", "colour": 0xc8b400,
             "patterns": ["u_cpu_*", "cpu_*_repeater_*"]},
            dict(BUFFERS, patterns=["clkbuf_*"]),
            dict(OTHER, patterns=["u_reset_sync_*", "*rst_n*"]),
        ],
        "macros": [
            (r"gen_bank\[(\d+)\]\.", "bank {0}"),
            (r"u_quota\.u_table\.", "quota table"),
        ],
        "macro_label": "banks and quota table",
        "notes": ["AXI requests enter at the north edge and leave tagged at the south edge."],
    },
    "otr_bank": {
        "units": [
            {"label": "credits", "colour": 0xe69f00,
             "patterns": ["u_read_buffer.u_credit.*", "u_write_response.u_credit.*"]},
            {"label": "read tag chain", "colour": 0x0072b2, "patterns": ["u_read_chain.*"]},
            {"label": "write tag chain", "colour": 0xd55e00, "patterns": ["u_write_chain.*"]},
            {"label": "read buffer", "colour": 0x009e73, "patterns": ["u_read_buffer.*"]},
            {"label": "write response", "colour": 0x8e44ad, "patterns": ["u_write_response.*"]},
            {"label": "sweep", "colour": 0xe7298a, "patterns": ["u_sweep.*"]},
            dict(BUFFERS, patterns=["clkbuf_*"]),
            dict(OTHER, patterns=[]),
        ],
        "macros": [
            (r"u_(read|write)_chain\.u_tag_table\.", "{0} tags"),
            (r"u_(read|write)_chain\.u_tail_table\.", "{0} tails"),
            (r"u_read_buffer\.data_lane\[(\d+)\]\.", "data {0}"),
        ],
        "macro_label": "register files",
        "notes": [],
    },
}

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*")

# Nets with more pins than this, such as the unbuffered clock, reset and scan enable, pass
# no unit on.
MAX_NET_PINS = 48

# Picture
MAX_PIXELS = 800
LEGEND_PIXELS = 250
MARGIN_PIXELS = 10
TEXT_PIXELS = 11
LABEL_PIXELS = 14

# Cells of a unit with less than this share of the cells are drawn at least this size, so
# that they show at all.
SMALL_UNIT_SHARE = 0.01
SMALL_CELL_PIXELS = 3


class CannotRun(Exception):
    pass


class Miss(Exception):
    pass


def glob_regex(patterns):
    if not patterns:
        return None
    parts = [re.escape(pattern).replace(r"\*", ".*") for pattern in patterns]
    return re.compile("|".join(f"(?:{part})" for part in parts) + r"\Z")


# LEF
# Size and class of each macro, from "MACRO NAME", "CLASS ..." and "SIZE W BY H".
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"{path}: no such LEF")
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"size": None, "class": ""}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# DEF
# Components with their placement, and the component pins of each net. A net's
# connections stand before its first "+", its routing after it.
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                       re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")


def read_def(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path}: no such DEF")
    units = 1000
    die = None
    components = []
    nets = []
    section = None
    record = []
    connections = None
    complete = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:2] == ["END", "DESIGN"]:
                    complete = True
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                record.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(record)
                    record = []
                    match = COMPONENT.match(text.strip())
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name.replace("\\", ""), master, int(x), int(y), orient))
            elif section == "NETS":
                if words[0] == "-":
                    connections = []
                    nets.append(connections)
                    line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
                if connections is not None:
                    head, plus, _ = line.partition("+")
                    for match in CONNECTION.finditer(head):
                        if match.group(1) != "PIN":
                            connections.append(match.group(1).replace("\\", ""))
                    if plus or line.rstrip().endswith(";"):
                        connections = None
    if not complete:
        raise CannotRun(f"{path}: no END DESIGN, the file is cut short")
    if die is None:
        raise CannotRun(f"{path}: no DIEAREA")
    if not components:
        raise CannotRun(f"{path}: no placed component")
    return units, die, components, nets


# UNIT OF EACH CELL
def classify(components, masters, level):
    units = level["units"]
    regexes = [glob_regex(unit["patterns"] + unit.get("optional", [])) for unit in units]
    cells = {}
    macros = []
    for name, master, x, y, orient in components:
        if master not in masters or masters[master]["size"] is None:
            raise CannotRun(f"component {name}: master {master} is in no LEF given")
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, width, height)
        if masters[master]["class"] == "BLOCK":
            macros.append((name, master, box))
            continue
        if PHYSICAL.match(master):
            continue
        unit = None
        for index, regex in enumerate(regexes):
            if regex and regex.match(name):
                unit = index
                break
        cells[name] = [unit, box]

    # Every pattern of the level must still name a cell.
    missing = []
    for unit in units:
        for pattern in unit["patterns"]:
            regex = glob_regex([pattern])
            if not any(regex.match(name) for name in cells):
                missing.append(f"{unit['label']}: {pattern}")
    if missing:
        raise Miss("no cell matches " + "; ".join(missing))
    return cells, macros


# A macro view that does not match the one the layout was made with shows as macros that
# overlap each other, leave the die or cover placed cells.
def check_macros(cells, macros, die, units_per_um):
    def extent(box):
        x, y, width, height = box
        return x, y, x + round(width * units_per_um), y + round(height * units_per_um)

    def overlap(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    outlines = [(name, extent(box)) for name, master, box in macros]
    faults = []
    for index, (name, outline) in enumerate(outlines):
        if outline[0] < die[0] or outline[1] < die[1] or outline[2] > die[2] or outline[3] > die[3]:
            faults.append(f"{name} leaves the die")
        faults += [f"{name} overlaps {other}" for other, box in outlines[index + 1:] if overlap(outline, box)]
        covered = sum(1 for unit, box in cells.values() if overlap(outline, extent(box)))
        if covered:
            faults.append(f"{name} covers {covered} cells")
    if faults:
        raise CannotRun("macro views do not match the layout: " + "; ".join(faults[:8]))


def warn_newer_views(def_file, lefs):
    for lef in lefs:
        if os.path.getmtime(lef) > os.path.getmtime(def_file):
            print(f"unit_picture: warning: {lef} is newer than {def_file}", file=sys.stderr)


# Unnamed logic takes the unit of its nearest named cells, counted in nets crossed. Cells
# at the same distance from several units vote, one vote a connecting net. Buffers pass
# the unit on but are drawn in their own colour.
def attribute_by_nets(cells, nets, units):
    neutral = {index for index, unit in enumerate(units) if unit.get("neutral")}
    unit_of = {name: cell[0] for name, cell in cells.items() if cell[0] is not None and cell[0] not in neutral}
    neighbours = collections.defaultdict(list)
    for index, connections in enumerate(nets):
        members = [name for name in connections if name in cells]
        if 2 <= len(members) <= MAX_NET_PINS:
            for name in members:
                neighbours[name].append(index)
    frontier = set(unit_of)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for net in neighbours[name]:
                for other in nets[net]:
                    if other in cells and other not in unit_of:
                        votes[other][unit_of[name]] += 1
        frontier = set()
        for name, counter in votes.items():
            unit_of[name] = max(counter.items(), key=lambda item: (item[1], -item[0]))[0]
            frontier.add(name)
    # The last unit takes the cells that no net reaches.
    other = len(units) - 1
    attributed = collections.Counter()
    for name, cell in cells.items():
        if cell[0] is None:
            cell[0] = unit_of.get(name, other)
            attributed[cell[0]] += 1
    return attributed


# PICTURE
def text_region(generator, text, height, dbu):
    magnification = height / generator.dheight()
    return generator.text(text, dbu, magnification)


def wrap(generator, text, height, dbu, width):
    lines = []
    words = text.split()
    while words:
        count = len(words)
        while count > 1 and text_region(generator, " ".join(words[:count]), height, dbu).bbox().width() > width:
            count -= 1
        lines.append(text_region(generator, " ".join(words[:count]), height, dbu))
        words = words[count:]
    return lines


def draw(level_name, level, units_per_um, die, cells, macros, out, max_pixels):
    units = level["units"]
    layout = db.Layout()
    layout.dbu = 1.0 / units_per_um
    top = layout.create_cell(level_name)
    generator = db.TextGenerator.default_generator()

    die_width = (die[2] - die[0]) / units_per_um
    die_height = (die[3] - die[1]) / units_per_um
    um_per_pixel = max(die_height / (max_pixels - 2 * MARGIN_PIXELS),
                       die_width / (max_pixels - LEGEND_PIXELS - 2 * MARGIN_PIXELS))
    pixel = um_per_pixel * units_per_um
    image_width = round(die_width / um_per_pixel + LEGEND_PIXELS + 2 * MARGIN_PIXELS)
    image_height = round(die_height / um_per_pixel + 2 * MARGIN_PIXELS)

    # Layers: one a unit, one for the enlarged cells of small units, then macros and text
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(units))]
    small_layers = [layout.layer(index + 1, 1) for index in range(len(units))]
    macro_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)
    label_layer = layout.layer(102, 0)
    text_layer = layout.layer(103, 0)

    # Cells
    counts = collections.Counter(unit for unit, box in cells.values())
    small = {unit for unit, count in counts.items() if count < SMALL_UNIT_SHARE * len(cells)}
    least = round(SMALL_CELL_PIXELS * pixel)
    for name, (unit, (x, y, width, height)) in cells.items():
        box = db.Box(x, y, x + round(width * units_per_um), y + round(height * units_per_um))
        if unit in small:
            box = box.enlarged(max(0, least - box.width()) // 2, max(0, least - box.height()) // 2)
            top.shapes(small_layers[unit]).insert(box)
        else:
            top.shapes(unit_layers[unit]).insert(box)

    # Macros with their labels, beside the macro where it is too narrow
    for name, master, (x, y, width, height) in macros:
        box = db.Box(x, y, x + round(width * units_per_um), y + round(height * units_per_um))
        top.shapes(macro_layer).insert(box)
        top.shapes(outline_layer).insert(box)
        for pattern, label_format in level["macros"]:
            match = re.match(pattern, name)
            if not match:
                continue
            label = label_format.format(*match.groups())
            for size in (LABEL_PIXELS, TEXT_PIXELS):
                lines = wrap(generator, label, size * um_per_pixel, layout.dbu, 0.9 * box.width())
                inside = all(line.bbox().width() <= 0.9 * box.width() for line in lines)
                if inside:
                    break
            if not inside:
                lines = wrap(generator, label, TEXT_PIXELS * um_per_pixel, layout.dbu, 8 * box.width())
            pitch = round(1.4 * lines[0].bbox().height())
            block = db.Region()
            for index, line in enumerate(lines):
                line.move(-line.bbox().center().x, -index * pitch - line.bbox().bottom)
                block += line
            if inside:
                block.move(box.center().x - block.bbox().center().x, box.center().y - block.bbox().center().y)
            else:
                side = box.right + round(MARGIN_PIXELS * pixel) - block.bbox().left
                if box.right + block.bbox().width() + 2 * MARGIN_PIXELS * pixel > die[2]:
                    side = box.left - round(MARGIN_PIXELS * pixel) - block.bbox().right
                block.move(side, box.center().y - block.bbox().center().y)
                top.shapes(label_layer).insert(block.bbox().enlarged(round(0.3 * pitch)))
            top.shapes(text_layer).insert(block)
            break
    top.shapes(outline_layer).insert(db.Box(*die))

    # Legend: a swatch and its label, wrapped to the panel, for each unit and the macros
    text_height = TEXT_PIXELS * um_per_pixel
    line_pitch = round(1.5 * TEXT_PIXELS * pixel)
    swatch = round(TEXT_PIXELS * pixel)
    left = die[2] + round(2 * MARGIN_PIXELS * pixel)
    indent = left + round(1.6 * swatch)
    width = round((LEGEND_PIXELS - 2 * MARGIN_PIXELS) * pixel) - (indent - left)
    y = die[3] - swatch
    title = text_region(generator, f"{level_name}, routed", 1.2 * text_height, layout.dbu)
    title.move(left - title.bbox().left, y - title.bbox().bottom)
    top.shapes(text_layer).insert(title)
    y -= 2 * line_pitch
    entries = [(unit_layers[index], f"{unit['label']} ({counts[index]:,})") for index, unit in enumerate(units)
               if counts[index] or unit["patterns"]]
    entries.append((macro_layer, level["macro_label"]))
    for layer, label in entries:
        top.shapes(layer).insert(db.Box(left, y, left + swatch, y + swatch))
        if layer == macro_layer:
            top.shapes(outline_layer).insert(db.Box(left, y, left + swatch, y + swatch))
        for line in wrap(generator, label, text_height, layout.dbu, width):
            line.move(indent - line.bbox().left, y - line.bbox().bottom)
            top.shapes(text_layer).insert(line)
            y -= line_pitch
        y -= round(0.4 * line_pitch)
    y -= line_pitch
    notes = list(level["notes"])
    if small:
        notes.append(f"Units under {SMALL_UNIT_SHARE:.0%} of the cells are drawn enlarged.")
    for note in notes:
        for line in wrap(generator, note, text_height, layout.dbu, width + indent - left):
            line.move(left - line.bbox().left, y - line.bbox().bottom)
            top.shapes(text_layer).insert(line)
            y -= line_pitch

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("markers-visible", "false")
    view.set_config("drawing-workers", "1")
    view.show_layout(layout, "", False, False)
    styles = [(layer, units[index]["colour"], 0) for index, layer in enumerate(unit_layers)]
    styles += [(layer, units[index]["colour"], 0) for index, layer in enumerate(small_layers)]
    styles += [(macro_layer, 0xe4e4e4, 0), (outline_layer, 0x202020, 1), (label_layer, 0xffffff, 0),
               (text_layer, 0x000000, 0)]
    for layer, colour, pattern in styles:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = db.DBox(die[0] / units_per_um - MARGIN_PIXELS * um_per_pixel,
                  die[1] / units_per_um - MARGIN_PIXELS * um_per_pixel,
                  die[2] / units_per_um + (LEGEND_PIXELS + MARGIN_PIXELS) * um_per_pixel,
                  die[3] / units_per_um + MARGIN_PIXELS * um_per_pixel)
    view.zoom_box(box)
    view.save_image(out, image_width, image_height)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=MAX_PIXELS)
    args = parser.parse_args()
    level = LEVELS[args.level]
    try:
        masters = read_lefs(args.lef)
        units_per_um, die, components, nets = read_def(args.def_file)
        cells, macros = classify(components, masters, level)
        check_macros(cells, macros, die, units_per_um)
        warn_newer_views(args.def_file, args.lef)
        attributed = attribute_by_nets(cells, nets, level["units"])
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        counts = draw(args.level, level, units_per_um, die, cells, macros, args.out, args.pixels)
    except CannotRun as error:
        print(f"unit_picture: cannot run: {error}", file=sys.stderr)
        return 2
    except Miss as error:
        print(f"unit_picture: {error}", file=sys.stderr)
        return 1
    print(f"{'unit':46s} {'cells':>8s} {'by nets':>8s}")
    for index, unit in enumerate(level["units"]):
        print(f"{unit['label']:46s} {counts[index]:8,d} {attributed[index]:8,d}")
    print(f"{len(macros)} macros, picture {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
