#!/usr/bin/env python3
"""Read the logs of the bus reset window run for events held from between hresetn falling and H0.

--carried LOG...  every log passed, and in one of them a held event set STATUS.list_emptied before the clear
--late LOG        the run failed, and a held event set the bit after a clear past its bound
"""
import argparse
import re
import sys

HCLK_NS = 2.5
HEADER = re.compile(r"^test bus_reset_window seed \d+: clk ([0-9.]+) ns, ")
HELD = re.compile(r"list-empty event at ([0-9.]+) ns: hresetn low, before the bus reset's first edge, held through it$")
LATE = re.compile(r"^\[([0-9.]+) ns, clk cycle \d+\] ERROR STATUS\.list_emptied reads 1 with no list-empty event "
                  r"since ([0-9.]+) ns that can reach it$")
RESET = re.compile(r"^bus reset window: offset -?\d+, bus reset from ([0-9.]+) to ([0-9.]+) ns, "
                   r"list_emptied first read 1 in read (-?\d+) after it, clear at ([0-9.]+) ns$")


def read_log(path):
    """The run's clk period, its bus resets (H0, release, first read of 1, clear, held events, late reads), its end"""
    with open(path) as log:
        lines = [line.rstrip("\n") for line in log]
    period = None
    resets = []
    held = []
    for line in lines:
        match = HEADER.match(line)
        if match:
            period = float(match.group(1))
            continue
        match = HELD.search(line)
        if match:
            held.append(float(match.group(1)))
            continue
        match = RESET.match(line)
        if match:
            start, end, first, clear = float(match.group(1)), float(match.group(2)), int(match.group(3)), float(match.group(4))
            resets.append({"start": start, "end": end, "first": first, "clear": clear,
                           "held": [event for event in held if event < start], "late": []})
            held = []
            continue
        match = LATE.match(line)
        if match and resets and abs(float(match.group(2)) - resets[-1]["clear"]) < 0.001:
            resets[-1]["late"].append(float(match.group(1)))
    ending = "pass" if lines and lines[-1] == "BENCH PASS" else "fail" if any(l.startswith("BENCH FAIL") for l in lines) else None
    return period, resets, ending


def carried(paths):
    found = 0
    for path in paths:
        period, resets, ending = read_log(path)
        if period is None or not resets:
            print(f"window-check: {path} has no header or no bus reset window line")
            return 1
        if ending != "pass":
            print(f"window-check: {path} does not end in BENCH PASS")
            return 1
        for reset in resets:
            if reset["held"] and reset["first"] >= 0:
                found += 1
                print(f"window-check: {path}: the event at {reset['held'][0]:.3f} ns, held through the bus reset from "
                      f"{reset['start']:.3f} to {reset['end']:.3f} ns, set the bit in read {reset['first']} after it, "
                      f"before the clear at {reset['clear']:.3f} ns")
    if not found:
        print(f"window-check: no held event set the bit in {len(paths)} passing runs")
        return 1
    return 0


def late(path):
    period, resets, ending = read_log(path)
    if period is None or not resets:
        print(f"window-check: {path} has no header or no bus reset window line")
        return 1
    if ending != "fail":
        print(f"window-check: {path} does not end in BENCH FAIL")
        return 1
    bound = 8 * HCLK_NS + 5 * period
    found = 0
    for reset in resets:
        if reset["held"] and reset["late"] and reset["clear"] >= reset["end"] + bound:
            found += 1
            print(f"window-check: the event at {reset['held'][0]:.3f} ns, held through the bus reset from "
                  f"{reset['start']:.3f} to {reset['end']:.3f} ns, set the bit after the clear at {reset['clear']:.3f} ns "
                  f"(read at {reset['late'][0]:.3f} ns), past its bound at {reset['end'] + bound:.3f} ns")
    if not found:
        print(f"window-check: no held event set the bit after the clear, in {len(resets)} bus resets")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--carried", nargs="+", metavar="LOG")
    mode.add_argument("--late", metavar="LOG")
    arguments = parser.parse_args()
    return carried(arguments.carried) if arguments.carried else late(arguments.late)


if __name__ == "__main__":
    sys.exit(main())
