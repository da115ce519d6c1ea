#!/usr/bin/env python3
"""Feed points of the bank for the sign-off configuration's [power] table.

Prints sources.VDD and sources.VSS as TOML. The top feeds a bank through via stacks
where its M9 straps, VDD and VSS side by side, cross the bank's M6 straps. The points
are those of a west bank (R0), in the bank's own coordinates.
"""
import argparse
import re
import sys


def m6_stripes(path, units):
    stripes = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            match = re.search(r"\bM6 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and net in stripes:
                x1, y1, x2, y2 = (int(value) / units for value in match.groups()[1:])
                if y1 != y2:
                    raise SystemExit(f"bank_power_sources.py: an M6 stripe of {net} is not horizontal")
                stripes[net].append((min(x1, x2), max(x1, x2), y1))
    for name, found in stripes.items():
        if not found:
            raise SystemExit(f"bank_power_sources.py: no M6 stripe of {name} in {path}")
    return stripes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the routed bank's DEF")
    parser.add_argument("--bank-x", type=float, required=True, help="x of a west bank's origin in the top (um)")
    parser.add_argument("--strap-offset", type=float, required=True)
    parser.add_argument("--strap-pitch", type=float, required=True)
    parser.add_argument("--strap-width", type=float, required=True)
    args = parser.parse_args()

    units = None
    with open(args.def_file) as def_file:
        for line in def_file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
    if not units:
        raise SystemExit(f"bank_power_sources.py: no UNITS in {args.def_file}")
    stripes = m6_stripes(args.def_file, units)

    for net in ("VDD", "VSS"):
        shift = 0.0 if net == "VDD" else 2 * args.strap_width
        points = []
        for left, right, y in sorted(stripes[net], key=lambda stripe: stripe[2]):
            x = args.strap_offset + shift - args.bank_x
            while x < right:
                if x - args.strap_width / 2 >= left:
                    points.append(f'["M6", {x:.3f}, {y:.3f}]')
                x += args.strap_pitch
        print(f"sources.{net} = [")
        for start in range(0, len(points), 6):
            print("  " + ", ".join(points[start:start + 6]) + ",")
        print("]")


if __name__ == "__main__":
    sys.exit(main())
