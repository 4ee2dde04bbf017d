#!/usr/bin/env python3
"""Copy of a GDS with one standard cell of the top cell moved by one site."""

import argparse
import sys

import klayout.db as db

PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
SITE_WIDTH = 0.054


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell-suffix", default="_ASAP7_75t_", help="text that marks a standard cell's name")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()

    # The first logic cell by name and place, so that a rerun moves the same one
    candidates = []
    for instance in top.each_inst():
        name = instance.cell.name
        if args.cell_suffix in name and not name.startswith(PHYSICAL_PREFIXES) and not instance.is_regular_array():
            candidates.append((name, instance.trans.disp.x, instance.trans.disp.y, instance))
    if not candidates:
        print(f"move_instance: no standard cell in {top.name} of {args.source}", file=sys.stderr)
        return 2
    name, x, y, instance = min(candidates, key=lambda entry: entry[:3])

    step = round(SITE_WIDTH / layout.dbu)
    instance.transform(db.Trans(step, 0))
    layout.write(args.target)
    print(f"move_instance: {name} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um moved {SITE_WIDTH} um east "
          f"in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
