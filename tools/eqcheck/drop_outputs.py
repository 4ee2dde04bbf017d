#!/usr/bin/env python3
"""Netlist copy with outputs of its top module made plain wires, for the scan job."""

import re
import sys

USAGE = "usage: drop_outputs.py NETLIST TOP OUTPUT [OUTPUT ...] > COPY"


def main():
    if len(sys.argv) < 4:
        sys.exit(USAGE)
    path, top, outputs = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(path) as source:
        text = source.read()

    # In functional mode the scan outputs carry the chain ends while the RTL
    # ties them low, so both designs lose these ports.
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_outputs: no module {top} in {path}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"drop_outputs: module {top} in {path} has no end")

    ports = [port.strip() for port in header.group(1).split(",")]
    for output in outputs:
        if ports.count(output) != 1:
            sys.exit(f"drop_outputs: {output} is not a port of {top}")
    kept = [port for port in ports if port not in outputs]
    new_header = f"module {top}(" + ", ".join(kept) + ");"

    body = text[header.end():body_end]
    for output in outputs:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(output) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + output + ";", body)
        if count != 1:
            sys.exit(f"drop_outputs: no single output declaration of {output} in {top}")

    sys.stdout.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
