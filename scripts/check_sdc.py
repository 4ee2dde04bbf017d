#!/usr/bin/env python3
"""Hand-off SDCs against the source SDCs, session by session, on the routed levels."""

import argparse
import csv
import os
import re
import sys

# SDC commands that a hand-off file may hold, and object queries inside them
COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups",
    "set_clock_gating_check", "set_input_delay", "set_output_delay", "set_load",
    "set_driving_cell", "set_input_transition", "set_timing_derate", "set_case_analysis",
    "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
    "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_units", "set_logic_zero", "set_logic_one", "set_sense", "group_path",
}
QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
    "get_lib_pins", "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}
FORBIDDEN = [
    (re.compile(r"\bsource\b"), "sources a file"),
    (re.compile(r"\benv\b|getenv"), "reads the environment"),
    (re.compile(r"arrival"), "calls an arrival helper"),
    (re.compile(r"\$"), "uses a variable"),
]


class CheckError(Exception):
    pass


def scan_sdc(path):
    """Faults of the text itself: anything but plain SDC commands with resolved values."""
    faults = []
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        return [f"{path} is missing or empty"]
    # Lines continued with a backslash count as one, under the number of the first
    joined = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if joined and joined[-1][1].endswith("\\"):
                joined[-1] = (joined[-1][0], joined[-1][1][:-1] + " " + line)
            else:
                joined.append((number, line))
    commands = 0
    for number, line in joined:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        # Object names, braced as the timer writes them, may hold $ and brackets
        bare = line
        while True:
            stripped = re.sub(r"\{[^{}]*\}", "{}", bare)
            if stripped == bare:
                break
            bare = stripped
        for pattern, reason in FORBIDDEN:
            if pattern.search(bare):
                faults.append(f"line {number} {reason}: {line[:100]}")
        if "signoff" in line:
            faults.append(f"line {number} names the sign-off installation: {line[:100]}")
        command = line.split()[0]
        if command not in COMMANDS:
            faults.append(f"line {number} is not a hand-off SDC command: {line[:100]}")
        for query in sorted(set(re.findall(r"\[\s*([^\s\]]+)", bare))):
            if query not in QUERIES:
                faults.append(f"line {number} calls {query}: {line[:100]}")
        commands += 1
    if commands == 0:
        faults.append(f"{path} holds no command")
    return faults


def read_figures(directory):
    path = os.path.join(directory, "figures.txt")
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    figures = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition(" ")
            figures[key] = value
    if figures.get("complete") != "1":
        raise CheckError(f"{directory}: the session did not complete")
    return figures


def read_ports(directory):
    path = os.path.join(directory, "ports.csv")
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        ports = {row["port"]: (row["setup_ps"], row["hold_ps"]) for row in csv.DictReader(handle)}
    if not ports:
        raise CheckError(f"{path}: no ports")
    return ports


def read_lines(directory, name):
    path = os.path.join(directory, name)
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.strip()]


def differ(reference, handoff, tolerance):
    if reference == "untimed" or handoff == "untimed":
        return reference != handoff
    return abs(float(reference) - float(handoff)) > tolerance


def compare_session(name, reference_root, check_root, handoff_sdc, tolerance):
    faults = []
    reference_dir = os.path.join(reference_root, name)
    check_dir = os.path.join(check_root, name)
    reference = read_figures(reference_dir)
    check = read_figures(check_dir)
    for key in ("level", "mode", "corner", "netlist", "spef"):
        if reference.get(key) != check.get(key):
            faults.append(f"{key} is {reference.get(key)} in the source session and {check.get(key)} in the check")
    if os.path.realpath(check.get("sdc", "")) != os.path.realpath(handoff_sdc):
        faults.append(f"the check session read {check.get('sdc')}, not {handoff_sdc}")
    if check.get("signoff_installation") != "hidden":
        faults.append("the check session could see the sign-off installation")
    for session, figures in (("source", reference), ("hand-off", check)):
        if figures.get("read_faults") != "0":
            faults.append(f"{figures.get('read_faults')} warnings or errors reading the {session} SDC")
    for key in ("setup_wns_ps", "hold_wns_ps"):
        if differ(reference[key], check[key], tolerance):
            faults.append(f"{key} {check[key]} against {reference[key]} from the source SDC")

    reference_ports = read_ports(reference_dir)
    check_ports = read_ports(check_dir)
    if set(reference_ports) != set(check_ports):
        faults.append(f"{len(set(reference_ports) ^ set(check_ports))} ports are timed in one session only")
    moved = []
    for port in sorted(set(reference_ports) & set(check_ports)):
        for index, kind in enumerate(("setup", "hold")):
            before = reference_ports[port][index]
            after = check_ports[port][index]
            if differ(before, after, tolerance):
                moved.append(f"{port} {kind} {after} against {before}")
    if moved:
        faults.append(f"{len(moved)} port slacks differ, such as " + "; ".join(moved[:4]))

    if read_lines(reference_dir, "check_setup.txt") != read_lines(check_dir, "check_setup.txt"):
        faults.append("check_setup reports differ between the sessions")
    summary = (f"setup {check['setup_wns_ps']} ps (source {reference['setup_wns_ps']}), "
               f"hold {check['hold_wns_ps']} ps (source {reference['hold_wns_ps']}), "
               f"{len(check_ports)} ports")
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="folder of the sessions that read the source SDCs")
    parser.add_argument("--check", required=True, help="folder of the sessions that read the hand-off SDCs")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off SDCs that were checked")
    parser.add_argument("--sessions", nargs="+", required=True, help="LEVEL_MODE_CORNER")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--make-status", type=int, default=0)
    arguments = parser.parse_args()

    lines = []
    passed = failed = 0
    for name in arguments.sessions:
        handoff_sdc = os.path.join(arguments.handoff, f"mld_{name}.sdc")
        faults = scan_sdc(handoff_sdc)
        try:
            timing_faults, summary = compare_session(name, arguments.reference, arguments.check, handoff_sdc,
                                                     arguments.tolerance)
            faults += timing_faults
        except (CheckError, KeyError, ValueError) as error:
            faults.append(f"cannot compare: {error}")
            summary = "not timed"
        if faults:
            failed += 1
            lines.append(f"FAIL {name}: {summary}")
            lines.extend(f"  {fault}" for fault in faults[:8])
            if len(faults) > 8:
                lines.append(f"  and {len(faults) - 8} more")
        else:
            passed += 1
            lines.append(f"pass {name}: {summary}")
    if arguments.make_status:
        lines.append(f"a session failed to run, see the logs in {arguments.check}")
        failed = max(failed, 1)
    lines.append(f"tolerance {arguments.tolerance} ps on every slack")
    lines.append(f"check-sdc: {passed} passed, {failed} failed")
    lines.append("SDC CHECK " + ("PASS" if failed == 0 and passed == len(arguments.sessions) else "FAIL"))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failed == 0 and passed == len(arguments.sessions) else 1


if __name__ == "__main__":
    sys.exit(main())
