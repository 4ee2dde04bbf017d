#!/usr/bin/env python3
"""Spare cells of one routed level: count, area share and reach."""

import argparse
import math
import re
import sys
import traceback
from pathlib import Path

from eco_instances import DefError, read_components

KINDS = ("dff", "hdff", "nand2", "nor2", "aoi", "oai", "inv", "buf", "mux2", "xor2", "xnor2", "tiehi", "tielo")
SPARE_NAME = re.compile(r"spare_([A-Za-z0-9]+)_(" + "|".join(KINDS) + r")([0-9]+)")
HIERARCHY_SPARE = re.compile(r"[./]spare_")
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
SWAPPED = {"E", "W", "FE", "FW"}


class Master:
    __slots__ = ("name", "kind", "width", "height")

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None


def read_lef(path, masters):
    """Class and size in microns of every MACRO of one LEF."""
    path = Path(path)
    if not path.is_file():
        raise DefError(f"missing LEF {path}")
    master = None
    found = 0
    try:
        with path.open(errors="replace") as handle:
            for line_number, line in enumerate(handle, start=1):
                tokens = line.split()
                if not tokens:
                    continue
                keyword = tokens[0]
                if keyword == "MACRO" and len(tokens) > 1:
                    master = masters[tokens[1]] = Master(tokens[1])
                    found += 1
                elif master is None:
                    continue
                elif keyword == "CLASS":
                    master.kind = " ".join(token for token in tokens[1:] if token != ";")
                elif keyword == "SIZE":
                    if len(tokens) < 4 or tokens[2] != "BY":
                        raise DefError(f"{path}:{line_number}: unparsed SIZE line")
                    master.width = float(tokens[1])
                    master.height = float(tokens[3])
                elif keyword == "END" and tokens[1:2] == [master.name]:
                    master = None
    except (OSError, ValueError) as error:
        raise DefError(f"unreadable LEF {path}: {error}") from None
    if not found:
        raise DefError(f"LEF {path} holds no MACRO")


def role(master):
    """macro, physical or logic, from the LEF class and the kit's cell names."""
    if master.kind is None or master.width is None:
        raise DefError(f"LEF of {master.name} gives no CLASS or SIZE")
    if not master.kind.startswith("CORE"):
        return "macro"
    if master.name.startswith(PHYSICAL_PREFIXES) or master.kind.startswith(PHYSICAL_CLASSES):
        return "physical"
    return "logic"


def centre(master, location, orient, units):
    width, height = master.width, master.height
    if orient in SWAPPED:
        width, height = height, width
    return location[0] / units + width / 2, location[1] / units + height / 2


class Group:
    def __init__(self, name):
        self.name = name
        self.kinds = {}
        self.xs = []
        self.ys = []

    def full(self):
        has_flop = "dff" in self.kinds or "hdff" in self.kinds
        return has_flop and "nand2" in self.kinds and "inv" in self.kinds

    def centroid(self):
        return sum(self.xs) / len(self.xs), sum(self.ys) / len(self.ys)


def measure(def_path, lef_paths):
    masters = {}
    for path in lef_paths:
        read_lef(path, masters)
    design, units, _, components = read_components(def_path)

    # Sort the components
    cell_area = 0.0
    spare_area = 0.0
    counts = {"logic": 0, "physical": 0, "macro": 0, "spare": 0}
    groups = {}
    by_master = {}
    logic = []
    unplaced = []
    for name, (master_name, status, location, orient) in components.items():
        master = masters.get(master_name)
        if master is None:
            raise DefError(f"{def_path}: no LEF gives master {master_name} of {name}")
        kind = role(master)
        counts[kind] += 1
        if kind != "logic":
            if name.startswith("spare_"):
                raise DefError(f"{def_path}: spare {name} has master {master_name}, which is not a logic cell")
            continue
        if location is None:
            unplaced.append(name)
            continue
        area = master.width * master.height
        cell_area += area
        if not name.startswith("spare_"):
            logic.append((name, centre(master, location, orient, units)))
            continue

        match = SPARE_NAME.fullmatch(name)
        if match is None:
            raise DefError(f"{def_path}: spare {name} does not follow spare_<group>_<kind><index>")
        group_name, spare_kind = match.group(1), match.group(2)
        group = groups.setdefault(group_name, Group(group_name))
        group.kinds[spare_kind] = group.kinds.get(spare_kind, 0) + 1
        x, y = centre(master, location, orient, units)
        group.xs.append(x)
        group.ys.append(y)
        spare_area += area
        counts["spare"] += 1
        entry = by_master.setdefault((spare_kind, master_name), [0, 0.0])
        entry[0] += 1
        entry[1] += area

    # A spare below a hierarchy prefix would be counted as logic
    misplaced = [name for name in components if HIERARCHY_SPARE.search(name)]
    if misplaced:
        raise DefError(f"{def_path}: {len(misplaced)} spare names inside a hierarchy, first {misplaced[0]}")
    unplaced_spares = [name for name in unplaced if name.startswith("spare_")]
    if not groups and not unplaced_spares:
        raise DefError(f"{def_path} holds no spare cell (no component named spare_*)")
    if not logic:
        raise DefError(f"{def_path} holds no placed logic cell")

    # Reach: every logic cell to the nearest full group
    full = [(group.name, *group.centroid()) for group in groups.values() if group.full()]
    farthest = None
    for name, (x, y) in logic:
        nearest = None
        for group_name, group_x, group_y in full:
            distance = math.hypot(x - group_x, y - group_y)
            if nearest is None or distance < nearest[0]:
                nearest = (distance, group_name)
        if nearest is not None and (farthest is None or nearest[0] > farthest[0]):
            farthest = (nearest[0], nearest[1], name, x, y)

    return {
        "design": design,
        "counts": counts,
        "logic_cells": len(logic),
        "cell_area": cell_area,
        "spare_area": spare_area,
        "groups": groups,
        "full": len(full),
        "by_master": by_master,
        "farthest": farthest,
        "unplaced": unplaced,
    }


def report(result, args):
    share = 100 * result["spare_area"] / result["cell_area"] if result["cell_area"] else 0.0
    farthest = result["farthest"]
    distance = None if farthest is None else farthest[0]

    misses = []
    if not args.share_min <= share <= args.share_max:
        misses.append(f"spare share {share:.2f}% outside {args.share_min:.2f}% to {args.share_max:.2f}%")
    if distance is None:
        misses.append("no group holds a flop, a nand2 and an inv")
    elif distance > args.distance_max:
        misses.append(f"largest distance {distance:.1f} um above {args.distance_max:.1f} um")
    if result["unplaced"]:
        misses.append(f"{len(result['unplaced'])} standard cells unplaced, first {result['unplaced'][0]}")
    if args.level and result["design"] != args.level:
        misses.append(f"the DEF holds design {result['design']}, not {args.level}")

    counts = result["counts"]
    groups_text = f"{len(result['groups'])} ({result['full']})"
    lines = [
        f"Spare cells of {result['design']}",
        f"DEF: {args.def_path}",
        "",
        f"{'item':<30}{'value':>14}  target",
        f"{'spare cells':<30}{counts['spare']:>14,}",
        f"{'spare groups (full)':<30}{groups_text:>14}",
        f"{'spare area (um2)':<30}{result['spare_area']:>14,.2f}",
        f"{'cell area (um2)':<30}{result['cell_area']:>14,.2f}",
        f"{'spare share (%)':<30}{share:>14.2f}  {args.share_min:.2f} to {args.share_max:.2f}",
        f"{'largest distance (um)':<30}{'none' if distance is None else f'{distance:.1f}':>14}"
        f"  at most {args.distance_max:.1f}",
        "",
        f"Cell area takes every placed standard cell, spares included, and leaves out "
        f"{counts['physical']:,} fill, tap and decap cells and {counts['macro']:,} macros.",
        f"Distances run straight from the centre of each of {result['logic_cells']:,} logic cells "
        f"to the centroid of the nearest full group (a flop, a nand2 and an inv at least).",
    ]
    if farthest is not None:
        lines.append(f"Farthest cell: {farthest[2]} at ({farthest[3]:.2f}, {farthest[4]:.2f}) um, "
                     f"nearest full group {farthest[1]}.")

    lines += ["", f"{'group':<8}{'x (um)':>9}{'y (um)':>9}{'cells':>7}  full  kinds"]
    for group in sorted(result["groups"].values(), key=lambda group: group.name):
        x, y = group.centroid()
        kinds = ", ".join(f"{kind} {group.kinds[kind]}" for kind in KINDS if kind in group.kinds)
        lines.append(f"{group.name:<8}{x:>9.2f}{y:>9.2f}{len(group.xs):>7}  {'yes' if group.full() else 'no ':<4}  {kinds}")

    lines += ["", f"{'kind':<8}{'master':<28}{'cells':>7}{'area (um2)':>12}"]
    for (kind, master_name), (cells, area) in sorted(result["by_master"].items(),
                                                       key=lambda item: (KINDS.index(item[0][0]), item[0][1])):
        lines.append(f"{kind:<8}{master_name:<28}{cells:>7}{area:>12.3f}")

    lines.append("")
    lines += [f"miss: {miss}" for miss in misses]
    lines.append("SPARES FAIL" if misses else "SPARES PASS")
    return bool(misses), lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF", help="routed DEF of one level")
    parser.add_argument("--lef", action="append", required=True, help="LEF of cells or macros, once a file")
    parser.add_argument("--level", help="design name that the DEF must hold")
    parser.add_argument("--share-min", type=float, required=True, help="least spare share of the cell area, percent")
    parser.add_argument("--share-max", type=float, required=True, help="largest spare share, percent")
    parser.add_argument("--distance-max", type=float, required=True,
                        help="largest distance from a logic cell to a full group, microns")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    try:
        result = measure(Path(args.def_path), args.lef)
    except DefError as error:
        print(f"spares: {error}", file=sys.stderr)
        print("SPARES ERROR", file=sys.stderr)
        return 2
    failed, lines = report(result, args)
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    # A crash exits 2, never 1, so that a planted run cannot pass on it
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
