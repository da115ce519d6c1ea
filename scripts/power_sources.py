#!/usr/bin/env python3
"""Feed points of the top's supply for the sign-off configuration's [power] table.

Prints sources.VDD and sources.VSS as TOML. The bumps of each rail stand on a square
grid, the two grids offset by half a pitch, and each bump feeds the M9 straps of its
net that pass under its pad, at three points along each strap.
"""
import argparse


def strap_centres(offset, pitch, width, die_width, net):
    shift = 0.0 if net == "VDD" else 2 * width
    centres = []
    x = offset + shift
    while x < die_width:
        centres.append(x)
        x += pitch
    return centres


def bumps(die_width, die_height, pitch, net):
    start = pitch / 2 if net == "VDD" else pitch
    points = []
    y = start
    while y < die_height - pitch / 4:
        x = start
        while x < die_width - pitch / 4:
            points.append((x, y))
            x += pitch
        y += pitch
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--strap-offset", type=float, required=True)
    parser.add_argument("--strap-pitch", type=float, required=True)
    parser.add_argument("--strap-width", type=float, required=True)
    parser.add_argument("--bump-pitch", type=float, required=True)
    parser.add_argument("--pad", type=float, required=True)
    args = parser.parse_args()
    width, height = args.die
    for net in ("VDD", "VSS"):
        centres = strap_centres(args.strap_offset, args.strap_pitch, args.strap_width, width, net)
        lines = []
        for x, y in bumps(width, height, args.bump_pitch, net):
            under = [c for c in centres if abs(c - x) <= args.pad / 2]
            if not under:
                raise SystemExit(f"power_sources.py: no {net} strap under the bump at ({x}, {y})")
            for centre in under:
                for dy in (-args.pad / 3, 0.0, args.pad / 3):
                    lines.append(f'["M9", {centre:.3f}, {y + dy:.3f}]')
        print(f"sources.{net} = [")
        for start in range(0, len(lines), 4):
            print("  " + ", ".join(lines[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
