#!/usr/bin/env python3
"""Planted faults in a copy of a routed DEF: spare groups without inverters, or one added buffer."""

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

from eco_instances import DefError, read_components  # noqa: E402
from spares import Group, SPARE_NAME, centre, read_lef, role  # noqa: E402


def rewrite(source, target, edit):
    """Copy source to target with edit(line) applied to the COMPONENTS section."""
    inside = False
    with open(source, errors="replace") as reader, open(target, "w") as writer:
        for line in reader:
            tokens = line.split()
            if tokens[:1] == ["COMPONENTS"]:
                inside = True
                line = edit(line, tokens, "header")
            elif tokens[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside:
                line = edit(line, tokens, "component")
            writer.write(line)


def strip_groups(args):
    """Rename the inverters of the full groups nearest one outlying logic cell out of the spare set,
    until the cell's nearest full group lies beyond the distance target."""
    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    _, units, _, components = read_components(args.source)

    groups = {}
    logic = []
    for name, (master_name, _, location, orient) in components.items():
        master = masters.get(master_name)
        if master is None or role(master) != "logic" or location is None:
            continue
        x, y = centre(master, location, orient, units)
        match = SPARE_NAME.fullmatch(name)
        if match is None:
            logic.append((name, x, y))
            continue
        group = groups.setdefault(match.group(1), Group(match.group(1)))
        group.kinds[match.group(2)] = group.kinds.get(match.group(2), 0) + 1
        group.xs.append(x)
        group.ys.append(y)
    full = {group.name: group.centroid() for group in groups.values() if group.full()}
    if not full or not logic:
        raise DefError(f"{args.source} has no full spare group or no logic cell")

    # The logic cell farthest from the middle of the groups, then its groups by distance
    middle_x = sum(x for x, _ in full.values()) / len(full)
    middle_y = sum(y for _, y in full.values()) / len(full)
    cell, cell_x, cell_y = max(logic, key=lambda entry: (math.hypot(entry[1] - middle_x, entry[2] - middle_y), entry[0]))
    ranked = sorted(full, key=lambda name: (math.hypot(full[name][0] - cell_x, full[name][1] - cell_y), name))
    stripped = []
    for name in ranked:
        if math.hypot(full[name][0] - cell_x, full[name][1] - cell_y) > args.distance_max + 5:
            break
        stripped.append(name)
    if len(stripped) == len(ranked):
        raise DefError(f"every full group lies within {args.distance_max + 5} um of {cell}")
    remaining = math.hypot(full[ranked[len(stripped)]][0] - cell_x, full[ranked[len(stripped)]][1] - cell_y)

    renamed = set()

    def edit(line, tokens, kind):
        if kind == "component":
            match = SPARE_NAME.fullmatch(tokens[1])
            if match and match.group(1) in stripped and match.group(2) == "inv":
                renamed.add(tokens[1])
                return line.replace(f"- {tokens[1]} ", f"- planted_{tokens[1][len('spare_'):]} ", 1)
        return line

    rewrite(args.source, args.target, edit)
    Path(args.note).write_text(f"{cell} {' '.join(stripped)}\n")
    print(f"plant: {len(renamed)} inverters renamed in groups {', '.join(stripped)}, so {cell} at "
          f"({cell_x:.2f}, {cell_y:.2f}) um lies {remaining:.1f} um from its nearest full group, in {args.target}")


def add_buffer(args):
    """One buffer more, placed on the first logic cell's row, under a name of its own."""
    _, _, _, components = read_components(args.source)
    if args.name in components:
        raise DefError(f"{args.source} already holds {args.name}")
    placed = sorted((location, orient) for master, status, location, orient in components.values()
                    if location is not None and not master.startswith(("FILLER", "TAPCELL", "DECAP")))
    if not placed:
        raise DefError(f"{args.source} holds no placed cell")
    location, orient = placed[0]

    def edit(line, tokens, kind):
        if kind == "header":
            return f"COMPONENTS {int(tokens[1]) + 1} ;\n" + (
                f"    - {args.name} {args.master} + SOURCE USER + PLACED ( {location[0]} {location[1]} ) {orient} ;\n")
        return line

    rewrite(args.source, args.target, edit)
    Path(args.note).write_text(args.name + "\n")
    print(f"plant: {args.name} ({args.master}) added at ({location[0]} {location[1]}) in {args.target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    strip = commands.add_parser("strip-groups", help=strip_groups.__doc__)
    strip.add_argument("--lef", action="append", required=True)
    strip.add_argument("--distance-max", type=float, required=True)
    strip.set_defaults(run=strip_groups)

    buffer = commands.add_parser("add-buffer", help=add_buffer.__doc__)
    buffer.add_argument("--master", default="BUFx2_ASAP7_75t_R")
    buffer.add_argument("--name", default="planted_buffer")
    buffer.set_defaults(run=add_buffer)

    for command in (strip, buffer):
        command.add_argument("source", help="DEF to copy")
        command.add_argument("target", help="DEF to write")
        command.add_argument("--note", required=True, help="file that receives the planted instance's name")

    args = parser.parse_args()
    try:
        args.run(args)
    except DefError as error:
        print(f"plant: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
