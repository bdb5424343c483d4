#!/usr/bin/env python3
"""Fail on router violations or negative slack in a routed stage's log unless signoff/pending lists them."""
import argparse
import re
import sys


def last_figure(text, pattern):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        return None
    return float(found[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        with open(args.log, errors="replace") as handle:
            text = handle.read()
        with open(args.pending) as handle:
            keys = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    except OSError as error:
        print(f"check_route: ERROR {error}")
        return 2

    figures = {
        "setup": last_figure(text, r"^worst slack max (\S+)"),
        "hold": last_figure(text, r"^worst slack min (\S+)"),
        "drc": last_figure(text, r"^router violations (\d+)"),
    }
    missing = [name for name, value in figures.items() if value is None]
    if missing:
        print(f"check_route: ERROR {args.log} reports no {', '.join(missing)} figure")
        return 2

    failures = 0
    for name, value in figures.items():
        bad = value > 0 if name == "drc" else value < 0
        key = f"{args.level}_route_{name}"
        if not bad:
            verdict = "ok"
        elif key in keys:
            verdict = f"listed in {args.pending} as {key}"
        else:
            verdict = "FAIL"
            failures += 1
        print(f"{args.level} {name} {value:g}: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
