#!/usr/bin/env python3
"""Static IR drop of each level and of the two stacked, against the split of the limit."""

import argparse
import csv
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
SUPPLY = re.compile(r"^Supply voltage\s*:\s*([0-9.eE+-]+)\s*V\s*$")


class SplitError(Exception):
    pass


def supply_volts(log):
    if not log.is_file():
        raise SplitError(f"missing {log}")
    for line in log.read_text(errors="replace").splitlines():
        match = SUPPLY.match(line.strip())
        if match:
            return float(match.group(1))
    raise SplitError(f"no supply voltage line in {log}")


def drops(table, net, supply):
    """Worst drop over all pins, and the worst at each instance, in volts."""
    if not table.is_file():
        raise SplitError(f"missing {table}")
    worst = 0.0
    by_instance = {}
    rows = 0
    with table.open(newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "Terminal", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise SplitError(f"{table} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise SplitError(f"{table} line {reader.line_num}: no voltage") from None
            # VDD drops from the supply, VSS bounces up from ground
            drop = supply - volts if net == "VDD" else volts
            rows += 1
            worst = max(worst, drop)
            name = row["Instance"]
            by_instance[name] = max(by_instance.get(name, 0.0), drop)
    if rows == 0:
        raise SplitError(f"{table} has no pins")
    return worst, by_instance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", type=Path, required=True, help="tile sign-off ir folder")
    parser.add_argument("--top", type=Path, required=True, help="top sign-off ir folder")
    parser.add_argument("--tile-pattern", default=r"^u_tile[0-7]$", help="tile instances in the top")
    parser.add_argument("--tile-limit", type=float, default=1.0, help="percent")
    parser.add_argument("--top-limit", type=float, default=2.0, help="percent")
    parser.add_argument("--total-limit", type=float, default=3.0, help="percent")
    parser.add_argument("--out", type=Path, help="report file")
    args = parser.parse_args()

    tiles = re.compile(args.tile_pattern)
    lines = []
    failed = False
    try:
        # Both rails count against the supply of VDD
        supply = supply_volts(args.top / "VDD.log")
        if abs(supply_volts(args.tile / "VDD.log") - supply) > 1e-6:
            raise SplitError("the two runs analysed different supplies")
        if supply <= 0:
            raise SplitError(f"supply of {supply} V")
        for net in NETS:
            tile_worst, _ = drops(args.tile / f"{net}.voltage.csv", net, supply)
            top_worst, top_instances = drops(args.top / f"{net}.voltage.csv", net, supply)
            at_tiles = {name: drop for name, drop in top_instances.items() if tiles.match(name)}
            if not at_tiles:
                raise SplitError(f"{net}: no tile instance in the top's table")

            # A tile's cells see the top's drop at its pins plus the tile's own
            worst_tile = max(at_tiles, key=at_tiles.get)
            total = at_tiles[worst_tile] + tile_worst
            scale = 100.0 / supply
            rows = (
                ("tile", tile_worst * scale, args.tile_limit, "inside the tile, from its pins"),
                ("top", top_worst * scale, args.top_limit, "from the feed points, worst anywhere in the top"),
                ("top at tile pins", at_tiles[worst_tile] * scale, args.top_limit, f"worst at {worst_tile}"),
                ("stacked", total * scale, args.total_limit, f"{worst_tile} pins plus the tile's own"),
            )
            for name, percent, limit, where in rows:
                verdict = "ok" if percent <= limit else "OVER"
                failed |= percent > limit
                lines.append(f"{net:4} {name:17} {percent:6.3f}% {percent * supply * 10:7.2f} mV"
                             f"  limit {limit:.1f}%  {verdict:4}  {where}")
    except SplitError as error:
        lines.append(f"ir split: {error}")
        failed = True

    lines.append("IR SPLIT FAIL" if failed else "IR SPLIT PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
