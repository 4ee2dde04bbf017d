#!/usr/bin/env python3
"""Feed points of the top's supplies: one every PITCH um along each M9 strap of a DEF.

Prints the [power] sources lines of the sign-off configuration. With --check it
compares them with the lines that a configuration holds and fails on any difference.
"""

import argparse
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
NET_START = re.compile(r"^\s*-\s+(\S+)")
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")


class FeedError(Exception):
    pass


def vertical_straps(def_path, layer):
    """Centre x and y extent, in DEF units, of each vertical stripe on the layer, by net."""
    if not def_path.is_file():
        raise FeedError(f"missing {def_path}")
    straps = {net: set() for net in NETS}
    units = None
    net = None
    inside = False
    for line in def_path.read_text(errors="replace").splitlines():
        match = UNITS.match(line)
        if match:
            units = int(match.group(1))
        if line.startswith("SPECIALNETS"):
            inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not inside:
            continue
        match = NET_START.match(line)
        if match:
            net = match.group(1)
            continue
        match = STRIPE.search(line)
        if match and net in straps and match.group(1) == layer:
            x0, y0 = int(match.group(3)), int(match.group(4))
            x1 = x0 if match.group(5) == "*" else int(match.group(5))
            y1 = y0 if match.group(6) == "*" else int(match.group(6))
            if x0 == x1 and y0 != y1:
                straps[net].add((x0, min(y0, y1), max(y0, y1)))
    if units is None:
        raise FeedError(f"{def_path} has no UNITS line")
    for name, found in straps.items():
        if not found:
            raise FeedError(f"{def_path}: no {layer} stripe on {name}")
    return units, straps


def source_lines(def_path, layer, pitch):
    units, straps = vertical_straps(def_path, layer)
    lines = []
    for net in NETS:
        points = []
        for x, y0, y1 in sorted(straps[net]):
            # Points sit at half a pitch, then every pitch, inside the strap
            y = pitch / 2
            while y * units < y1:
                if y * units > y0:
                    points.append(f'["{layer}", {x / units:.3f}, {y:.1f}]')
                y += pitch
        lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="um between points on a strap")
    parser.add_argument("--check", type=Path, help="configuration whose sources lines must match")
    args = parser.parse_args()
    try:
        lines = source_lines(args.def_file, args.layer, args.pitch)
        if args.check:
            if not args.check.is_file():
                raise FeedError(f"missing {args.check}")
            held = [line.strip() for line in args.check.read_text().splitlines()
                    if line.startswith("sources.")]
            if held != lines:
                raise FeedError(f"the sources in {args.check} differ from the straps of {args.def_file}")
            print(f"feed points: {args.check} matches {args.def_file}")
        else:
            print("\n".join(lines))
    except FeedError as error:
        print(f"feed points: {error}\nFEED POINTS FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
