#!/usr/bin/env python3
"""Cells and standard-cell area by group of the routed levels."""

import argparse
import csv
import sys
from pathlib import Path

GROUPS = ("hold_repair", "clock_tree", "port_buffers", "scan_en_tree", "other_logic")
MACRO_PREFIXES = ("mld_tile", "fakeram")

# The SRAM and tile abstracts mark no pin as a clock, so a macro's clk pin is taken by name
MACRO_CLOCK_PINS = ("clk",)


class CountError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.inputs = []
        self.outputs = set()
        self.clocks = set()


def read_lef(path, masters):
    """Size in nm2 and signal pins of every MACRO of one LEF."""
    if not path.is_file():
        raise CountError(f"missing LEF {path}")
    master = None
    pin = None
    direction = use = None
    found = 0
    try:
        with path.open(errors="replace") as handle:
            for line in handle:
                tokens = line.split()
                if not tokens:
                    continue
                keyword = tokens[0]
                if keyword == "MACRO" and len(tokens) > 1:
                    master = masters[tokens[1]] = Master(tokens[1])
                    pin = None
                    found += 1
                elif master is None:
                    continue
                elif keyword == "SIZE" and pin is None and len(tokens) >= 4:
                    width = round(float(tokens[1]) * 1000)
                    height = round(float(tokens[3]) * 1000)
                    master.area = width * height
                elif keyword == "PIN" and len(tokens) > 1:
                    pin = tokens[1]
                    direction = use = None
                elif keyword == "DIRECTION" and pin is not None:
                    direction = tokens[1]
                elif keyword == "USE" and pin is not None:
                    use = tokens[1]
                elif keyword == "END" and len(tokens) > 1:
                    if pin is not None and tokens[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            if direction == "INPUT":
                                master.inputs.append(pin)
                            elif direction == "OUTPUT":
                                master.outputs.add(pin)
                            if use == "CLOCK":
                                master.clocks.add(pin)
                        pin = None
                    elif tokens[1] == master.name:
                        master = None
    except (OSError, ValueError) as error:
        raise CountError(f"unreadable LEF {path}: {error}") from None
    if not found:
        raise CountError(f"LEF {path} holds no MACRO")


def is_macro(master_name):
    return master_name.startswith(MACRO_PREFIXES)


def is_fill(name, master_name):
    return master_name.startswith("FILLER") or name.startswith("FILLER")


def is_tap(name, master_name):
    return master_name.startswith("TAPCELL") or name.startswith("TAP")


def name_group(name):
    if name.startswith("hold"):
        return "hold_repair"
    if name.startswith(("clkbuf", "clkload")):
        return "clock_tree"
    if name.startswith(("input", "output")):
        return "port_buffers"
    if name.startswith("scan_en_tree_"):
        return "scan_en_tree"
    return "other_logic"


def declared_count(tokens, line_number, path):
    if len(tokens) < 2 or not tokens[1].isdigit():
        raise CountError(f"{path}:{line_number}: unparsed {tokens[0]} line")
    return int(tokens[1])


def read_def(path):
    """Instances with their masters and each net's pins, read line by line."""
    if not path.exists():
        raise CountError(f"missing DEF {path}")
    if not path.is_file():
        raise CountError(f"{path} is not a file")
    if path.stat().st_size == 0:
        raise CountError(f"empty DEF {path}")

    design = None
    components = {}
    components_declared = None
    components_closed = False
    nets = []
    nets_declared = None
    nets_closed = False
    design_closed = False
    section = None
    pending = None
    connections = None

    try:
        with path.open(errors="replace") as handle:
            for line_number, line in enumerate(handle, start=1):
                # Routing lines make up most of the file, so they are dropped first
                if section == "NETS" and connections is None:
                    stripped = line.lstrip()
                    if not stripped.startswith(("-", "END")):
                        continue
                tokens = line.split()
                if not tokens:
                    continue
                keyword = tokens[0]

                # Components
                if section == "COMPONENTS":
                    if keyword == "-":
                        if len(tokens) < 2:
                            raise CountError(f"{path}:{line_number}: component without a name")
                        if tokens[1] in components:
                            raise CountError(f"{path}:{line_number}: component {tokens[1]} given twice")
                        if len(tokens) > 2:
                            components[tokens[1]] = tokens[2]
                        else:
                            pending = tokens[1]
                            components[pending] = None
                    elif pending is not None:
                        components[pending] = keyword
                        pending = None
                    elif keyword == "END" and tokens[1:2] == ["COMPONENTS"]:
                        components_closed = True
                        section = None
                    continue

                # Net connections, up to the first property or the end of the net
                if section == "NETS":
                    if keyword == "-":
                        connections = []
                        nets.append((tokens[1] if len(tokens) > 1 else "", connections))
                        tokens = tokens[2:]
                    elif keyword == "END" and connections is None:
                        if tokens[1:2] == ["NETS"]:
                            nets_closed = True
                            section = None
                        continue
                    index = 0
                    while index < len(tokens):
                        token = tokens[index]
                        if token == "(" and index + 2 < len(tokens):
                            connections.append((tokens[index + 1], tokens[index + 2]))
                            try:
                                index = tokens.index(")", index) + 1
                            except ValueError:
                                index = len(tokens)
                            continue
                        if token in ("+", ";"):
                            connections = None
                            break
                        index += 1
                    continue

                # Sections
                if keyword == "DESIGN" and len(tokens) > 1 and design is None:
                    design = tokens[1]
                elif keyword == "COMPONENTS":
                    if components_declared is not None:
                        raise CountError(f"{path}:{line_number}: a second COMPONENTS section")
                    components_declared = declared_count(tokens, line_number, path)
                    section = "COMPONENTS"
                elif keyword == "NETS":
                    if nets_declared is not None:
                        raise CountError(f"{path}:{line_number}: a second NETS section")
                    nets_declared = declared_count(tokens, line_number, path)
                    section = "NETS"
                elif keyword == "END" and tokens[1:2] == ["DESIGN"]:
                    design_closed = True
    except OSError as error:
        raise CountError(f"unreadable DEF {path}: {error}") from None

    # Completeness
    if design is None:
        raise CountError(f"{path} has no DESIGN line")
    if components_declared is None:
        raise CountError(f"{path} has no COMPONENTS section")
    if not components_closed:
        raise CountError(f"{path} ends inside COMPONENTS after {len(components)} of "
                         f"{components_declared} components")
    if len(components) != components_declared:
        raise CountError(f"{path}: COMPONENTS declares {components_declared} but holds {len(components)}")
    missing_master = [name for name, master in components.items() if master is None]
    if missing_master:
        raise CountError(f"{path}: component {missing_master[0]} has no master")
    if nets_declared is None:
        raise CountError(f"{path} has no NETS section")
    if not nets_closed:
        raise CountError(f"{path} ends inside NETS after {len(nets)} of {nets_declared} nets")
    if len(nets) != nets_declared:
        raise CountError(f"{path}: NETS declares {nets_declared} but holds {len(nets)}")
    if not design_closed:
        raise CountError(f"{path} has no END DESIGN line")
    return design, components, nets


def clock_drivers(components, nets, masters, path):
    """Cells whose output reaches a clock pin, directly or through buffers and inverters."""
    drivers = {}
    input_net = {}
    seeds = set()
    for net, connections in nets:
        net_drivers = []
        reaches_clock = False
        for instance, pin in connections:
            if instance == "PIN" or instance == "*":
                continue
            master_name = components.get(instance)
            if master_name is None:
                raise CountError(f"{path}: net {net} names {instance}, which is not a component")
            if is_macro(master_name):
                reaches_clock |= pin in MACRO_CLOCK_PINS
                continue
            master = masters[master_name]
            if pin in master.outputs:
                net_drivers.append(instance)
            elif pin in master.clocks:
                reaches_clock = True
            elif len(master.inputs) == 1 and len(master.outputs) == 1 and pin == master.inputs[0]:
                input_net[instance] = net
        drivers[net] = net_drivers
        if reaches_clock:
            seeds.update(net_drivers)

    # Walk back from the clock pins through single-input cells
    found = set(seeds)
    queue = list(seeds)
    while queue:
        instance = queue.pop()
        net = input_net.get(instance)
        if net is None:
            continue
        for driver in drivers[net]:
            if driver not in found:
                found.add(driver)
                queue.append(driver)
    return found


def base_master(master_name):
    return master_name.split("_ASAP7")[0]


def count_level(level, path, masters):
    design, components, nets = read_def(path)
    if design != level:
        raise CountError(f"{path} holds design {design}, not {level}")

    unsized = sorted({master for master in components.values()
                      if master not in masters or masters[master].area is None})
    unsized_cells = [master for master in unsized if not is_macro(master)]
    if unsized_cells:
        raise CountError(f"{path}: no LEF size for {len(unsized_cells)} masters, first {unsized_cells[0]}")
    notes = [f"{level}: no LEF size for macro {master}, so its area is n/a" for master in unsized]

    traced = clock_drivers(components, nets, masters, path)

    # Groups
    rows = {}

    def add(group, master_name):
        cells, area = rows.get(group, (0, 0))
        size = masters[master_name].area if master_name in masters else None
        area = None if area is None or size is None else area + size
        rows[group] = (cells + 1, area)

    for group in GROUPS + ("clock_tree.by_name", "clock_tree.by_clock_net", "total", "macros", "fill", "taps"):
        rows[group] = (0, 0)
    clock_elsewhere = {}
    for name, master_name in components.items():
        add("components", master_name)
        if is_macro(master_name):
            add("macros", master_name)
            continue
        if is_fill(name, master_name):
            add("fill", master_name)
            continue
        if is_tap(name, master_name):
            add("taps", master_name)
            continue
        add("total", master_name)
        group = name_group(name)
        if group == "clock_tree":
            add("clock_tree.by_name", master_name)
        elif name in traced:
            if group == "other_logic":
                group = "clock_tree"
                add("clock_tree.by_clock_net", master_name)
            else:
                clock_elsewhere[group] = clock_elsewhere.get(group, 0) + 1
        if group == "hold_repair":
            add("hold_repair." + base_master(master_name), master_name)
        add(group, master_name)

    grouped = sum(rows[group][0] for group in GROUPS)
    if grouped != rows["total"][0]:
        raise CountError(f"{path}: groups hold {grouped} cells, total {rows['total'][0]}")
    if rows["total"][0] == 0:
        raise CountError(f"{path} holds no standard cell")
    for group, cells in sorted(clock_elsewhere.items()):
        notes.append(f"{level}: {cells} cells of {group} drive a clock net and are counted in {group}")
    return rows, notes


def row_order(levels):
    """Groups in table order, with the hold masters found at any level."""
    hold_masters = sorted({group for rows, _ in levels.values() for group in rows
                           if group.startswith("hold_repair.")})
    return (["hold_repair"] + hold_masters
            + ["clock_tree", "clock_tree.by_name", "clock_tree.by_clock_net",
               "port_buffers", "scan_en_tree", "other_logic", "total", "macros", "fill", "taps", "components"])


def area_text(area, digits):
    return "n/a" if area is None else f"{area / 1e6:,.{digits}f}"


def write_outputs(levels, paths, out_dir):
    order = row_order(levels)
    labels = {
        "hold_repair": "hold repair",
        "clock_tree": "clock tree",
        "clock_tree.by_name": "  named clkbuf, clkload",
        "clock_tree.by_clock_net": "  traced from clock pins",
        "port_buffers": "port buffers",
        "scan_en_tree": "scan_en tree",
        "other_logic": "other logic",
        "total": "total without fill, taps",
        "macros": "macros",
        "fill": "fill",
        "taps": "taps",
        "components": "all components",
    }
    names = list(levels)
    lines = ["Cells and area (um2) of the routed levels", ""]
    lines += [f"{name}: {path}" for name, path in paths.items()] + [""]
    header = f"{'group':<26}" + "".join(f"{name + ' cells':>16}{'area':>12}" for name in names)
    lines += [header, "-" * len(header)]
    for group in order:
        label = labels.get(group, "  " + group.split(".", 1)[-1])
        text = f"{label:<26}"
        for name in names:
            cells, area = levels[name][0].get(group, (0, 0))
            text += f"{cells:>16,}{area_text(area, 1):>12}"
        lines.append(text)
        if group in ("other_logic", "total"):
            lines.append("")

    for name in names:
        lines += levels[name][1]

    (out_dir / "cell_count.txt").write_text("\n".join(lines) + "\nCELL COUNT PASS\n")
    with (out_dir / "cell_count.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "group", "cells", "area_um2"])
        for name in names:
            for group in order:
                cells, area = levels[name][0].get(group, (0, 0))
                writer.writerow([name, group, cells, "" if area is None else f"{area / 1e6:.3f}"])
    return lines


def level_path(text):
    level, separator, path = text.partition("=")
    if not separator or not level or not path:
        raise argparse.ArgumentTypeError(f"expected LEVEL=DEF, got {text!r}")
    return level, Path(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", type=level_path, required=True,
                        metavar="LEVEL=DEF", help="routed DEF of a level, named by its design")
    parser.add_argument("--lef", action="append", type=Path, required=True, help="standard-cell LEF")
    parser.add_argument("--macro-lef", action="append", type=Path, default=[], help="LEF of a macro")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for name in ("cell_count.txt", "cell_count.csv"):
        (args.out / name).unlink(missing_ok=True)

    errors = []
    masters = {}
    try:
        for path in args.lef + args.macro_lef:
            read_lef(path, masters)
    except CountError as error:
        errors.append(str(error))

    levels = {}
    if not errors:
        for level, path in args.defs:
            try:
                levels[level] = count_level(level, path, masters)
            except CountError as error:
                errors.append(f"{level}: {error}")

    if errors:
        for error in errors:
            print(f"cell count: {error}")
        reason = errors[0] + (f" (and {len(errors) - 1} more)" if len(errors) > 1 else "")
        closing = f"CELL COUNT FAIL: {reason}"
        (args.out / "cell_count.txt").write_text(closing + "\n")
        print(closing)
        return 1

    lines = write_outputs(levels, dict(args.defs), args.out)
    print("\n".join(lines))
    print("CELL COUNT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
