#!/usr/bin/env python3
"""Feed points of the top's supply for the sign-off configuration's [power] table.

Prints sources.VDD and sources.VSS as TOML. The bumps of each rail stand on a square
grid, the VSS grid offset from the VDD grid by half a pitch on both axes, or along the
rows alone with --along-rows. Each bump feeds every M9 strap of its net that its pad
covers, at three points along the strap. The straps are read from the routed DEF, so
the points follow the grid as built.
"""
import argparse
import re

LAYER = "M9"
POINT = 0.8  # um, the side of one feed point; a strap narrower under the pad gets none


def read_def(path):
    """Die size in um and the M9 straps of VDD and VSS as (x0, x1, y0, y1) in um."""
    units = 1000.0
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                if net not in straps:
                    continue
                wire = re.search(r"\b" + LAYER + r"\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if not wire:
                    continue
                width, x0, y0, x1, y1 = wire.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                if x0 != x1:
                    continue
                half = float(width) / units / 2
                x = float(x0) / units
                low, high = sorted((float(y0) / units, float(y1) / units))
                straps[net].append((x - half, x + half, low, high))
    if die is None:
        raise SystemExit(f"power_sources.py: no DIEAREA in {path}")
    for net, found in straps.items():
        if not found:
            raise SystemExit(f"power_sources.py: no {LAYER} strap of {net} in {path}")
    return die, straps


def bumps(die_width, die_height, pitch, pad, net, origin=None, along_rows=False):
    x_start, y_start = origin if origin else (pitch / 2, pitch / 2)
    if net == "VSS":
        x_start += pitch / 2
        if not along_rows:
            y_start += pitch / 2
    points = []
    y = y_start
    # A bump stands wherever its pad lies inside the die.
    while y + pad / 2 <= die_height:
        x = x_start
        while x + pad / 2 <= die_width:
            points.append((x, y))
            x += pitch
        y += pitch
    return points


def feed_points(straps, bump, pad):
    x, y = bump
    left, right = x - pad / 2, x + pad / 2
    points = []
    for x0, x1, low, high in straps:
        covered_left, covered_right = max(x0, left), min(x1, right)
        if covered_right - covered_left < POINT - 1e-6:
            continue
        centre = (covered_left + covered_right) / 2
        for dy in (-pad / 3, 0.0, pad / 3):
            if low + POINT / 2 <= y + dy <= high - POINT / 2:
                points.append((centre, y + dy))
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--bump-pitch", type=float, required=True)
    parser.add_argument("--pad", type=float, required=True)
    parser.add_argument("--origin", nargs=2, type=float, metavar=("X", "Y"),
                        help="first VDD bump in um (default: half a pitch from the die corner)")
    parser.add_argument("--along-rows", action="store_true",
                        help="VSS bumps in the VDD rows, half a pitch along them")
    args = parser.parse_args()
    (width, height), straps = read_def(args.def_file)
    for net in ("VDD", "VSS"):
        lines = []
        for bump in bumps(width, height, args.bump_pitch, args.pad, net, args.origin, args.along_rows):
            points = feed_points(straps[net], bump, args.pad)
            if not points:
                raise SystemExit(f"power_sources.py: no {net} strap under the bump at {bump}")
            lines.extend(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [")
        for start in range(0, len(lines), 4):
            print("  " + ", ".join(lines[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
