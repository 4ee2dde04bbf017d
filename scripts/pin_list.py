#!/usr/bin/env python3
"""Pin list of a routed level: write it from a DEF, or check a DEF against it."""

import argparse
import csv
import hashlib
import sys
from fractions import Fraction
from pathlib import Path

COLUMNS = ["pin", "direction", "use", "port", "status", "x", "y", "orientation",
           "layer", "kind", "points"]
STATUSES = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SHAPE_KINDS = ("RECT", "POLYGON", "VIA")

# Sections before PINS whose statements are not read
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
                    "COMPONENTMASKSHIFT", "COMPONENTS")


class PinError(Exception):
    pass


class Port:
    def __init__(self):
        self.status = None
        self.location = None
        self.orientation = None
        self.shapes = []

    def placement(self):
        return (self.status, self.location, self.orientation)

    def key(self):
        return (self.placement(), sorted(self.shapes))


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = ""
        self.ports = []


class Design:
    def __init__(self):
        self.name = ""
        self.units = None
        self.die = None
        self.pins = {}


# DEF reading

def split_line(line, number):
    tokens = []
    position = 0
    length = len(line)
    while position < length:
        character = line[position]
        if character.isspace():
            position += 1
        elif character == "#":
            break
        elif character == '"':
            end = line.find('"', position + 1)
            if end < 0:
                raise PinError(f"line {number}: unclosed string")
            tokens.append(line[position:end + 1])
            position = end + 1
        else:
            end = position
            while end < length and not line[end].isspace():
                end += 1
            tokens.append(line[position:end])
            position = end
    return tokens


def def_number(token, number):
    try:
        return int(token)
    except ValueError:
        try:
            value = Fraction(token)
        except ValueError:
            raise PinError(f"line {number}: '{token}' is not a number")
        if value.denominator != 1:
            raise PinError(f"line {number}: '{token}' is not a whole number of database units")
        return int(value)


def def_points(tokens, number):
    """Points of '( x y )' groups; '*' repeats the previous coordinate."""
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise PinError(f"line {number}: point expected at '{' '.join(tokens[index:index + 4])}'")
        coordinates = []
        for axis, token in enumerate(tokens[index + 1:index + 3]):
            if token == "*":
                if not points:
                    raise PinError(f"line {number}: '*' in the first point")
                coordinates.append(points[-1][axis])
            else:
                coordinates.append(def_number(token, number))
        points.append(tuple(coordinates))
        index += 4
    return points


def def_statements(path):
    """(line, tokens) of every statement up to the end of PINS, skipping big sections."""
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise PinError(f"cannot read DEF {path}: {error.strerror}")
    statement = []
    start = None
    skipping = None
    with handle:
        for number, line in enumerate(handle, 1):
            if skipping:
                words = line.split()
                if words[:2] == ["END", skipping]:
                    skipping = None
                continue
            for token in split_line(line, number):
                if start is None:
                    start = number
                statement.append(token)
                # END PINS and END DESIGN carry no ';'
                if statement[0] == "END" and len(statement) == 2:
                    yield start, statement
                    statement = []
                    start = None
                elif token == ";":
                    yield start, statement[:-1]
                    if statement[0] in SKIPPED_SECTIONS:
                        skipping = statement[0]
                    statement = []
                    start = None
            if statement and statement[0] == "PROPERTYDEFINITIONS":
                skipping = "PROPERTYDEFINITIONS"
                statement = []
                start = None
    if statement:
        raise PinError(f"line {start}: statement without ';' at the end of the file")


def read_pin(tokens, number):
    if len(tokens) < 2:
        raise PinError(f"line {number}: pin without a name")
    pin = Pin(tokens[1])
    port = None
    # Split into '+ KEYWORD ...' parts
    parts = []
    for token in tokens[2:]:
        if token == "+":
            parts.append([])
        elif not parts:
            raise PinError(f"line {number}: pin {pin.name}: '+' expected before '{token}'")
        else:
            parts[-1].append(token)
    for part in parts:
        if not part:
            raise PinError(f"line {number}: pin {pin.name}: empty '+'")
        keyword, values = part[0], part[1:]
        if keyword == "PORT":
            port = Port()
            pin.ports.append(port)
            continue
        if keyword in ("LAYER", "POLYGON", "VIA", *STATUSES) and port is None:
            # Older DEF gives one port without '+ PORT'
            port = Port()
            pin.ports.append(port)
        if keyword == "DIRECTION" and values:
            pin.direction = values[0]
        elif keyword == "USE" and values:
            pin.use = values[0]
        elif keyword in ("LAYER", "POLYGON"):
            if not values:
                raise PinError(f"line {number}: pin {pin.name}: {keyword} without a layer")
            layer = values[0]
            # MASK, SPACING and DESIGNRULEWIDTH take one value each
            index = 1
            while index < len(values) and values[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points = def_points(values[index:], number)
            if keyword == "LAYER":
                if len(points) != 2:
                    raise PinError(f"line {number}: pin {pin.name}: a rectangle needs two points")
                (x1, y1), (x2, y2) = points
                points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
                port.shapes.append((layer, "RECT", tuple(points)))
            else:
                if len(points) < 3:
                    raise PinError(f"line {number}: pin {pin.name}: a polygon needs three points")
                port.shapes.append((layer, "POLYGON", tuple(points)))
        elif keyword == "VIA":
            if values[1:2] == ["MASK"]:
                values = values[:1] + values[3:]
            points = def_points(values[1:], number)
            if not values or len(points) != 1:
                raise PinError(f"line {number}: pin {pin.name}: VIA needs a name and one point")
            port.shapes.append((values[0], "VIA", tuple(points)))
        elif keyword in STATUSES:
            if len(values) != 5 or values[4] not in ORIENTATIONS:
                raise PinError(f"line {number}: pin {pin.name}: {keyword} needs a point and an orientation")
            if port.status is not None:
                raise PinError(f"line {number}: pin {pin.name}: two placements in one port")
            port.status = keyword
            port.location = def_points(values[:4], number)[0]
            port.orientation = values[4]
    if not pin.ports:
        raise PinError(f"line {number}: pin {pin.name} has no port")
    for port in pin.ports:
        if port.status is None:
            raise PinError(f"line {number}: pin {pin.name} is not placed")
    return pin


def read_def(path):
    design = Design()
    declared = None
    in_pins = False
    ended = False
    for number, tokens in def_statements(path):
        if not tokens:
            continue
        keyword = tokens[0]
        if in_pins:
            if keyword == "END":
                if tokens[1:] != ["PINS"]:
                    raise PinError(f"line {number}: '{' '.join(tokens)}' inside PINS")
                ended = True
                break
            if keyword != "-":
                raise PinError(f"line {number}: '-' expected inside PINS, found '{keyword}'")
            pin = read_pin(tokens, number)
            if pin.name in design.pins:
                raise PinError(f"line {number}: pin {pin.name} given twice")
            design.pins[pin.name] = pin
        elif keyword == "DESIGN" and len(tokens) > 1:
            design.name = tokens[1]
        elif keyword == "UNITS":
            if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 4:
                raise PinError(f"line {number}: UNITS DISTANCE MICRONS n expected")
            design.units = def_number(tokens[3], number)
        elif keyword == "DIEAREA":
            design.die = tuple(def_points(tokens[1:], number))
        elif keyword == "PINS":
            if len(tokens) != 2:
                raise PinError(f"line {number}: PINS n expected")
            declared = def_number(tokens[1], number)
            in_pins = True
    if declared is None:
        raise PinError(f"no PINS section in {path}")
    if not ended:
        raise PinError(f"PINS section of {path} has no END PINS")
    if len(design.pins) != declared:
        raise PinError(f"PINS declares {declared} pins, {len(design.pins)} found")
    if design.units is None or design.units <= 0:
        raise PinError(f"no UNITS DISTANCE MICRONS before PINS in {path}")
    if not design.die or len(design.die) < 2:
        raise PinError(f"no DIEAREA before PINS in {path}")
    return design


# Microns kept exact: the database unit is 2^a 5^b per micron in LEF and DEF

def decimals(units):
    count = 0
    while Fraction(1, units) * 10 ** count != int(Fraction(1, units) * 10 ** count):
        count += 1
        if count > 12:
            raise PinError(f"{units} database units per micron have no exact decimal")
    return count


def microns(value, units):
    scaled = Fraction(value, units) * 10 ** decimals(units)
    sign = "-" if scaled < 0 else ""
    digits = str(abs(int(scaled))).rjust(decimals(units) + 1, "0")
    if decimals(units) == 0:
        return sign + digits
    return f"{sign}{digits[:-decimals(units)]}.{digits[-decimals(units):]}"


def database_units(text, units, number):
    try:
        value = Fraction(text) * units
    except (ValueError, ZeroDivisionError):
        raise PinError(f"list line {number}: '{text}' is not a number")
    if value.denominator != 1 or "/" in text:
        raise PinError(f"list line {number}: {text} is off the {units} per micron grid")
    return int(value)


def point_text(points, units):
    return " ".join(f"{microns(x, units)} {microns(y, units)}" for x, y in points)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Writing

def write_list(arguments):
    design = read_def(arguments.def_path)
    units = design.units
    output = Path(arguments.out)
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(output, "w", newline="") as handle:
        handle.write("# Pin list generated by scripts/pin_list.py, do not edit\n")
        handle.write(f"# source: {arguments.source_note}\n")
        handle.write(f"# sha256: {sha256(arguments.def_path)}\n")
        handle.write(f"# design: {design.name}\n")
        handle.write(f"# units: {units} per micron, coordinates in microns\n")
        handle.write(f"# die area: {point_text(design.die, units)}\n")
        handle.write(f"# pins: {len(design.pins)}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        for name in sorted(design.pins):
            pin = design.pins[name]
            for index, port in enumerate(pin.ports, 1):
                for layer, kind, points in port.shapes or [("", "", ())]:
                    writer.writerow([pin.name, pin.direction, pin.use, index, port.status,
                                     microns(port.location[0], units), microns(port.location[1], units),
                                     port.orientation, layer, kind, point_text(points, units)])
    print(f"pins: {len(design.pins)} pins of {design.name} written to {output}")


# Reading a list

def list_header(line, key, number):
    prefix = f"# {key}: "
    if not line.startswith(prefix):
        raise PinError(f"list line {number}: '{prefix.strip()}' expected")
    return line[len(prefix):].rstrip("\n")


def list_points(text, units, number, count=None):
    values = text.split()
    if not values or len(values) % 2 or (count is not None and len(values) != 2 * count):
        raise PinError(f"list line {number}: bad points '{text}'")
    numbers = [database_units(value, units, number) for value in values]
    return tuple(zip(numbers[0::2], numbers[1::2]))


def read_list(path):
    try:
        with open(path, newline="") as handle:
            lines = handle.readlines()
    except OSError as error:
        raise PinError(f"cannot read list {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise PinError(f"list {path} is not text")
    design = Design()
    headers = ["# Pin list generated by scripts/pin_list.py", "source", "sha256", "design",
               "units", "die area", "pins"]
    if len(lines) < len(headers) + 1 or not lines[0].startswith(headers[0]):
        raise PinError(f"list {path} has no pin list header")
    values = {key: list_header(lines[index], key, index + 1)
              for index, key in enumerate(headers[1:], 1)}
    design.name = values["design"]
    try:
        design.units = int(values["units"].split()[0])
        declared = int(values["pins"])
    except (ValueError, IndexError):
        raise PinError(f"list {path}: bad units or pin count")
    if design.units <= 0:
        raise PinError(f"list {path}: bad units")
    design.die = list_points(values["die area"], design.units, 6)
    try:
        return read_rows(design, lines[len(headers):], len(headers) + 1, declared, path)
    except csv.Error as error:
        raise PinError(f"list {path}: {error}")


def read_rows(design, body, first, declared, path):
    rows = csv.reader(body, strict=True)
    if next(rows, None) != COLUMNS:
        raise PinError(f"list line {first}: column names expected")
    previous = None
    for number, row in enumerate(rows, first + 1):
        if len(row) != len(COLUMNS):
            raise PinError(f"list line {number}: {len(COLUMNS)} fields expected, {len(row)} found")
        fields = dict(zip(COLUMNS, row))
        if not fields["pin"]:
            raise PinError(f"list line {number}: empty pin name")
        pin = design.pins.get(fields["pin"])
        if pin is not None and fields["pin"] != previous:
            raise PinError(f"list line {number}: rows of pin {pin.name} are not together")
        previous = fields["pin"]
        if pin is None:
            pin = design.pins[fields["pin"]] = Pin(fields["pin"])
            pin.direction = fields["direction"]
            pin.use = fields["use"]
        elif (pin.direction, pin.use) != (fields["direction"], fields["use"]):
            raise PinError(f"list line {number}: pin {pin.name} changes direction or use")
        if not fields["port"].isdigit() or int(fields["port"]) not in (len(pin.ports) or 1, len(pin.ports) + 1):
            raise PinError(f"list line {number}: port number out of order")
        if fields["status"] not in STATUSES or fields["orientation"] not in ORIENTATIONS:
            raise PinError(f"list line {number}: bad placement status or orientation")
        location = list_points(f"{fields['x']} {fields['y']}", design.units, number, 1)[0]
        if int(fields["port"]) > len(pin.ports):
            port = Port()
            port.status = fields["status"]
            port.location = location
            port.orientation = fields["orientation"]
            pin.ports.append(port)
        else:
            port = pin.ports[-1]
            if port.placement() != (fields["status"], location, fields["orientation"]):
                raise PinError(f"list line {number}: pin {pin.name} changes placement inside a port")
        if fields["kind"] or fields["layer"] or fields["points"]:
            counts = {"RECT": 2, "VIA": 1, "POLYGON": None}
            if fields["kind"] not in SHAPE_KINDS or not fields["layer"]:
                raise PinError(f"list line {number}: bad shape")
            points = list_points(fields["points"], design.units, number, counts[fields["kind"]])
            port.shapes.append((fields["layer"], fields["kind"], points))
    if len(design.pins) != declared:
        raise PinError(f"list {path} declares {declared} pins, {len(design.pins)} found")
    return design


# Checking

def scaled(points, factor):
    return tuple((x * factor, y * factor) for x, y in points)


def shapes_text(port, units):
    return ", ".join(f"{layer} {point_text(points, units)}" for layer, kind, points in sorted(port.shapes))


def placement_text(port, units):
    return f"{port.status} ({point_text([port.location], units)}) {port.orientation}"


def compare(reference, design):
    """Difference lines of design against reference, both in the same units."""
    units = reference.units
    differences = []
    if reference.die != design.die:
        differences.append(f"die area: {point_text(design.die, units)}, list has {point_text(reference.die, units)}")
    for name in sorted(set(reference.pins) - set(design.pins)):
        differences.append(f"missing pin: {name}")
    for name in sorted(set(design.pins) - set(reference.pins)):
        differences.append(f"extra pin: {name}")
    for name in sorted(set(reference.pins) & set(design.pins)):
        expected = reference.pins[name]
        found = design.pins[name]
        if found.direction != expected.direction:
            differences.append(f"pin {name}: direction {found.direction}, list has {expected.direction}")
        if found.use != expected.use:
            differences.append(f"pin {name}: use {found.use}, list has {expected.use}")
        if len(found.ports) != len(expected.ports):
            differences.append(f"pin {name}: {len(found.ports)} ports, list has {len(expected.ports)}")
            continue
        # The same ports in another order are equal, other changes are told port by port
        if sorted(map(Port.key, found.ports)) == sorted(map(Port.key, expected.ports)):
            continue
        for index, (want, have) in enumerate(zip(expected.ports, found.ports), 1):
            label = f"pin {name}" if len(expected.ports) == 1 else f"pin {name} port {index}"
            if have.placement() != want.placement():
                differences.append(f"{label}: placed {placement_text(have, units)}, "
                                   f"list has {placement_text(want, units)}")
            if sorted(have.shapes) != sorted(want.shapes):
                differences.append(f"{label}: shapes {shapes_text(have, units)}, "
                                   f"list has {shapes_text(want, units)}")
    return differences


def in_units(design, units):
    """Design rescaled to units per micron, a whole multiple of its own."""
    if design.units == units:
        return design
    factor = Fraction(units, design.units)
    rescaled = Design()
    rescaled.name = design.name
    rescaled.units = units
    rescaled.die = scaled(design.die, factor)
    for name, pin in design.pins.items():
        copy = rescaled.pins[name] = Pin(name)
        copy.direction = pin.direction
        copy.use = pin.use
        for port in pin.ports:
            new = Port()
            new.status = port.status
            new.location = scaled([port.location], factor)[0]
            new.orientation = port.orientation
            new.shapes = [(layer, kind, scaled(points, factor)) for layer, kind, points in port.shapes]
            copy.ports.append(new)
    return rescaled


def check_list(arguments):
    lines = []
    try:
        reference = read_list(arguments.list)
        design = read_def(arguments.def_path)
        lines.append(f"# def: {arguments.def_path} (sha256 {sha256(arguments.def_path)})")
        lines.append(f"# list: {arguments.list} (source {reference_source(arguments.list)})")
        # Compare on the finer grid of the two
        units = max(reference.units, design.units)
        if units % reference.units or units % design.units:
            raise PinError(f"units {reference.units} and {design.units} per micron share no grid")
        differences = compare(in_units(reference, units), in_units(design, units))
        status = 1 if differences else 0
        lines += differences
        if differences:
            lines.append(f"pins: FAIL {len(differences)} differences")
        else:
            lines.append(f"pins: PASS {len(reference.pins)} pins equal")
    except PinError as error:
        lines.append(f"pins: FAIL cannot check, {error}")
        status = 2
    for line in lines:
        if not line.startswith("# "):
            print(line)
    if arguments.out:
        output = Path(arguments.out)
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text("\n".join(lines) + "\n")
    return status


def reference_source(path):
    with open(path) as handle:
        handle.readline()
        return handle.readline().removeprefix("# source: ").strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the pin list of a DEF")
    write.add_argument("--def", dest="def_path", required=True)
    write.add_argument("--out", required=True)
    write.add_argument("--source-note", required=True, help="where the DEF comes from")
    check = commands.add_parser("check", help="check a DEF against a pin list")
    check.add_argument("--def", dest="def_path", required=True)
    check.add_argument("--list", required=True)
    check.add_argument("--out", help="report file")
    arguments = parser.parse_args()

    if arguments.command == "write":
        try:
            write_list(arguments)
        except PinError as error:
            print(f"pins: cannot write the list, {error}")
            return 2
        return 0
    return check_list(arguments)


if __name__ == "__main__":
    sys.exit(main())
