#!/usr/bin/env python3
"""Passes on a decided difference of two designs at the expected points alone."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report_json of the run")
    parser.add_argument("--status", type=int, required=True, help="exit code of the run")
    parser.add_argument("--expect", nargs="+", required=True, help="points that must differ")
    args = parser.parse_args()

    try:
        with open(args.report) as source:
            report = json.load(source)
        verdict = report["verdict"]
        comparison = report["comparison"]
        differences = comparison["differences"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"differences: no readable report in {args.report} ({error})")
        return 1

    print(f"verdict {verdict} (exit {args.status}): {report.get('why', '')}")

    # Exit 1 is a decided difference. Exit 2 is a time-out or no answer, and
    # must never count as the failure that this target expects.
    if args.status != 1 or verdict != "NOT-EQUIVALENT":
        print("differences: the run did not decide that the designs differ")
        return 1
    if not differences:
        print("differences: the report names no differing point")
        return 1

    unexpected = []
    for difference in differences:
        point = difference.get("golden", "")
        print(f"differs {point} (candidate {difference.get('candidate', '')}) "
              f"after {difference.get('frames', '?')} frames")
        if point not in args.expect:
            unexpected.append(point)
    if comparison.get("differences_truncated"):
        print("note: the tool reports the first differing points only")

    if unexpected:
        print("differences: unexpected points differ: " + ", ".join(unexpected))
        return 1
    print("differences: pass, the designs differ at the expected points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
