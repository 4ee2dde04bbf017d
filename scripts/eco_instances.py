#!/usr/bin/env python3
"""Instances of a metal-only ECO against its base DEF."""

import argparse
import sys
import traceback
from pathlib import Path

STATUS_WORDS = {"PLACED", "FIXED", "COVER", "UNPLACED"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


FIELDS = ("master", "status", "location", "orientation")


def describe(component):
    """Text of one (master, status, location, orientation) tuple."""
    master, status, location, orient = component
    if location is None:
        return f"{master} {status}"
    return f"{master} {status} ({location[0]} {location[1]}) {orient}"


def parse_component(tokens, where):
    """One '- name master + ... ;' record, already split into tokens."""
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"{where}: unparsed component record")
    name, master = tokens[1], tokens[2]
    if master in ("+", ";"):
        raise DefError(f"{where}: component {name} has no master")
    for index in range(3, len(tokens)):
        word = tokens[index]
        if word not in STATUS_WORDS or tokens[index - 1] != "+":
            continue
        if word == "UNPLACED":
            break
        try:
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise IndexError
            location = (int(tokens[index + 2]), int(tokens[index + 3]))
            orient = tokens[index + 5]
        except (IndexError, ValueError):
            raise DefError(f"{where}: component {name} has a malformed location") from None
        if orient not in ORIENTATIONS:
            raise DefError(f"{where}: component {name} has orientation {orient}")
        return name, (master, word, location, orient)
    return name, (master, "UNPLACED", None, None)


def read_components(path):
    """Design name, distance units, die area and components of a DEF.

    Reading stops at END COMPONENTS, since routing makes up most of a routed
    DEF. A file cut short is still caught by its last line.
    """
    path = Path(path)
    if not path.is_file():
        raise DefError(f"missing DEF {path}")
    if path.stat().st_size == 0:
        raise DefError(f"empty DEF {path}")

    design = units = die = None
    declared = None
    components = {}
    closed = False
    pending = None
    try:
        with path.open("rb") as handle:
            handle.seek(max(0, path.stat().st_size - 4096))
            if b"END DESIGN" not in handle.read():
                raise DefError(f"{path} has no END DESIGN line, so it may be cut short")

        with path.open(errors="replace") as handle:
            for line_number, line in enumerate(handle, start=1):
                if declared is not None:
                    stripped = line.strip()
                    if not stripped:
                        continue
                    if pending is None and stripped.startswith("-") and stripped.endswith(";"):
                        tokens = stripped.split()
                    elif stripped.startswith("END COMPONENTS"):
                        if pending is not None:
                            raise DefError(f"{path}:{line_number}: component record not closed by ';'")
                        closed = True
                        break
                    else:
                        if pending is None:
                            if not stripped.startswith("-"):
                                raise DefError(f"{path}:{line_number}: unparsed line in COMPONENTS")
                            pending = []
                        pending += stripped.split()
                        if pending[-1] != ";":
                            continue
                        tokens, pending = pending, None
                    name, component = parse_component(tokens, f"{path}:{line_number}")
                    if name in components:
                        raise DefError(f"{path}:{line_number}: component {name} given twice")
                    components[name] = component
                    continue

                tokens = line.split()
                if not tokens:
                    continue
                keyword = tokens[0]
                if keyword == "DESIGN" and len(tokens) > 1:
                    design = tokens[1]
                elif keyword == "UNITS":
                    try:
                        units = int(tokens[3])
                    except (IndexError, ValueError):
                        raise DefError(f"{path}:{line_number}: unparsed UNITS line") from None
                elif keyword == "DIEAREA":
                    numbers = [token for token in tokens[1:] if token not in ("(", ")", ";")]
                    try:
                        die = tuple(int(number) for number in numbers)
                    except ValueError:
                        raise DefError(f"{path}:{line_number}: unparsed DIEAREA line") from None
                elif keyword == "COMPONENTS":
                    if len(tokens) < 2 or not tokens[1].isdigit():
                        raise DefError(f"{path}:{line_number}: unparsed COMPONENTS line")
                    declared = int(tokens[1])
    except OSError as error:
        raise DefError(f"unreadable DEF {path}: {error}") from None

    if design is None:
        raise DefError(f"{path} has no DESIGN line")
    if units is None:
        raise DefError(f"{path} has no UNITS line")
    if declared is None:
        raise DefError(f"{path} has no COMPONENTS section")
    if not closed:
        raise DefError(f"{path} ends inside COMPONENTS after {len(components)} of {declared}")
    if len(components) != declared:
        raise DefError(f"{path}: COMPONENTS declares {declared} but holds {len(components)}")
    return design, units, die, components


# Comparison

def compare(base_path, eco_path, limit):
    base_design, base_units, base_die, base = read_components(base_path)
    eco_design, eco_units, eco_die, eco = read_components(eco_path)

    header = []
    if base_design != eco_design:
        header.append(f"design: base {base_design}, ECO {eco_design}")
    if base_units != eco_units:
        header.append(f"units: base {base_units}, ECO {eco_units} per micron")
    if base_die != eco_die:
        header.append(f"die area: base {base_die}, ECO {eco_die}")

    removed = sorted(set(base) - set(eco))
    added = sorted(set(eco) - set(base))
    changes = {field: [] for field in FIELDS}
    for name, before in base.items():
        after = eco.get(name)
        if after is None or after == before:
            continue
        for field, old, new in zip(FIELDS, before, after):
            if old != new:
                changes[field].append(name)
    for names in changes.values():
        names.sort()

    lines = [
        f"base: {base_path} ({len(base):,} components)",
        f"ECO:  {eco_path} ({len(eco):,} components)",
        "",
        f"{'difference':<14}{'instances':>10}",
        f"{'added':<14}{len(added):>10}",
        f"{'removed':<14}{len(removed):>10}",
    ]
    lines += [f"{field:<14}{len(names):>10}" for field, names in changes.items()]
    lines += [""] + header

    def listing(title, names, text):
        if not names:
            return
        lines.append(f"{title} (first {min(limit, len(names))} of {len(names)}):")
        lines.extend(f"  {name}: {text(name)}" for name in names[:limit])

    listing("added", added, lambda name: describe(eco[name]))
    listing("removed", removed, lambda name: describe(base[name]))
    for field, names in changes.items():
        listing(f"{field} changed", names, lambda name: f"{describe(base[name])} -> {describe(eco[name])}")

    failed = bool(header or added or removed or any(changes.values()))
    lines.append("")
    lines.append("ECO INSTANCES FAIL" if failed else "ECO INSTANCES PASS")
    return failed, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base DEF")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--list", type=int, default=20, help="differences listed of each kind")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    try:
        failed, lines = compare(Path(args.base), Path(args.eco), args.list)
    except DefError as error:
        print(f"eco-instances: {error}", file=sys.stderr)
        print("ECO INSTANCES ERROR", file=sys.stderr)
        return 2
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
