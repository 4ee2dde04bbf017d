#!/usr/bin/env python3
"""The core clock's period as one setting: budgets that follow it, and no value derived from it by hand.

Three checks, each of which fails the run:
- budgets: each constraint file is read with stub commands (scripts/sdc_budgets.tcl)
  at the speed grade's period and at a probe period. The top's rst_n keeps a quarter
  of the period as its maximum input delay, and its minimum, in both modes, and both
  bounds move with the period.
- literals: no number in the constraints, the layout flow, the scripts, the tool
  files or the implementation's sign-off settings equals a multiple of an eighth of
  either speed grade's period (909 and 833 ps, in ps or ns), except the setting itself.
- descriptions: the designs' clk period equals the setting.
With --handoff, the top's hand-off SDCs of every mode and corner instead: rst_n's
resolved maximum input delay is a quarter of the period, and its minimum 0.
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys

# The specification's speed grades, in ps
GRADE_PERIODS = (909, 833)
GRADE_FILE = "constraints/grade.sdc"
# Ports whose budget is the same in every mode, by level
SAME_IN_EVERY_MODE = {"top": ["rst_n"]}
QUARTER_OF_PERIOD = {"top": ["rst_n"]}
MODES = ("func", "shift")
# Files searched for hand-derived values, and the suffixes read there
SEARCH = ("constraints", "flow", "scripts", "tools", "signoff", "Makefile")
SUFFIXES = {".sdc", ".tcl", ".py", ".mk", ".toml", ".yaml", ".yml", ".sh", ""}
# Locked limits state the specification's period itself
SKIP = re.compile(r"signoff/.*\.limits\.toml$|signoff/pending")
NUMBER = re.compile(r"(?<![\w.])(\d+\.\d+|\d+)(?![\w.])")


class CheckError(Exception):
    pass


def grade_period(root):
    text = (root / GRADE_FILE).read_text()
    match = re.search(r"^\s*set\s+::clk_period\s+([\d.]+)\s*$", text, re.M)
    if not match:
        raise CheckError(f"{GRADE_FILE} sets no ::clk_period")
    return float(match.group(1))


def budgets(root, sdc, period=None):
    command = ["tclsh", str(root / "scripts/sdc_budgets.tcl"), sdc] + ([str(period)] if period else [])
    result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=120)
    if result.returncode != 0:
        raise CheckError(f"{sdc}: {result.stderr.strip() or 'exit ' + str(result.returncode)}")
    found = {}
    for line in result.stdout.splitlines():
        parts = line.split()
        if len(parts) != 4:
            raise CheckError(f"{sdc}: unparsed line {line!r}")
        kind, side, value, obj = parts
        found.setdefault((kind, obj), {})[side] = float(value)
    return found


def check_budgets(root, period, report):
    probe = round(period * 1.25, 3)
    for level, ports in SAME_IN_EVERY_MODE.items():
        for at in (period, probe):
            values = {}
            for mode in MODES:
                sdc = f"constraints/mld_{level}_{mode}.sdc"
                found = budgets(root, sdc, None if at == period else at)
                for port in ports:
                    entry = found.get(("input", port))
                    if not entry or "MAX" not in entry or "MIN" not in entry:
                        report(False, f"{sdc} at {at} ps: {port} has no maximum and minimum input delay")
                        continue
                    values.setdefault(port, {})[mode] = entry
                    if port in QUARTER_OF_PERIOD.get(level, []):
                        quarter = at / 4.0
                        report(abs(entry["MAX"] - quarter) < 1e-6,
                               f"{sdc} at {at} ps: {port} maximum input delay {entry['MAX']:g} ps, "
                               f"a quarter of the period is {quarter:g}")
            for port, by_mode in values.items():
                if len(by_mode) == len(MODES):
                    same = all(by_mode[m] == by_mode[MODES[0]] for m in MODES)
                    report(same, f"mld_{level} at {at} ps: {port} input delays "
                                 + ", ".join(f"{m} {by_mode[m]['MAX']:g}/{by_mode[m]['MIN']:g}" for m in MODES)
                                 + (" are the same in every mode" if same else " differ between modes"))


def derived(value):
    for grade in GRADE_PERIODS:
        for unit in (1.0, 1e-3):
            for eighths in range(1, 17):
                target = grade * unit * eighths / 8
                if abs(value - target) <= 1e-9 * max(1.0, target):
                    return f"{eighths}/8 of {grade} ps" + (" in ns" if unit != 1.0 else "")
    return None


def code_lines(path):
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        stripped = line.strip()
        if stripped.startswith(("#", "//")):
            continue
        yield number, line.split(" #")[0] if path.suffix in {".sdc", ".tcl", ".mk", ""} else line


def check_literals(root, report, paths=None):
    files = []
    for entry in paths or SEARCH:
        base = root / entry
        if base.is_file():
            files.append(base)
        elif base.is_dir():
            files += [p for p in sorted(base.rglob("*")) if p.is_file() and p.suffix in SUFFIXES]
        else:
            raise CheckError(f"no {entry} to search")
    hits = 0
    for path in files:
        name = path.relative_to(root).as_posix()
        if SKIP.search(name) or name == "scripts/check_periods.py":
            continue
        for number, line in code_lines(path):
            for match in NUMBER.finditer(line):
                why = derived(float(match.group(1)))
                if why and not (name == GRADE_FILE and re.match(r"\s*set\s+::clk_period\s", line)):
                    hits += 1
                    report(False, f"{name}:{number}: {match.group(1)} is {why}, written by hand: {line.strip()}")
    report(hits == 0, f"{len(files)} files searched, {hits} values derived from a period by hand")


def check_descriptions(root, period, report):
    for path in sorted((root / "designs").glob("*.json")):
        clocks = json.loads(path.read_text()).get("clocks", [])
        core = [c for c in clocks if c.get("port") == "clk"]
        if not core:
            report(False, f"{path.name}: no clk clock")
            continue
        value = float(core[0]["period_ns"]) * 1000
        report(abs(value - period) < 1e-6, f"{path.name}: clk period {value:g} ps, the setting {period:g} ps")


def check_handoff(folder, period, report):
    """The hand-off SDCs of the top: rst_n's resolved delays in every mode and corner."""
    files = sorted(pathlib.Path(folder).glob("mld_top_*_*.sdc"))
    modes = {path.name.split("_")[2] for path in files}
    if not files or modes != set(MODES):
        raise CheckError(f"no hand-off SDCs of every mode of the top in {folder}")
    line_re = re.compile(r"^set_input_delay\s+([\d.]+)\s.*-(max|min)\b.*\[get_ports \{rst_n\}\]\s*$")
    seen = {}
    for path in files:
        found = {}
        for line in path.read_text().splitlines():
            match = line_re.match(line)
            if match:
                found.setdefault(match.group(2), []).append(float(match.group(1)))
        ok = sorted(found) == ["max", "min"] and all(len(v) == 1 for v in found.values())
        if not ok:
            report(False, f"{path.name}: rst_n has not one maximum and one minimum input delay ({found})")
            continue
        seen[path.name] = (found["max"][0], found["min"][0])
        report(abs(found["max"][0] - period / 4.0) < 1e-3 and found["min"][0] == 0.0,
               f"{path.name}: rst_n {found['max'][0]:g}/{found['min'][0]:g} ps, a quarter of the period is "
               f"{period / 4.0:g}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--root", default=".", help="the project's root (a planted copy for the plant test)")
    parser.add_argument("--handoff", help="a folder of the top's hand-off SDCs, checked in place of the sources")
    args = parser.parse_args()
    root = pathlib.Path(args.root).resolve()
    failures = []

    def report(ok, text):
        print(f"check-periods: {'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            failures.append(text)

    try:
        period = grade_period(root)
        print(f"check-periods: the speed grade's period is {period:g} ps ({GRADE_FILE})")
        if args.handoff:
            check_handoff(args.handoff, period, report)
        else:
            check_budgets(root, period, report)
            check_literals(root, report)
            check_descriptions(root, period, report)
    except (CheckError, OSError, subprocess.SubprocessError, ValueError, KeyError) as error:
        print(f"check-periods: FAIL cannot check: {error}")
        return 2
    print(f"check-periods: {'FAIL, ' + str(len(failures)) + ' faults' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
