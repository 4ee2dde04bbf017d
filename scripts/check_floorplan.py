#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
NOT_CELLS = ("TAPCELL", "FILLER", "DECAP")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# Floorplan targets of the specification that its limits file has no key for
CHANNEL_MAX = 12.0
SLVT_SHARE_MAX = 0.35
OUTLINE_ASPECT = 3.5
# "About 3.5:1" is read as within 10% of 3.5
OUTLINE_ASPECT_TOLERANCE = 0.10
# Used when the settings give no core_utilization_tolerance
UTILIZATION_TOLERANCE = 0.03


class CheckError(Exception):
    pass


# Settings: plain "set NAME VALUE" lines of Tcl
def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"settings file {path} is missing")
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+([A-Za-z_][\w()]*)\s+(.*?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def tcl_list(text):
    """Split a Tcl list with one level of braces."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"settings lack {name}")
    return settings[name]


# LEF: sizes, pin directions and pin shapes of every master
def read_lefs(paths):
    masters = {"sites": {}}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} is missing")
        macro = pin = site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and macro is None and site:
                masters["sites"][site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] in masters:
                    macro = None
    return masters


# DEF: sections split into statements
def unescape(name):
    return name.replace("\\", "")


def def_sections(path):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} is missing")
    text = open(path).read()
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if match:
            sections[name] = [s.split() for s in match.group(1).split(";") if s.strip()]
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    rows = re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    for name, found in (("UNITS", units), ("DIEAREA", die), ("ROW", rows)):
        if not found:
            raise CheckError(f"DEF {path} has no {name}")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise CheckError(f"DEF {path} has no {name} section")
    scale = float(units.group(1))
    return {
        "sections": sections,
        "die": tuple(int(v) / scale for v in die.groups()),
        "rows": [(row[0],) + tuple(int(v) for v in row[1:]) for row in rows],
        "scale": scale,
    }


def parse_components(statements, scale):
    components = {}
    for words in statements:
        if words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        component = {"master": master, "status": None, "at": None, "orient": None, "halo": None}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[i - 1] == "+":
                component["status"] = word
                component["at"] = (int(words[i + 2]) / scale, int(words[i + 3]) / scale)
                component["orient"] = words[i + 5]
            elif word == "HALO":
                component["halo"] = tuple(int(v) / scale for v in words[i + 1:i + 5])
        components[name] = component
    return components


def parse_pins(statements, scale):
    pins = {}
    for words in statements:
        if words[0] != "-":
            continue
        pin = {"layer": None, "at": None, "use": "SIGNAL"}
        for i, word in enumerate(words):
            if word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[i + 1]
            elif word in ("PLACED", "FIXED") and pin["at"] is None:
                pin["at"] = (int(words[i + 2]) / scale, int(words[i + 3]) / scale)
            elif word == "USE":
                pin["use"] = words[i + 1]
        pins[unescape(words[1])] = pin
    return pins


def parse_nets(statements):
    """Connections of each net, and the routed layers of all nets."""
    nets, layers = {}, set()
    for words in statements:
        if words[0] != "-":
            continue
        name = unescape(words[1])
        members = re.findall(r"\( (\S+) (\S+) \)", " ".join(words[2:]))
        nets[name] = [(unescape(a), b) for a, b in members if not re.fullmatch(r"-?\d+|\*", a)]
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words):
                layers.add(words[i + 1])
    return nets, layers


def transform_side(side, orient):
    """The die side that a macro's west side faces after placement in an orientation."""
    turns = {"N": {}, "S": {"west": "east", "east": "west", "north": "south", "south": "north"},
             "FN": {"west": "east", "east": "west"}, "FS": {"north": "south", "south": "north"},
             "W": {"west": "south", "south": "east", "east": "north", "north": "west"},
             "E": {"west": "north", "north": "east", "east": "south", "south": "west"},
             "FW": {"west": "south", "south": "west", "east": "north", "north": "east"},
             "FE": {"west": "north", "north": "west", "east": "south", "south": "east"}}
    return turns.get(orient, {}).get(side, side)


def pin_side(master):
    """The side of a macro that holds its signal pins, from its LEF."""
    width, height = master["size"]
    sides = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
            sides.add(min(distances, key=distances.get))
    return sides


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, message):
        print(("pass  " if ok else "FAIL  ") + message)
        if not ok:
            self.failures.append(message)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--lef", action="append", default=[], help="further macro LEFs")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    if not os.path.isfile(args.limits):
        raise CheckError(f"limits file {args.limits} is missing")
    limits = tomllib.load(open(args.limits, "rb"))
    if "routing" not in limits or "top_layer" not in limits["routing"]:
        raise CheckError(f"{args.limits} has no [routing] top_layer")
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(args.platform, "lef", f"{name}.lef")
             for name in tcl_list(settings.get("macro_masters", ""))]
    if not lefs:
        raise CheckError(f"no cell LEFs under {args.platform}")
    masters = read_lefs(lefs + args.lef)
    layout = def_sections(args.def_file)
    scale = layout["scale"]
    components = parse_components(layout["sections"]["COMPONENTS"], scale)
    pins = parse_pins(layout["sections"]["PINS"], scale)
    nets, routed_layers = parse_nets(layout["sections"]["NETS"])
    report = Report()

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        raise CheckError(f"no LEF for {', '.join(unknown[:5])}")
    unplaced = [n for n, c in components.items() if c["at"] is None]
    report.check(not unplaced, f"every instance placed ({len(unplaced)} not)")

    # Utilization over the rows, macros and their halos taken out
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    macros = {n: c for n, c in components.items() if masters[c["master"]]["class"] == "BLOCK"}
    halo = float(settings.get("macro_halo", 0.0))
    boxes = {}
    for name, component in macros.items():
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["at"]
        boxes[name] = (x, y, x + width, y + height)
    row_rects = []
    for site, x, y, count, _, step_x, _ in layout["rows"]:
        if site not in masters["sites"]:
            raise CheckError(f"no LEF for site {site}")
        height = masters["sites"][site][1]
        row_rects.append((x / scale, y / scale, (x + count * step_x) / scale, y / scale + height))
    core_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in row_rects)
    free_area = core_area
    for bx0, by0, bx1, by1 in boxes.values():
        for x0, y0, x1, y1 in row_rects:
            width = min(x1, bx1 + halo) - max(x0, bx0 - halo)
            height = min(y1, by1 + halo) - max(y0, by0 - halo)
            if width > 0 and height > 0:
                free_area -= width * height
    cell_area = 0.0
    for component in components.values():
        master = masters[component["master"]]
        if master["class"] != "BLOCK" and not component["master"].startswith(NOT_CELLS):
            cell_area += master["size"][0] * master["size"][1]
    utilization = cell_area / free_area if free_area > 0 else 0.0
    upper = float(setting(settings, "utilization_max"))
    if "core_utilization_tolerance" in settings:
        tolerance = float(settings["core_utilization_tolerance"])
        tolerance_source = "from the settings"
    else:
        tolerance = UTILIZATION_TOLERANCE
        tolerance_source = "the settings state none"
    lower = float(settings.get("core_utilization", 0.0)) - tolerance
    report.check(lower <= utilization <= upper,
                 f"utilization {100 * utilization:.1f}% of the free rows, "
                 f"allowed {100 * max(lower, 0):.0f} to {100 * upper:.0f}%")

    # Utilization against the planned figure
    if "core_utilization" in settings:
        target = float(settings["core_utilization"])
        report.check(abs(utilization - target) <= tolerance + 1e-9,
                     f"utilization: {100 * utilization:.1f}% against the {100 * target:.0f}% target "
                     f"({100 * (utilization - target):+.1f} points, tolerance {100 * tolerance:.0f} points, "
                     f"{tolerance_source})")

    # Vt mix of the standard cells by instance count
    vt_counts, unknown_vt = {}, []
    for component in components.values():
        master = component["master"]
        if masters[master]["class"] == "BLOCK" or master.startswith(NOT_CELLS):
            continue
        match = re.search(r"_ASAP7_\w+?_(R|L|SL|SRAM)$", master)
        if match:
            vt_counts[match.group(1)] = vt_counts.get(match.group(1), 0) + 1
        else:
            unknown_vt.append(master)
    counted = sum(vt_counts.values()) + len(unknown_vt)
    mix = ", ".join(f"{VT_NAMES[vt]} {100 * vt_counts.get(vt, 0) / max(counted, 1):.1f}%" for vt in VT_NAMES)
    print(f"      Vt mix: {mix} of {counted} standard cells")
    report.check(not unknown_vt, f"every standard cell has a known Vt ({len(unknown_vt)} not"
                                 f"{': ' + ' '.join(sorted(set(unknown_vt))[:3]) if unknown_vt else ''})")
    slvt_share = vt_counts.get("SL", 0) / counted if counted else 1.0
    report.check(counted and slvt_share <= SLVT_SHARE_MAX,
                 f"SLVT share: {100 * slvt_share:.1f}% of {counted} standard cells "
                 f"(limit {100 * SLVT_SHARE_MAX:.0f}%)")

    # Macros: inside the die, apart, halos kept, orientation and pin side
    for name, component in macros.items():
        x, y, x1, y1 = boxes[name]
        width, height = x1 - x, y1 - y
        inside = die_x0 <= x and die_y0 <= y and x + width <= die_x1 and y + height <= die_y1
        report.check(inside, f"macro {name} inside the die")
        if halo:
            given = component["halo"]
            report.check(given is not None and min(given) >= halo - 1e-6,
                         f"macro {name} has a halo of at least {halo} um ({given})")
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    report.check(not overlaps, f"macros overlap nowhere ({overlaps[:3]})")
    if boxes:
        intruders = 0
        for name, component in components.items():
            if name in boxes or component["at"] is None:
                continue
            x, y = component["at"]
            for x0, y0, x1, y1 in boxes.values():
                if x0 - halo < x < x1 + halo and y0 - halo < y < y1 + halo:
                    intruders += 1
                    break
        report.check(intruders == 0, f"no standard cell inside a macro or its halo ({intruders} are)")
    rules = tcl_list(settings.get("macro_orient", ""))
    for name, component in sorted(macros.items()):
        rule = next((rules[i + 1] for i in range(0, len(rules), 2)
                     if fnmatch.fnmatch(component["master"], rules[i])), None)
        if rule is None:
            report.check(False, f"macro {name} ({component['master']}) has an orientation rule")
            continue
        wanted = tcl_list(rule)
        orient = component["orient"]
        report.check(orient in wanted, f"macro {name} placed {orient}, allowed {' '.join(wanted)}")
    facing = tcl_list(settings.get("macro_pins_face", ""))
    for name, component in sorted(macros.items()):
        for i in range(0, len(facing), 2):
            if fnmatch.fnmatchcase(component["master"], facing[i]) or fnmatch.fnmatchcase(name, facing[i]):
                sides = {transform_side(s, component["orient"])
                         for s in pin_side(masters[component["master"]])}
                report.check(sides == {facing[i + 1]},
                             f"macro {name} has its pins facing {facing[i + 1]} ({' '.join(sorted(sides))})")

    # Tiles in one row, west to east in index order, across narrow channels
    if "tile_pattern" in settings:
        pattern = setting(settings, "tile_pattern")
        count = int(setting(settings, "tile_count"))
        expected = [pattern.replace("*", str(i)) for i in range(count)]
        found = sorted(n for n in macros if fnmatch.fnmatchcase(n, pattern))
        missing = [n for n in expected if n not in macros]
        extra = [n for n in found if n not in expected]
        report.check(not missing and not extra,
                     f"tiles: {len(found)} found, {count} expected as {expected[0]} to {expected[-1]} "
                     f"(missing {' '.join(missing) or 'none'}, extra {' '.join(extra) or 'none'})")
        row = [n for n in expected if n in boxes]
        heights = sorted({round(boxes[n][1], 3) for n in row})
        report.check(len(heights) == 1,
                     f"tiles at one height: y {' '.join(f'{y:.3f}' for y in heights)} um")
        west_edges = [boxes[n][0] for n in row]
        report.check(west_edges == sorted(west_edges) and len(set(west_edges)) == len(west_edges),
                     f"tiles west to east in index order: x {' '.join(f'{x:.1f}' for x in west_edges)} um")
        channels = [boxes[b][0] - boxes[a][2] for a, b in zip(row, row[1:])]
        if channels:
            flow_channel = settings.get("tile_channel", "not set")
            report.check(0 <= min(channels) and max(channels) <= CHANNEL_MAX + 1e-6,
                         f"channels: {max(channels):.3f} um max, {min(channels):.3f} um min over "
                         f"{len(channels)} (limit {CHANNEL_MAX:g}, flow setting {flow_channel})")
        else:
            report.check(False, "channels: no two neighbouring tiles to measure")

        # Outline aspect of the level that holds the tiles
        width, height = die_x1 - die_x0, die_y1 - die_y0
        aspect = width / height if height > 0 else 0.0
        low = OUTLINE_ASPECT * (1 - OUTLINE_ASPECT_TOLERANCE)
        high = OUTLINE_ASPECT * (1 + OUTLINE_ASPECT_TOLERANCE)
        report.check(low <= aspect <= high,
                     f"outline: {width:.1f} by {height:.1f} um, aspect {aspect:.2f}:1 west to east "
                     f"(target {OUTLINE_ASPECT:g}:1, allowed {low:.2f} to {high:.2f})")

    # Register file region
    if "regfile_pattern" in settings:
        regions = layout["sections"].get("REGIONS")
        groups = layout["sections"].get("GROUPS")
        if not regions or not groups:
            raise CheckError("DEF has no REGIONS or GROUPS section for the register file")
        rects = re.findall(r"\( (\d+) (\d+) \) \( (\d+) (\d+) \)", " ".join(regions[0]))
        report.check(len(rects) == 1, f"register file region is one rectangle ({len(rects)})")
        x0, y0, x1, y1 = (int(v) / scale for v in rects[0])
        share = (x1 - x0) * (y1 - y0) / core_area
        limit = float(setting(settings, "regfile_region_max_fraction"))
        report.check(share <= limit + 1e-6,
                     f"register file region {100 * share:.1f}% of the core, at most {100 * limit:.0f}%")
        pattern = setting(settings, "regfile_pattern")
        members = {unescape(w) for w in groups[0][2:] if w not in ("+", "REGION")}
        flops = [n for n, c in components.items() if fnmatch.fnmatchcase(n, pattern)
                 and "SI" in masters[c["master"]]["pins"]]
        outside = [n for n in flops if n not in members or not
                   (x0 <= components[n]["at"][0] < x1 and y0 <= components[n]["at"][1] < y1)]
        report.check(flops and not outside,
                     f"{len(flops)} register file flops in the region ({len(outside)} outside)")

    # Pin sides and mirroring
    sides = tcl_list(setting(settings, "pin_sides"))
    side_of = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for i in range(0, len(sides), 2):
            if any(fnmatch.fnmatchcase(name, p) or fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), p)
                   for p in tcl_list(sides[i + 1])):
                side_of[name] = sides[i]
                break
    misplaced = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in side_of or pin["at"] is None:
            misplaced.append(f"{name} (no side)")
            continue
        x, y = pin["at"]
        distance = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        if min(distance, key=distance.get) != side_of[name] or distance[side_of[name]] > 1.0:
            misplaced.append(name)
    report.check(not misplaced, f"{len(side_of)} signal pins on their sides ({len(misplaced)} not: {misplaced[:4]})")
    mirror = tcl_list(settings.get("mirrored_prefixes", ""))
    if mirror:
        west, east = mirror
        pairs = [(n, east + n[len(west):]) for n in pins if n.startswith(west)]
        broken = [a for a, b in pairs if b not in pins or pins[a]["layer"] != pins[b]["layer"]
                  or pins[a]["at"] is None or pins[b]["at"] is None
                  or abs(pins[a]["at"][1] - pins[b]["at"][1]) > 1e-6]
        count = len([n for n in pins if n.startswith(east)])
        report.check(pairs and not broken and count == len(pairs),
                     f"{len(pairs)} {west} pins mirrored by {east} pins at the same height and layer "
                     f"({len(broken)} not, {count} {east} pins)")

    # Scan chains, traced through buffers and inverters from scan_in to scan_out
    def is_flop(master):
        return re.match(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)", master) is not None

    def is_scan(master):
        return "SI" in masters[master]["pins"] and "SE" in masters[master]["pins"]

    def single_stage(master):
        inputs = [p for p, v in masters[master]["pins"].items() if v["direction"] == "INPUT" and v["use"] == "SIGNAL"]
        outputs = [p for p, v in masters[master]["pins"].items() if v["direction"] == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and re.match(r"(BUF|INV|HB|CKINV)", master):
            return outputs[0]
        return None

    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net

    def next_in_chain(net):
        found, seen, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith(setting(settings, "scan_out_port") + "["):
                        found.append(("PIN", pin))
                    continue
                master = components[inst]["master"]
                if is_scan(master) and pin == "SI":
                    found.append((inst, pin))
                elif single_stage(master) and (inst, single_stage(master)) in net_of and pin != single_stage(master):
                    todo.append(net_of[(inst, single_stage(master))])
        return found

    chains = tcl_list(setting(settings, "scan_chains"))
    scan_in = setting(settings, "scan_in_port")
    balance = float(setting(settings, "scan_balance"))
    chained = set()
    chain_ends = {}
    for i in range(0, len(chains), 2):
        clock, indices = chains[i], [int(v) for v in tcl_list(chains[i + 1])]
        lengths = []
        for index in indices:
            start = net_of.get(("PIN", f"{scan_in}[{index}]"))
            length, end, current, problem = 0, None, start, None
            while current is not None and problem is None:
                found = next_in_chain(current)
                if len(found) != 1:
                    problem = f"{len(found)} successors"
                    break
                inst, pin = found[0]
                if inst == "PIN":
                    end = pin
                    break
                if inst in chained:
                    problem = f"{inst} twice"
                    break
                chained.add(inst)
                chain_ends[index] = inst
                length += 1
                qn = "QN" if "QN" in masters[components[inst]["master"]]["pins"] else "Q"
                current = net_of.get((inst, qn))
            expected = f"{setting(settings, 'scan_out_port')}[{index}]"
            ok = problem is None and end == expected and start is not None
            report.check(ok, f"chain {index} on {clock}: {length} flops from {scan_in}[{index}] to "
                             f"{end} {('(' + problem + ')') if problem else ''}")
            lengths.append(length)
        if lengths:
            mean = sum(lengths) / len(lengths)
            spread = max(abs(n - mean) for n in lengths) / mean if mean else 1.0
            report.check(spread <= balance, f"chains on {clock} within {100 * balance:.0f}% of their mean "
                                            f"{mean:.0f} (worst {100 * spread:.1f}%)")
    # Every flop and latch, scan flop or not, is on a chain; clock gates are no flops
    flops = {n for n, c in components.items() if is_flop(c["master"])}
    off = sorted(flops - chained)
    report.check(flops and not off,
                 f"{len(flops)} flops, every one in a chain ({len(off)} not"
                 + (": " + " ".join(f"{n} ({components[n]['master']})" for n in off[:3]) if off else "") + ")")
    # A synchronizer's first stage drives its second stage's path only, so no
    # chain may end on one
    first_stages = tcl_list(settings.get("scan_sync_first", "{}"))
    for index, last in chain_ends.items():
        report.check(not any(fnmatch.fnmatchcase(last, p) for p in first_stages),
                     f"chain {index} ends on {last}, not a synchronizer's first stage")

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    top_index = LAYER_ORDER.index(top_layer)
    flow_top = setting(settings, "max_routing_layer")
    report.check(LAYER_ORDER.index(flow_top) <= top_index,
                 f"flow routes signals up to {flow_top}, the limit is {top_layer}")
    high_pins = [n for n, p in pins.items() if p["use"] not in ("POWER", "GROUND") and p["layer"]
                 and LAYER_ORDER.index(p["layer"]) > top_index]
    report.check(not high_pins, f"signal pins at or below {top_layer} ({len(high_pins)} above)")
    high_wires = sorted(l for l in routed_layers if l in LAYER_ORDER and LAYER_ORDER.index(l) > top_index)
    report.check(not high_wires, f"signal wires at or below {top_layer} ({' '.join(high_wires)})")
    supply_top = limits["routing"].get("top_supply_layer", top_layer)
    special = " ".join(" ".join(w) for w in layout["sections"].get("SPECIALNETS", []))
    high_supply = sorted({l for l in re.findall(r"\b(M\d|Pad)\b", special)
                          if LAYER_ORDER.index(l) > LAYER_ORDER.index(supply_top)})
    report.check(not high_supply, f"supply wires at or below {supply_top} ({' '.join(high_supply)})")

    if report.failures:
        print(f"check_floorplan: {len(report.failures)} failed in {args.def_file}")
        return 1
    print(f"check_floorplan: all passed in {args.def_file}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_floorplan: cannot check: {error}")
        sys.exit(2)
