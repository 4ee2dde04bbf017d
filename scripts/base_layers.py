#!/usr/bin/env python3
"""Base layers of a metal-only ECO's GDS against the GDS of its base."""

import argparse
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# Base layers by their name in the layer map
# These are every mask below the first routing metal in the process stack.
# SDT, SLVT and LVT carry numbers above M1's in the map but lie below it, so
# they count. V0 is the last of them, and M1 with all above it may change.
# Pin, label, net and blockage purposes are annotations, not masks.
BASE_LAYERS = (
    ("well", "n-well, the body of the p-type devices"),
    ("fin", "fins, the channels of every transistor"),
    ("Active", "active area, which cuts the fins into devices"),
    ("Gate", "gates"),
    ("GCut", "gate cuts, which split gate lines between devices"),
    ("Nselect", "n+ implant select"),
    ("Pselect", "p+ implant select"),
    ("SLVT", "super-low threshold implant, which a Vt swap changes"),
    ("LVT", "low threshold implant, which a Vt swap changes"),
    ("SDT", "source and drain trench contacts"),
    ("LISD", "local interconnect on sources and drains"),
    ("LIG", "local interconnect on gates"),
    ("V0", "vias from the local interconnect up to M1"),
)

# Drawing layers of the map that are below M1 but not compared
NOT_COMPARED = {
    "Dummy": "drawn by no cell of the library, so it has no shapes to compare",
    "SRAMVT": "SRAM bit cells only, and the SRAM macros have no layout in the GDS",
    "SRAMDRC": "marker for SRAM bit cell rules, not a mask",
    "BOUNDARY": "cell outline marker, not a mask",
    "TEXT": "text layer, not a mask",
}

FIRST_METAL = "M1"
# M1, V1 and above; an M0 or a new front-end layer stops the check
ROUTING_LAYER = re.compile(r"[MV][1-9][0-9]*|Pad")


class CheckError(Exception):
    pass


def read_layer_map(path):
    """(name, purpose) -> (layer, datatype) from a KLayout .lyp or a name/purpose/layer/datatype map."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing layer map {path}")
    entries = {}
    try:
        if path.suffix == ".lyp":
            for properties in ElementTree.parse(path).getroot().iter("properties"):
                source = properties.findtext("source") or ""
                name = (properties.findtext("name") or "").split()
                match = re.fullmatch(r"([0-9]+)/([0-9]+)(@[0-9]+)?", source.strip())
                # Names read '1 / 0 well drawing': numbers, then layer and purpose
                if match is None or len(name) < 5 or name[1] != "/":
                    continue
                numbers = (int(match.group(1)), int(match.group(2)))
                if (int(name[0]), int(name[2])) != numbers:
                    raise CheckError(f"{path}: entry '{' '.join(name)}' does not match its source {source}")
                entries[(name[3], " ".join(name[4:]).lower())] = numbers
        else:
            for line in path.read_text(errors="replace").splitlines():
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                if len(tokens) < 4 or not (tokens[2].isdigit() and tokens[3].isdigit()):
                    raise CheckError(f"{path}: unparsed line '{line.strip()}'")
                entries[(tokens[0], tokens[1].lower())] = (int(tokens[2]), int(tokens[3]))
    except (OSError, ElementTree.ParseError, ValueError) as error:
        raise CheckError(f"unreadable layer map {path}: {error}") from None
    if not entries:
        raise CheckError(f"layer map {path} holds no layer")
    return entries


def base_layer_numbers(entries, path):
    """Layer numbers of the base layers, after every drawing layer of the map is accounted for."""
    if (FIRST_METAL, "drawing") not in entries:
        raise CheckError(f"layer map {path} has no {FIRST_METAL} drawing layer")
    compared = dict(BASE_LAYERS)
    unclassified = sorted(name for name, purpose in entries
                          if purpose == "drawing" and name not in compared and name not in NOT_COMPARED
                          and not ROUTING_LAYER.fullmatch(name))
    if unclassified:
        raise CheckError(f"layer map {path} has drawing layers that are neither base nor routing layers: "
                         + ", ".join(unclassified))

    layers = []
    for name, reason in BASE_LAYERS:
        numbers = entries.get((name, "drawing"))
        if numbers is None:
            raise CheckError(f"layer map {path} has no {name} drawing layer")
        layers.append((name, numbers, reason))
    return layers, entries[(FIRST_METAL, "drawing")]


def read_gds(db, path, cell_name):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"missing or empty GDS {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"unreadable GDS {path}: {error}") from None
    if cell_name:
        cell = layout.cell(cell_name)
        if cell is None:
            raise CheckError(f"{path} has no cell {cell_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top cells ({', '.join(top.name for top in tops[:5])}); "
                             "name one with --cell")
        cell = tops[0]
    return layout, cell


def compare(args):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CheckError(f"no KLayout Python module: {error}") from None

    entries = read_layer_map(args.layer_map)
    layers, first_metal = base_layer_numbers(entries, args.layer_map)

    start = time.monotonic()
    base_layout, base_cell = read_gds(db, args.base, args.cell)
    eco_layout, eco_cell = read_gds(db, args.eco, args.cell)
    read_seconds = time.monotonic() - start
    if abs(base_layout.dbu - eco_layout.dbu) > 1e-12:
        raise CheckError(f"database units differ: base {base_layout.dbu}, ECO {eco_layout.dbu} um")

    # Hierarchical XOR: the cells' own shapes are compared once per cell and
    # placement, which keeps the top's tens of millions of flat shapes cheap
    store = db.DeepShapeStore()
    store.threads = args.threads

    lines = [
        f"base: {args.base} ({Path(args.base).stat().st_size / 1e6:.1f} MB, cell {base_cell.name})",
        f"ECO:  {args.eco} ({Path(args.eco).stat().st_size / 1e6:.1f} MB, cell {eco_cell.name})",
        f"layer map: {args.layer_map}, first routing metal {FIRST_METAL} at {first_metal[0]}/{first_metal[1]}",
        "",
        f"{'layer':<9}{'number':>8}{'base shapes':>14}{'ECO shapes':>14}{'differing':>11}{'s':>7}  base layer because",
    ]
    failed = False
    empty = []
    for name, (layer, datatype), reason in layers:
        layer_start = time.monotonic()
        base_index = base_layout.find_layer(layer, datatype)
        eco_index = eco_layout.find_layer(layer, datatype)
        base_region = (db.Region(base_cell.begin_shapes_rec(base_index), store)
                       if base_index is not None else db.Region())
        eco_region = (db.Region(eco_cell.begin_shapes_rec(eco_index), store)
                      if eco_index is not None else db.Region())
        base_count = base_region.count()
        eco_count = eco_region.count()
        if base_count == 0:
            empty.append(f"{name} {layer}/{datatype}")
            differing = "-"
        else:
            differing = (base_region ^ eco_region).count()
            failed |= differing > 0
        seconds = time.monotonic() - layer_start
        lines.append(f"{name:<9}{f'{layer}/{datatype}':>8}{base_count:>14,}{eco_count:>14,}{differing:>11}"
                     f"{seconds:>7.1f}  {reason}")
        print(f"base-layers: {name} done in {seconds:.1f} s", file=sys.stderr, flush=True)

    lines += ["", f"Not compared, though below {FIRST_METAL}:"]
    lines += [f"  {name}: {reason}" for name, reason in NOT_COMPARED.items()]
    lines.append("  pin, label, net and blockage purposes: annotations, not masks")
    total = time.monotonic() - start
    lines += ["", f"read {read_seconds:.1f} s, total {total:.1f} s with {args.threads} threads"]
    return failed, empty, lines


def changed_layers(args):
    """Every layer of either GDS that differs, by its name in the map.

    The two layouts are compared cell by cell, as their hierarchy stands: a
    shape that only one holds counts on its own layer, and an instance that
    only one holds counts on every layer that its cell draws.
    """
    try:
        import klayout.db as db
    except ImportError as error:
        raise CheckError(f"no KLayout Python module: {error}") from None

    entries = read_layer_map(args.layer_map)
    layers, first_metal = base_layer_numbers(entries, args.layer_map)
    base_numbers = {numbers for _, numbers, _ in layers}
    names = {}
    for (name, purpose), numbers in sorted(entries.items()):
        names.setdefault(numbers, f"{name} {purpose}")

    start = time.monotonic()
    base_layout, base_cell = read_gds(db, args.base, args.cell)
    eco_layout, eco_cell = read_gds(db, args.eco, args.cell)
    if abs(base_layout.dbu - eco_layout.dbu) > 1e-12:
        raise CheckError(f"database units differ: base {base_layout.dbu}, ECO {eco_layout.dbu} um")

    shapes = {}
    instances = {}
    current = {}

    def count(table, numbers):
        table[numbers] = table.get(numbers, 0) + 1

    def begin_layer(info, *_):
        current["layer"] = (info.layer, info.datatype)

    def shape_differs(*_):
        count(shapes, current["layer"])

    # Layers that the instance's cell draws, down its whole hierarchy
    def instance_differs(layout, array):
        cell = layout.cell(array.cell_index)
        for index in layout.layer_indexes():
            if not cell.bbox(index).empty():
                info = layout.get_info(index)
                count(instances, (info.layer, info.datatype))

    diff = db.LayoutDiff()
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "box", "path", "edge", "edge_pair", "text"):
        for side in ("a", "b"):
            setattr(diff, f"on_{kind}_in_{side}_only", shape_differs)
    diff.on_instance_in_a_only = lambda array, *_: instance_differs(base_layout, array)
    diff.on_instance_in_b_only = lambda array, *_: instance_differs(eco_layout, array)
    # The shape and instance events are given only in the verbose mode
    diff.compare(base_cell, eco_cell, db.LayoutDiff.Verbose)

    lines = [
        f"base: {args.base} ({Path(args.base).stat().st_size / 1e6:.1f} MB, cell {base_cell.name})",
        f"ECO:  {args.eco} ({Path(args.eco).stat().st_size / 1e6:.1f} MB, cell {eco_cell.name})",
        f"layer map: {args.layer_map}, first routing metal {FIRST_METAL} at {first_metal[0]}/{first_metal[1]}",
        "",
        f"{'layer':<22}{'number':>8}{'shapes differing':>18}{'instances differing':>21}",
    ]
    changed = []
    base_changed = []
    for numbers in sorted(set(shapes) | set(instances)):
        name = f"{names.get(numbers, 'unnamed')} {numbers[0]}/{numbers[1]}"
        changed.append(name)
        if numbers in base_numbers:
            base_changed.append(name)
        lines.append(f"{names.get(numbers, 'unnamed'):<22}{f'{numbers[0]}/{numbers[1]}':>8}"
                     f"{shapes.get(numbers, 0):>18,}{instances.get(numbers, 0):>21,}")
    lines += ["", f"compared in {time.monotonic() - start:.1f} s",
              "changed layers: " + (", ".join(changed) if changed else "none")]
    if base_changed:
        lines.append(f"base layers changed, which a metal-only change never does: {', '.join(base_changed)}")
    return bool(base_changed), lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--eco", required=True, help="GDS after the ECO")
    parser.add_argument("--layer-map", required=True, help="the kit's layer map (.lyp or a layermap text file)")
    parser.add_argument("--cell", help="cell to compare, if a GDS has more than one top cell")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", help="report file")
    parser.add_argument("--all-layers", action="store_true",
                        help="name every layer that differs; fail only where a base layer differs")
    args = parser.parse_args()

    if args.all_layers:
        try:
            failed, lines = changed_layers(args)
        except CheckError as error:
            print(f"changed-layers: {error}", file=sys.stderr)
            print("CHANGED LAYERS ERROR", file=sys.stderr)
            return 2
        lines.append("CHANGED LAYERS FAIL" if failed else "CHANGED LAYERS PASS")
        write_report(args.out, lines)
        return 1 if failed else 0

    try:
        failed, empty, lines = compare(args)
    except CheckError as error:
        print(f"base-layers: {error}", file=sys.stderr)
        print("BASE LAYERS ERROR", file=sys.stderr)
        return 2

    if empty:
        lines.append(f"no shapes in the base on {', '.join(empty)}, so the layer map or the GDS is not the kit's")
    lines.append("BASE LAYERS ERROR" if empty else "BASE LAYERS FAIL" if failed else "BASE LAYERS PASS")
    write_report(args.out, lines)
    return 2 if empty else 1 if failed else 0


def write_report(path, lines):
    text = "\n".join(lines) + "\n"
    if path:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    # A crash exits 2, never 1, so that a planted run cannot pass on it
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
