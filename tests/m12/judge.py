#!/usr/bin/env python3
"""Judges the top bench's runs at M = 12 against the specification's figures for that M.

The top bench's latency check without contention holds the M = 4 figure, 91 cycles from z to the first beat.
The specification (section Other values of M) gives 130 cycles at M = 12. A run passes here when its run set
passed it, or when it failed with nothing but that check's errors, each at most the M = 12 figure. Every line
of a failed run's log that speaks of an error, a failure, a fatal stop or an assertion must be one of those
errors, the bench's closing count of them, or the simulator's closing report of that count (given by the build
as a regular expression); any other such line, a missing log, summary or count, or more errors than the bench
prints, fails the run.

A run set's folder holds runs.txt (one run's plusargs a line), summary.txt (a header, one line a run with its
name first and its result, and a closing total) and NAME.log for each run.
"""

import argparse
import re
import sys
from pathlib import Path

# The bench prints its first 40 errors only
PRINTED_ERRORS = 40
LATENCY_ERROR = re.compile(
    r"^\[[0-9.]+ ns, clk cycle \d+\] ERROR vector \d+ took (\d+) cycles from z to its first beat without "
    r"contention, the limit is (\d+)$")
BENCH_ERROR = re.compile(r"^\[[0-9.]+ ns, clk cycle \d+\] ERROR ")
SUMMARY = re.compile(r"^SUMMARY test=\S+ case=\S+ vectors_checked=(\d+) .* latency_free=(\d+) \((\d+) vectors\) "
                     r"latency_any=\d+ errors=(\d+)$")
BENCH_FAIL = re.compile(r"^BENCH FAIL \((\d+) errors\)$")
ALARM = re.compile(r"error|fail|fatal|assert", re.IGNORECASE)


def judge_failed(log, latency, trailer):
    """None when the run failed only the M = 4 latency limit within the M = 12 figure, else the reason."""
    try:
        lines = log.read_text(errors="replace").splitlines()
    except OSError as error:
        return f"no log: {error}"
    latencies = []
    counts = []
    summaries = []
    for number, line in enumerate(lines, 1):
        found = LATENCY_ERROR.match(line)
        if found:
            latencies.append(int(found.group(1)))
            continue
        found = SUMMARY.match(line)
        if found:
            summaries.append(found)
            continue
        found = BENCH_FAIL.match(line)
        if found:
            counts.append(int(found.group(1)))
            continue
        if trailer.search(line):
            continue
        if BENCH_ERROR.match(line) or ALARM.search(line):
            return f"line {number}: {line.strip()}"
    if len(summaries) != 1:
        return f"{len(summaries)} SUMMARY lines, one expected"
    if len(counts) != 1:
        return f"{len(counts)} BENCH FAIL lines, one expected"
    vectors, free_max, free_count, errors = (int(summaries[0].group(i)) for i in range(1, 5))
    if vectors == 0:
        return "no vector checked"
    if counts[0] != errors:
        return f"BENCH FAIL counts {counts[0]} errors, SUMMARY {errors}"
    if errors > PRINTED_ERRORS:
        return f"{errors} errors, more than the {PRINTED_ERRORS} that the bench prints"
    if len(latencies) != errors:
        return f"{errors} errors, of which {len(latencies)} are the latency check's"
    if not latencies:
        return "failed with no error of the bench"
    worst = max(latencies + [free_max])
    if worst > latency:
        return f"{worst} cycles from z to the first beat without contention, more than {latency} at M = 12"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--runs", type=Path, required=True, help="the run set's log folder")
    parser.add_argument("--latency", type=int, required=True,
                        help="the specification's cycles from z to the first beat without contention at M = 12")
    parser.add_argument("--trailer", required=True,
                        help="regular expression of the lines that the simulator adds after the bench's count")
    parser.add_argument("--name", default="bench-top-m12")
    arguments = parser.parse_args()
    name = arguments.name
    trailer = re.compile(arguments.trailer)

    try:
        runs = [line for line in (arguments.runs / "runs.txt").read_text().splitlines() if line.strip()]
        summary = (arguments.runs / "summary.txt").read_text().splitlines()
    except OSError as error:
        print(f"{name}: FAIL, {error}")
        return 1
    if not runs:
        print(f"{name}: FAIL, no runs in {arguments.runs / 'runs.txt'}")
        return 1
    if len(summary) != len(runs) + 2 or not summary[0].startswith("run ") or not summary[-1].startswith("total "):
        print(f"{name}: FAIL, {arguments.runs / 'summary.txt'} has {len(summary)} lines for {len(runs)} runs")
        return 1

    passed = within = failed = 0
    worst = 0
    for line in summary[1:-1]:
        fields = line.split()
        if len(fields) < 3:
            print(f"{name}: FAIL, unread summary line: {line}")
            return 1
        run = fields[0]
        if fields[2] == "pass":
            passed += 1
            print(f"{name}: {run}: pass")
            continue
        if fields[2:4] != ["FAIL", "(exit"]:
            print(f"{name}: FAIL, unread summary line: {line}")
            return 1
        log = arguments.runs / f"{run}.log"
        reason = judge_failed(log, arguments.latency, trailer)
        if reason is None:
            cycles = max(int(m.group(1)) for m in map(LATENCY_ERROR.match, log.read_text().splitlines()) if m)
            worst = max(worst, cycles)
            within += 1
            print(f"{name}: {run}: failed the bench's M = 4 latency limit only, at {cycles} cycles, "
                  f"within {arguments.latency} at M = 12")
        else:
            failed += 1
            print(f"{name}: {run}: FAIL, {reason}")

    print(f"{name}: {len(runs)} runs: {passed} passed, {within} within the M = 12 latency"
          f"{f' (at most {worst} cycles)' if within else ''}, {failed} failed")
    if failed:
        print(f"{name}: FAIL")
        return 1
    print(f"{name}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
