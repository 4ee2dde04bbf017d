#!/usr/bin/env python3
"""Hand-off views of one level against each other: LEF, DEF and Liberty by corner."""

import argparse
import re
import sys

CORNER_ORDER = ("ff", "tt", "ss")


# Liberty
def liberty_groups(text):
    """Nested groups as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;)', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unparsed Liberty text at offset {position}: {text[position:position + 60]!r}")
            break
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            if len(stack) == 1:
                raise ValueError("unbalanced brace in Liberty")
            stack.pop()
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack[-1][2].setdefault(match.group(6), []).append(match.group(7))
    if len(stack) != 1:
        raise ValueError("Liberty ends inside a group")
    return root


def table_values(group):
    values = group[2].get("values")
    if values is None:
        return []
    if isinstance(values, list):
        values = " ".join(values)
    return [float(number) for number in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", values)]


def liberty_cell(path, cell_name):
    with open(path) as handle:
        root = liberty_groups(handle.read())
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    if library[2].get("time_unit") != "1ps":
        raise ValueError(f"{path}: time unit {library[2].get('time_unit')}, not 1ps")
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == cell_name]
    if len(cells) != 1:
        raise ValueError(f"{path}: no single cell {cell_name}")
    pins = {}
    for group in cells[0][3]:
        members = [group] if group[0] == "pin" else [item for item in group[3] if item[0] == "pin"] if group[0] == "bus" else []
        for pin in members:
            arcs = []
            for timing in pin[3]:
                if timing[0] != "timing":
                    continue
                kind = timing[2].get("timing_type", "combinational")
                values = [value for table in timing[3] if table[0] in ("cell_rise", "cell_fall") for value in table_values(table)]
                arcs.append((timing[2].get("related_pin", ""), kind, values))
            pins[pin[1]] = (pin[2].get("direction", ""), pin[2].get("clock", "false") == "true", arcs)
    return pins


# LEF and DEF
def lef_macro(path, cell_name):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {re.escape(cell_name)}\s*$(.*?)^END {re.escape(cell_name)}\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO {cell_name}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise ValueError(f"{path}: {cell_name} has no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
    return (float(size.group(1)), float(size.group(2))), pins


def def_die(path):
    with open(path) as handle:
        text = handle.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--no-arc", action="append", default=[], metavar="PIN",
                        help="a port that is tied or unread, and so has no arc")
    parser.add_argument("--out")
    args = parser.parse_args()

    problems = []
    lines = []

    def fail(text):
        problems.append(text)

    # Outline
    try:
        (width, height), lef_pins = lef_macro(args.lef, args.cell)
        die_width, die_height = def_die(args.def_file)
    except (OSError, ValueError) as error:
        print(f"views: {error}\nVIEWS FAIL", file=sys.stderr)
        return 1
    if abs(width - die_width) > 0.001 or abs(height - die_height) > 0.001:
        fail(f"LEF size {width} x {height} um, DEF die {die_width} x {die_height} um")
    lines.append(f"outline {width} x {height} um, as the DEF's die")

    # Liberty by corner
    corners = {}
    for entry in args.lib:
        corner, _, path = entry.partition("=")
        if corner not in CORNER_ORDER or not path:
            print(f"views: --lib {entry} is not CORNER=FILE with a corner of {CORNER_ORDER}\nVIEWS FAIL", file=sys.stderr)
            return 1
        try:
            corners[corner] = liberty_cell(path, args.cell)
        except (OSError, ValueError) as error:
            fail(str(error))
    if problems:
        print("\n".join(f"views: {problem}" for problem in problems) + "\nVIEWS FAIL", file=sys.stderr)
        return 1

    # Pins: LEF signal pins against each corner's Liberty pins
    lef_signals = {name: direction for name, (direction, use) in lef_pins.items() if use not in ("POWER", "GROUND")}
    lef_supplies = sorted(name for name, (_, use) in lef_pins.items() if use in ("POWER", "GROUND"))
    if not lef_supplies:
        fail("LEF has no supply pins")
    for corner, pins in corners.items():
        missing = sorted(set(lef_signals) - set(pins))
        extra = sorted(set(pins) - set(lef_signals))
        if missing:
            fail(f"{corner}: {len(missing)} LEF pins missing from Liberty, such as {missing[:3]}")
        if extra:
            fail(f"{corner}: {len(extra)} Liberty pins not in the LEF, such as {extra[:3]}")
        wrong = sorted(name for name in set(pins) & set(lef_signals) if pins[name][0].upper() != lef_signals[name])
        if wrong:
            fail(f"{corner}: {len(wrong)} pins differ in direction, such as {wrong[:3]}")
    lines.append(f"pins {len(lef_signals)} signal, supplies {' '.join(lef_supplies)}")

    # Arcs: the same in every corner
    reference = sorted(corners)[0]
    arc_keys = {corner: {(pin, related, kind) for pin, (_, _, arcs) in pins.items() for related, kind, _ in arcs}
                for corner, pins in corners.items()}
    for corner in corners:
        if arc_keys[corner] != arc_keys[reference]:
            differ = sorted(arc_keys[corner] ^ arc_keys[reference])
            fail(f"{corner} and {reference} differ in {len(differ)} arcs, such as {differ[:2]}")
    clocks = sorted(name for name, (_, clock, _) in corners[reference].items() if clock)
    lines.append(f"arcs {len(arc_keys[reference])} in each corner, clocks {' '.join(clocks)}")

    # Every output launched by a clock, every data input checked against one
    # A port listed as tied or unread must have no arc, so the list cannot go stale.
    for name in args.no_arc:
        if name not in corners[reference]:
            fail(f"--no-arc {name} is no pin of {args.cell}")
    for name, (direction, clock, arcs) in corners[reference].items():
        kinds = {kind for _, kind, _ in arcs}
        if direction == "output":
            timed = bool(kinds & {"rising_edge", "falling_edge", "combinational"})
        elif direction == "input" and not clock:
            timed = any(kind.startswith("setup") or kind.startswith("recovery") for kind in kinds)
        else:
            continue
        if name in args.no_arc and timed:
            fail(f"{direction} {name} is listed as tied or unread, but has an arc")
        elif name not in args.no_arc and not timed:
            fail(f"{direction} {name} has no " + ("delay arc" if direction == "output" else "setup or recovery arc"))
    if args.no_arc:
        lines.append(f"no arc, as listed: {' '.join(sorted(args.no_arc))}")

    # Clock to output: faster at each faster corner, output by output
    present = [corner for corner in CORNER_ORDER if corner in corners]
    compared = 0
    worst = {corner: 0.0 for corner in present}
    for name, (direction, _, arcs) in corners[reference].items():
        if direction != "output":
            continue
        latest = {}
        for corner in present:
            values = [value for _, kind, table in corners[corner][name][2] if kind in ("rising_edge", "falling_edge") for value in table]
            if values:
                latest[corner] = max(values)
        if len(latest) != len(present):
            continue
        compared += 1
        for corner in present:
            worst[corner] = max(worst[corner], latest[corner])
        for faster, slower in zip(present, present[1:]):
            if latest[faster] >= latest[slower]:
                fail(f"output {name}: clock to output {latest[faster]:.1f} ps at {faster}, not below {latest[slower]:.1f} ps at {slower}")
    if len(present) > 1 and compared == 0:
        fail("no output has a clock-to-output arc in every corner")
    lines.append(f"clock to output compared on {compared} outputs, largest table entry " +
                 ", ".join(f"{corner} {worst[corner]:.1f} ps" for corner in present))

    verdict = "VIEWS FAIL" if problems else "VIEWS PASS"
    report = "\n".join([f"views of {args.cell}"] + lines + [f"fail: {problem}" for problem in problems[:40]] + [verdict]) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report)
    sys.stdout.write(report)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
