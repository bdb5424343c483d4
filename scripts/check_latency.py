#!/usr/bin/env python3
"""Judge the log of the latency monitor's workload run."""

import argparse
import re
import sys

SUMMARY = re.compile(r"^rb latency: (\d+) blocks of (\d+) lanes, each written (\d+) core cycles")
FIGURE = re.compile(r"^FIGURE rb_latency_cycles (\d+)\s*$")
ERROR = re.compile(r"^\s*(%?error\b|%?fatal\b|BENCH FAIL)|assertion fail", re.IGNORECASE)


def check(lines, blocks, lanes, limit):
    problems = []
    if not any(line.strip() == "BENCH PASS" for line in lines):
        problems.append("no BENCH PASS line")
    for number, line in enumerate(lines, 1):
        if ERROR.search(line):
            problems.append(f"line {number}: {line.strip()}")

    # the monitor's summary comes after the bench's last line
    summaries = [(n, SUMMARY.match(line)) for n, line in enumerate(lines) if SUMMARY.match(line)]
    if len(summaries) != 1:
        problems.append(f"{len(summaries)} monitor summaries, expected exactly one")
        return problems, None
    where, summary = summaries[0]
    measured, seen_lanes, latency = (int(value) for value in summary.groups())
    if measured != blocks:
        problems.append(f"{measured} blocks measured, the workload has {blocks}")
    if seen_lanes != lanes:
        problems.append(f"{seen_lanes} lanes bound, the design has {lanes}")
    if latency > limit:
        problems.append(f"latency {latency} core cycles, over {limit}")

    figures = [FIGURE.match(line) for line in lines[where + 1:] if FIGURE.match(line)]
    if len(figures) != 1 or int(figures[0].group(1)) != latency:
        problems.append("no single FIGURE rb_latency_cycles after the summary that equals it")
    return problems, latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--blocks", type=int, required=True)
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--limit", type=int, default=18)
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"check_latency: FAIL, {error}")
        return 2

    problems, latency = check(lines, args.blocks, args.lanes, args.limit)
    for problem in problems[:10]:
        print(f"check_latency: {problem}")
    if len(problems) > 10:
        print(f"check_latency: {len(problems) - 10} more")
    if problems:
        print("check_latency: FAIL")
        return 1
    print(f"check_latency: PASS, {args.blocks} blocks, each {latency} core cycles (limit {args.limit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
