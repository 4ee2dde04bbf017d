#!/usr/bin/env python3
"""Find, in a log of the bus reset window run, an event held from between hresetn falling and H0 that set
STATUS.list_emptied after the clear that follows the release by more than the bound."""
import re
import sys

HELD = re.compile(r"list-empty event at ([0-9.]+) ns: hresetn low, before the bus reset's first edge, held through it$")
LATE = re.compile(r"^\[([0-9.]+) ns, clk cycle \d+\] ERROR STATUS\.list_emptied reads 1 with no list-empty event "
                  r"since ([0-9.]+) ns that can reach it$")
RESET = re.compile(r"^bus reset window: offset -?\d+, bus reset from ([0-9.]+) to ([0-9.]+) ns, .*, clear at ([0-9.]+) ns$")


def main(path):
    with open(path) as log:
        lines = [line.rstrip("\n") for line in log]
    if not any(line.startswith("BENCH FAIL") for line in lines):
        print(f"window-check: {path} does not end in BENCH FAIL")
        return 1

    held = []
    current = None
    resets = 0
    found = []
    for line in lines:
        match = HELD.search(line)
        if match:
            held.append(float(match.group(1)))
            continue
        match = RESET.match(line)
        if match:
            resets += 1
            start, end, clear = (float(value) for value in match.groups())
            current = (start, end, clear, [event for event in held if event < start])
            held = []
            continue
        match = LATE.match(line)
        if match and current and current[3] and abs(float(match.group(2)) - current[2]) < 0.001:
            found.append((current, float(match.group(1))))
            current = None
    if resets == 0:
        print(f"window-check: no bus reset window line in {path}")
        return 1
    if not found:
        print(f"window-check: no event held from before H0 set the bit after the clear, in {resets} bus resets")
        return 1
    for (start, end, clear, events), read in found:
        print(f"window-check: the event at {events[0]:.3f} ns, held through the bus reset from {start:.3f} to "
              f"{end:.3f} ns, set the bit after the clear at {clear:.3f} ns (read at {read:.3f} ns), "
              f"beyond its bound of {end:.3f} ns + 8 hclk + 5 clk")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: window_check.py BENCH_LOG")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
