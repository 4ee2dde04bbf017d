#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write their lengths and inversions for the shift testbench."""

import argparse
import fnmatch
import glob
import json
import pathlib
import re
import sys


class TraceError(Exception):
    pass


# Tcl settings of the layout flow, plain 'set name value' lines only
def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def tcl_list(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    items, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                items.append(current)
                current = ""
                continue
        if char.isspace() and depth == 0:
            if current:
                items.append(current)
            current = ""
        else:
            current += char
    if current:
        items.append(current)
    return items


# Pin directions of the kit's cells, from its behavioural models
def cell_pins(kit):
    pins = {}
    storage_cells.clear()
    files = glob.glob(f"{kit}/asap7sc7p5t_*.v")
    if not files:
        raise TraceError(f"no cell models in {kit}")
    for path in files:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for name in names.split(","):
                    directions[name.strip()] = kind
            pins[match.group(1)] = directions
            # flops and latches: the kit's sequential models, clock gates aside
            if "_SEQ_" in pathlib.Path(path).name and not match.group(1).startswith("ICG"):
                storage_cells.add(match.group(1))
    if not storage_cells:
        raise TraceError(f"no sequential cell models in {kit}")
    return pins


# Cells that hold state and so belong on a chain, filled by cell_pins
storage_cells = set()


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    if re.match(r"^\d*'[bhdo]", text) or text == "":
        return None
    return re.sub(r"\s+", "", text)


def split_concat(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [part for part in re.split(r",(?![^\[]*\])", text[1:-1])]
    return [text]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# Flat netlist: each net's loads and drivers, with port bits joined by assigns
def read_netlist(path, module, pins):
    text = strip_comments(pathlib.Path(path).read_text())
    match = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise TraceError(f"no module {module} in {path}")
    alias = {}

    def root(name):
        while alias.get(name, name) != name:
            name = alias[name]
        return name

    instances = []
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|reg)\b", statement):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            a, b = net_name(left), net_name(right)
            if a and b:
                alias[root(a)] = root(b)
            continue
        found = re.match(r"^(\w+)\s+(\\\S+|\w[\w$]*)\s*\((.*)\)$", statement, re.S)
        if not found:
            if statement.startswith("(") or statement.startswith("module"):
                continue
            raise TraceError(f"unparsed statement in {path}: {statement[:120]}")
        cell, name, body = found.group(1), found.group(2).lstrip("\\"), found.group(3)
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body):
            connections[pin] = [net_name(part) for part in split_concat(expression)]
        instances.append((cell, name, connections))

    loads, drivers, cells = {}, {}, {}
    for cell, name, connections in instances:
        base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)
        cells[name] = base
        directions = pins.get(base, {})
        for pin, nets in connections.items():
            for net in nets:
                if net is None:
                    continue
                net = root(net)
                if directions.get(pin) == "output":
                    drivers.setdefault(net, []).append((name, pin))
                else:
                    loads.setdefault(net, []).append((name, pin))
    return loads, drivers, cells, root


def single_stage(base, directions):
    inputs = [p for p, d in directions.items() if d == "input"]
    outputs = [p for p, d in directions.items() if d == "output"]
    if len(inputs) == 1 and len(outputs) == 1 and re.match(r"(BUF|INV|HB|CKINV)", base):
        return inputs[0], outputs[0], base.startswith(("INV", "CKINV"))
    return None


def trace(netlist, module, settings, kit):
    pins = cell_pins(kit)
    loads, drivers, cells, root = read_netlist(netlist, module, pins)
    scan_in, scan_out = settings["scan_in_port"], settings["scan_out_port"]
    chain_list = tcl_list(settings["scan_chains"])
    outputs_of = {}
    for net, members in drivers.items():
        for inst, pin in members:
            outputs_of[(inst, pin)] = net
    chains, problems, chained = [], [], set()
    positions = {}

    # Successors of a net: scan inputs and scan_out bits, through buffers and inverters
    def successors(net):
        found, seen, todo = [], set(), [(net, 0)]
        while todo:
            current, inverted = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for name in [current] + [n for n in alias_names.get(current, [])]:
                if re.fullmatch(rf"{re.escape(scan_out)}\[(\d+)\]", name):
                    found.append(("PORT", name, inverted))
            for inst, pin in loads.get(current, []):
                base = cells[inst]
                directions = pins.get(base, {})
                if "SI" in directions and pin == "SI":
                    found.append((inst, pin, inverted))
                    continue
                stage = single_stage(base, directions)
                if stage and pin == stage[0] and (inst, stage[1]) in outputs_of:
                    todo.append((outputs_of[(inst, stage[1])], inverted ^ stage[2]))
        return found

    # Port bits that share a net through assigns
    alias_names = {}
    for index in range(0, 4096):
        name = f"{scan_out}[{index}]"
        net = root(name)
        if net != name:
            alias_names.setdefault(net, []).append(name)

    for i in range(0, len(chain_list), 2):
        clock = chain_list[i]
        for index in [int(v) for v in tcl_list(chain_list[i + 1])]:
            start = root(f"{scan_in}[{index}]")
            length, inverted, end, problem, current, members = 0, 0, None, None, start, []
            if start not in loads:
                problem = f"{scan_in}[{index}] drives nothing"
            while problem is None:
                found = successors(current)
                if len(found) != 1:
                    problem = f"{len(found)} successors after {members[-1] if members else scan_in + f'[{index}]'}"
                    break
                inst, pin, stage_inverted = found[0]
                inverted ^= stage_inverted
                if inst == "PORT":
                    end = pin
                    break
                if inst in chained:
                    problem = f"{inst} reached twice"
                    break
                chained.add(inst)
                members.append(inst)
                length += 1
                directions = pins[cells[inst]]
                if "QN" in directions:
                    inverted ^= 1
                    current = outputs_of.get((inst, "QN"))
                else:
                    current = outputs_of.get((inst, "Q"))
                if current is None:
                    problem = f"{inst} drives nothing"
            expected = f"{scan_out}[{index}]"
            if problem is None and end != expected:
                problem = f"ends at {end}, not {expected}"
            if problem:
                problems.append(f"chain {index} on {clock}: {problem}")
            chains.append({"index": index, "clock": clock, "length": length, "inverts": inverted,
                           "end": end, "problem": problem, "first": members[:1], "last": members[-1:]})
            for position, name in enumerate(members):
                positions[name] = (index, position, members[position + 1] if position + 1 < len(members) else end)

    # Every flop and latch is on a chain, scan flop or not. One off every chain
    # is allowed only as an unused spare: each of its inputs, clock included,
    # is driven by a tie cell and nothing else, so it holds no state that a
    # scan test would have to reach.
    scan_flops = {name for name, base in cells.items() if base in storage_cells}
    inputs_of = {}
    for net, members in loads.items():
        for inst, pin in members:
            inputs_of.setdefault(inst, []).append(net)
    tied, left_out = [], []
    for name in sorted(scan_flops - chained):
        directions = pins.get(cells[name], {})
        wanted = [p for p, d in directions.items() if d == "input"]
        nets = inputs_of.get(name, [])
        by_tie = all(drivers.get(net) and all(re.match(r"TIE(LO|HI)", cells[d]) for d, _ in drivers[net])
                     for net in nets)
        if name.startswith("spare_") and nets and len(nets) >= len(wanted) and by_tie:
            tied.append(name)
        else:
            left_out.append(name)
    # Synchronizer first stages, each just ahead of its second stage: the flop
    # whose data input the first stage drives, through buffers and inverters
    def second_stages(name):
        found, todo, seen = [], [outputs_of.get((name, "QN")) or outputs_of.get((name, "Q"))], set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                base = cells[inst]
                stage = single_stage(base, pins.get(base, {}))
                if base_is_storage(base) and pin == "D":
                    found.append(inst)
                elif stage and pin == stage[0]:
                    todo.append(outputs_of.get((inst, stage[1])))
        return sorted(found)

    first_stages = []
    for pattern in tcl_list(settings.get("scan_sync_first", "{}")):
        matched = sorted(name for name in cells if fnmatch.fnmatchcase(name, pattern) and base_is_storage(cells[name]))
        if not matched:
            problems.append(f"no flop matches the synchronizer first stage pattern {pattern}")
        for name in matched:
            if name not in positions:
                first_stages.append(f"{name} in no chain")
                continue
            index, position, following = positions[name]
            first_stages.append(f"{name} on chain {index} at {position + 1}, ahead of {following}")
            second = second_stages(name)
            if [following] != second:
                problems.append(f"synchronizer first stage {name} stands ahead of {following}, not of its "
                                f"second stage {' '.join(second) or '(none found)'}")
    if left_out:
        problems.append(f"{len(left_out)} flops in no chain, such as "
                        + " ".join(f"{name} ({cells[name]})" for name in left_out[:3]))
    return chains, problems, len(scan_flops), len(tied), first_stages


def base_is_storage(base):
    return base in storage_cells


def write_include(chains, path, netlist):
    lengths = ", ".join(str(c["length"]) for c in chains)
    inverts = ", ".join(f"1'b{c['inverts']}" for c in chains)
    indices = ", ".join(str(c["index"]) for c in chains)
    pathlib.Path(path).write_text("\n".join([
        f"// Generated by scripts/scan_chains.py from {netlist}, do not edit",
        f"localparam int CHAIN_COUNT = {len(chains)};",
        f"localparam int CHAIN_INDEX [CHAIN_COUNT] = '{{{indices}}};",
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};",
        f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};",
        "",
    ]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--settings", required=True, help="the level's layout settings, for the chain ports")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--include", required=True, help="SystemVerilog include written for the testbench")
    parser.add_argument("--json", help="the traced chains in full")
    args = parser.parse_args()

    try:
        chains, problems, flops, tied, first_stages = trace(args.netlist, args.module, read_settings(args.settings),
                                                           args.kit)
    except (TraceError, KeyError, OSError) as error:
        print(f"scan_chains: cannot trace: {error}")
        return 2
    for chain in chains:
        print(f"scan_chains: chain {chain['index']} on {chain['clock']}: {chain['length']} flops, "
              f"{'inverting' if chain['inverts'] else 'not inverting'}, to {chain['end']}"
              + (f" ({chain['problem']})" if chain["problem"] else ""))
    print(f"scan_chains: {flops} flops, {sum(c['length'] for c in chains)} in the traced chains, "
          f"{tied} unused spares off the chains with every input tied")
    for line in first_stages:
        print(f"scan_chains: synchronizer first stage {line}")
    if args.json:
        pathlib.Path(args.json).write_text(json.dumps({"netlist": args.netlist, "chains": chains,
                                                       "problems": problems}, indent=1))
    if problems or not chains:
        for problem in problems or ["no chains"]:
            print(f"scan_chains: FAIL {problem}")
        return 1
    write_include(chains, args.include, args.netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
