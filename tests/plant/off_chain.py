#!/usr/bin/env python3
"""Plant a flop off the scan chains in a flat netlist, as the top's flow left the synchronizers' first stages
up to release 2.1: the first stage goes back to the plain flop of its drive, without scan input and enable, and
its second stage takes the scan input that the first stage had, so every chain stays whole."""

import argparse
import pathlib
import re
import sys


def block(text, name):
    """Start and end of one instance statement, by its escaped name."""
    match = re.search(rf"^\s*(\w+)\s+\\{re.escape(name)}\s+\(.*?\);\s*$", text, re.S | re.M)
    if not match:
        raise SystemExit(f"off_chain: no instance {name}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--first", required=True, help="the synchronizer's first stage")
    parser.add_argument("--second", required=True, help="its second stage")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()
    text = pathlib.Path(args.netlist).read_text()

    first = block(text, args.first)
    statement = first.group(0)
    drive = re.match(r"\s*SDFHx(\d)_(ASAP7_75t_[A-Z]+)", statement)
    scan_in = re.search(r"\.SI\(([^()]*)\)", statement)
    if not drive or not scan_in or ".SE(" not in statement:
        raise SystemExit(f"off_chain: {args.first} is no scan flop with a scan input and enable")
    # The kit's plain flops with QN come in sizes 1 to 3: a larger scan flop
    # becomes the largest of them
    size = min(int(drive.group(1)), 3)
    plain = re.sub(r"SDFHx(\d)_", f"DFFHQNx{size}_", statement, count=1)
    plain = re.sub(r",?\s*\.(SE|SI)\([^()]*\)", "", plain)
    plain = plain.replace("(.CLK", "(.CLK", 1)
    if plain.count("(") != plain.count(")"):
        raise SystemExit(f"off_chain: {args.first} could not be rewritten")
    text = text[:first.start()] + plain + text[first.end():]

    second = block(text, args.second)
    statement = second.group(0)
    if not re.search(r"\.SI\([^()]*\)", statement):
        raise SystemExit(f"off_chain: {args.second} has no scan input")
    moved = re.sub(r"\.SI\([^()]*\)", f".SI({scan_in.group(1)})", statement, count=1)
    text = text[:second.start()] + moved + text[second.end():]

    pathlib.Path(args.out).write_text(text)
    print(f"off_chain: {args.first} is a plain DFFHQNx{size} off the chains, and {args.second} "
          f"shifts from {scan_in.group(1)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
