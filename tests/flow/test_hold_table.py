#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile

from test_measure_common import ROOT, Expectations

CASES = os.path.join(ROOT, "tests", "flow", "hold_table_reports.txt")


def unpack(folder):
    """Writes the reports bundled in the case file, each after a line '==> NAME <=='."""
    with open(CASES) as handle:
        text = handle.read()
    parts = re.split(r"^==> (\S+) <==\n", text, flags=re.MULTILINE)
    if len(parts) < 3 or parts[0].strip():
        raise RuntimeError(f"{CASES} holds no reports")
    for name, body in zip(parts[1::2], parts[2::2]):
        with open(os.path.join(folder, name), "w") as out:
            out.write(body)


def edit(folder, name, old, new):
    path = os.path.join(folder, name)
    with open(path) as handle:
        text = handle.read()
    if old not in text:
        raise RuntimeError(f"{name} has no '{old.strip()}' to change")
    with open(path, "w") as handle:
        handle.write(text.replace(old, new, 1))


def drop(folder, name, first, last=None):
    """Removes the lines from the one that starts with first to the one that starts with last."""
    path = os.path.join(folder, name)
    with open(path) as handle:
        lines = handle.readlines()
    starts = [number for number, line in enumerate(lines) if line.startswith(first)]
    if not starts:
        raise RuntimeError(f"{name} has no line '{first}'")
    end = starts[0]
    if last is not None:
        end = next(number for number in range(starts[0], len(lines)) if lines[number].startswith(last))
    with open(path, "w") as handle:
        handle.writelines(lines[:starts[0]] + lines[end + 1:])


def recount(folder, name, counts):
    """Adds to the buffer count of class rows, e.g. {"scan": 1, "other": -1}."""
    path = os.path.join(folder, name)
    with open(path) as handle:
        text = handle.read()
    for label, step in counts.items():
        pattern = rf"^({re.escape(label)}\s+)(\d+)"
        if not re.search(pattern, text, flags=re.MULTILINE):
            raise RuntimeError(f"{name} has no {label} row")
        text = re.sub(pattern, lambda match: f"{match.group(1)}{int(match.group(2)) + step}", text, count=1,
                      flags=re.MULTILINE)
    with open(path, "w") as handle:
        handle.write(text)


def run_table(folder, run="run 0, commit 0000000"):
    output = os.path.join(folder, "hold_table.rst")
    with open(output, "w") as handle:
        handle.write("earlier page\n")
    command = [sys.executable, os.path.join(ROOT, "scripts", "hold_table.py"), "--reports",
               os.path.join(folder, "reports"), "--run", run, "--output", output]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    with open(output) as handle:
        page = handle.read()
    return result.returncode, result.stdout + result.stderr + page


def case(checks, label, code, words, change=None, run="run 0, commit 0000000"):
    with tempfile.TemporaryDirectory() as folder:
        reports = os.path.join(folder, "reports")
        os.mkdir(reports)
        unpack(reports)
        if change:
            change(reports)
        outcome = run_table(folder, run)
        if code != 0 and "earlier page" not in outcome[1]:
            outcome = (outcome[0], outcome[1] + "\nthe page was overwritten")
        checks.expect(label, outcome, code, words)


def main():
    checks = Expectations()
    case(checks, "reports of both levels", 0,
         ["run 0, commit 0000000", "Hold buffers of lane by path class", "Hold buffers of creekbed by path class",
          "lane-core crossings", "Worst hold slack of creekbed by path class", "TT shift",
          "Worst slack of creekbed per clock", "eth_clk", "Worst slack of creekbed across the lane-core crossings",
          "core to lane", "no check at 8", "403.4", "93.8"])
    case(checks, "missing report", 2, ["lane_hold_TT_shift.rpt is missing", "earlier page"],
         lambda folder: os.remove(os.path.join(folder, "lane_hold_TT_shift.rpt")))
    case(checks, "missing flat run at TT", 2, ["creekbed_flat_TT_func.rpt is missing", "earlier page"],
         lambda folder: os.remove(os.path.join(folder, "creekbed_flat_TT_func.rpt")))
    case(checks, "report of a run that could not measure", 2, ["holds no measurement", "earlier page"],
         lambda folder: open(os.path.join(folder, "creekbed_hold_FF_func.rpt"), "w").write("ERROR cannot read x\n"))
    case(checks, "class section missing", 2, ["lacks the class section", "earlier page"],
         lambda folder: drop(folder, "lane_hold_SS_func.rpt", "hold buffers of lane by class", "several classes"))
    case(checks, "slack row missing", 2, ["no slack for scan inputs", "earlier page"],
         lambda folder: drop(folder, "creekbed_hold_TT_func.rpt", "scan inputs"))
    case(checks, "unparsed line", 2, ["unparsed line", "earlier page"],
         lambda folder: edit(folder, "lane_timing_FF_shift.rpt", "scan_clk     hold", "scan_clk     hold    n/a\nscan_clk     hold"))
    case(checks, "classes that do not add up", 2, ["add up to", "earlier page"],
         lambda folder: recount(folder, "lane_hold_SS_func.rpt", {"other": 1}))
    case(checks, "classes that differ between corners", 2, ["differ between SS and FF", "earlier page"],
         lambda folder: recount(folder, "creekbed_hold_FF_func.rpt", {"scan": 1, "other": -1}))
    case(checks, "report of another corner", 2, ["not lane TT func", "earlier page"],
         lambda folder: edit(folder, "lane_hold_TT_func.rpt", " at TT in", " at SS in"))
    case(checks, "crossing row missing", 2, ["no crossing row for core to lane hold", "earlier page"],
         lambda folder: drop(folder, "creekbed_flat_TT_func.rpt", "core to lane   hold"))
    case(checks, "crossing said to have no paths at 8 endpoints", 2, ["does not fit 0 of 8", "earlier page"],
         lambda folder: edit(folder, "creekbed_flat_FF_func.rpt", "no check", "no paths"))
    case(checks, "crossing with more checked endpoints than found", 2, ["does not fit", "earlier page"],
         lambda folder: edit(folder, "creekbed_flat_SS_func.rpt", "560       560", "561       560"))
    case(checks, "crossing row of another form", 2, ["unparsed line", "earlier page"],
         lambda folder: edit(folder, "lane_timing_SS_func.rpt", "lane to core   hold", "lane to eth    hold"))
    case(checks, "no run named", 2, ["HOLD_TABLE_RUN", "earlier page"], run="")
    return checks.result()


if __name__ == "__main__":
    sys.exit(main())
