#!/usr/bin/env python3
"""Runs one run of the testbench on a gate-level netlist, with the kit's cell models and no
delays, from several start states of the netlist's registers and memories, and checks each run's
log as the bench reports: a BENCH PASS line with nothing of the bench's after it, no BENCH FAIL
and no error.

The bench is built once (--build), and each start state is a run of that build of its own
(--run, then the start's own arguments, then the bench's plusargs), logged in the output
folder. A start is given as NAME=ARGUMENTS."""
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import used_cells, write_cell_models  # noqa: E402

# words that fail a run wherever they stand in its log
FAIL_WORDS = re.compile(r"BENCH FAIL|\$error|\berror\b|assertion|fatal|segmentation|abort", re.I)


def judge(log_path):
    """Returns None for a passing run, else the reason."""
    if not os.path.exists(log_path):
        return "no log"
    lines = [line.rstrip() for line in open(log_path, errors="replace")]
    failing = [line for line in lines if FAIL_WORDS.search(line)]
    if failing:
        return f"the log reports: {failing[0][:200]}"
    printed = [line for line in lines if line.strip()]
    passes = [index for index, line in enumerate(printed) if line.strip() == "BENCH PASS"]
    if not passes:
        return "the bench printed no BENCH PASS"
    # the simulator adds its own closing lines, each starting with '- '; nothing of the bench's
    # may follow the verdict
    trailing = [line for line in printed[passes[-1] + 1:] if not line.startswith("- ")]
    if trailing:
        return f"BENCH PASS is not the bench's last line ({trailing[0][:200]})"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dut", required=True, help="the netlist's top module")
    parser.add_argument("--netlist", action="append", required=True,
                        help="the level's netlist, then those of its partitions")
    parser.add_argument("--model", action="append", default=[], help="a macro's simulation model")
    parser.add_argument("--cells", default=os.path.join(os.environ.get(
        "PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "verilog", "stdcell"))
    parser.add_argument("--bench", required=True, help="the testbench file")
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--plusargs", required=True, help="the run's plusargs, as one string")
    parser.add_argument("--design", help="the design file, whose first clock's period is passed last "
                        "as +period_ns, as for the bench's other runs")
    parser.add_argument("--start", action="append", required=True, metavar="NAME=ARGUMENTS",
                        help="a start state and the run's arguments that give it")
    parser.add_argument("--workdir", required=True,
                        help="the folder that the bench runs in (its case paths count from there)")
    parser.add_argument("--build", required=True,
                        help="the build's command line, with {top}, {files} and {obj}")
    parser.add_argument("--run", required=True, help="a run's command line, with {top} and {obj}")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and for a run")
    parser.add_argument("--jobs", type=int, default=1, help="runs side by side")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = os.path.abspath(args.out)
    os.makedirs(folder, exist_ok=True)
    starts = []
    for item in args.start:
        name, equals, arguments = item.partition("=")
        if not equals or not re.fullmatch(r"\w+", name) or name in [start[0] for start in starts]:
            sys.exit(f"gate_bench: bad start {item}")
        starts.append((name, shlex.split(arguments)))
    for path in args.netlist + args.model + [args.bench]:
        if not os.path.isfile(path):
            sys.exit(f"gate_bench: FAIL, {path} is missing")
    plusargs = shlex.split(args.plusargs)
    if args.design:
        with open(args.design) as handle:
            clocks = json.load(handle).get("clocks") or []
        if not clocks or not clocks[0].get("period_ns"):
            sys.exit(f"gate_bench: FAIL, {args.design} names no clock period")
        plusargs.append(f"+period_ns={clocks[0]['period_ns']}")

    cell_models = os.path.join(folder, "cells.v")
    write_cell_models(args.cells, used_cells(args.netlist), cell_models)
    files = os.path.join(folder, "files.f")
    with open(files, "w") as out:
        for path in [cell_models] + args.model + args.netlist + [args.bench]:
            out.write(os.path.abspath(path) + "\n")

    obj = os.path.join(folder, "obj")
    build_log = os.path.join(folder, "build.log")
    command = shlex.split(args.build.format(top=args.bench_top, files=files, obj=obj))
    with open(build_log + ".cmd", "w") as out:
        out.write(f"cd {shlex.quote(folder)} && {shlex.join(command)}\n")
    try:
        with open(build_log, "w") as out:
            result = subprocess.run(command, cwd=folder, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"gate_bench: FAIL, the build took more than {args.timeout} s (log {build_log})")
    except OSError as error:
        sys.exit(f"gate_bench: FAIL, the build did not start: {error}")
    if result.returncode != 0:
        tail = open(build_log, errors="replace").read().splitlines()[-20:]
        sys.exit("\n".join(tail) + f"\ngate_bench: FAIL, the build exited with {result.returncode} "
                 f"(log {build_log})")

    def run(start):
        name, arguments = start
        log = os.path.join(folder, f"run_{name}.log")
        if os.path.exists(log):
            os.remove(log)
        command = shlex.split(args.run.format(top=args.bench_top, obj=obj)) + arguments + plusargs
        with open(log + ".cmd", "w") as out:
            out.write(f"cd {shlex.quote(os.path.abspath(args.workdir))} && {shlex.join(command)}\n")
        try:
            with open(log, "w") as out:
                result = subprocess.run(command, cwd=args.workdir, stdout=out,
                                        stderr=subprocess.STDOUT, timeout=args.timeout)
            reason = judge(log)
            if reason is None and result.returncode != 0:
                reason = f"the run exited with {result.returncode}"
        except subprocess.TimeoutExpired:
            reason = f"the run took more than {args.timeout} s"
        except OSError as error:
            reason = f"the run did not start: {error}"
        text = open(log, errors="replace").read() if os.path.exists(log) else ""
        frames = re.findall(r"(\d+) frames checked", text)
        return name, log, reason, frames

    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, log, reason, frames in pool.map(run, starts):
            if reason:
                failures += 1
                print(f"start {name}: FAIL, {reason} (log {log})")
            else:
                print(f"start {name}: BENCH PASS{f', {frames[-1]} frames checked' if frames else ''} "
                      f"(log {log})")
    if failures:
        sys.exit(f"gate_bench: FAIL, {failures} of {len(starts)} starts of {args.plusargs}")
    print(f"gate_bench: PASS, {len(starts)} starts of {args.plusargs} on {args.netlist[0]}")


if __name__ == "__main__":
    main()
