#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from handoff_sdc import SDC_COMMANDS, liberty_argument, split_commands, words  # noqa: E402

SCRIPT = Path(__file__).with_name("check_handoff_sdc.tcl")
MESSAGE = re.compile(r"^\s*(\[?(WARNING|ERROR)\b|Warning\b|Error\b)", re.IGNORECASE)
UNCONSTRAINED = re.compile(r"There (?:is|are) (\d+) unconstrained endpoints?")


def plain_sdc_problems(path):
    # commands that only the flow's helper or a Tcl interpreter can run
    problems = []
    try:
        items = split_commands(path.read_text())
    except (OSError, UnicodeDecodeError, ValueError) as error:
        return [f"{path.name}: not readable ({error})"]
    for kind, command in items:
        if kind != "command":
            continue
        parts = words(command)
        if parts[0] not in SDC_COMMANDS:
            problems.append(f"{path.name}: {parts[0]} is no SDC command ({command.strip()[:60]})")
        bare = command
        while True:
            reduced = re.sub(r"\{[^{}]*\}", "", bare)
            if reduced == bare:
                break
            bare = reduced
        if "{*}" in command or re.search(r"\$\w", bare):
            problems.append(f"{path.name}: Tcl variable in {command.strip()[:60]}")
        if "at_mean_arrival" in command:
            problems.append(f"{path.name}: calls at_mean_arrival")
    return problems


def run_session(timer, environment, log, timeout):
    command = shlex.split(timer) + [str(SCRIPT)]
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return None, f"timed out after {timeout} s"
        except OSError as error:
            return None, f"cannot run {command[0]}: {error}"
    return result.returncode, Path(log).read_text(errors="replace")


class Timing:
    def __init__(self, label):
        self.label = label
        self.clocks = set()
        self.slack = {}
        self.unconstrained = None
        self.sdc_messages = []
        self.problems = []


def parse_session(label, code, text):
    timing = Timing(label)
    if code is None:
        timing.problems.append(f"{label}: {text}")
        return timing
    lines = text.splitlines()
    if "check_handoff_sdc: done" not in lines or code != 0:
        tail = " | ".join(line for line in lines[-4:] if line.strip())
        timing.problems.append(f"{label}: the timer exited with {code} before its report ({tail})")
        return timing
    section = None
    for line in lines:
        if line.startswith("check_handoff_sdc: read_sdc begin"):
            section = "sdc"
            continue
        if line.startswith("check_handoff_sdc: unconstrained begin"):
            section = "unconstrained"
            timing.unconstrained = 0
            continue
        if line.startswith("check_handoff_sdc: ") and line.endswith(" end"):
            section = None
            continue
        if section == "sdc" and MESSAGE.match(line):
            timing.sdc_messages.append(line.strip())
        if section == "unconstrained":
            match = UNCONSTRAINED.search(line)
            if match:
                timing.unconstrained = int(match.group(1))
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 2:
            timing.clocks.add(fields[1])
        elif fields[0] == "slack" and len(fields) == 4:
            side, scope, name = fields[1].split(" ", 2)
            timing.slack[(side, scope, name)] = (float(fields[2]), fields[3])
    if timing.unconstrained is None:
        timing.problems.append(f"{label}: no unconstrained endpoint report")
    if not timing.slack:
        timing.problems.append(f"{label}: no timed paths")
    return timing


def compare(flow, delivered, tolerance):
    problems = flow.problems + delivered.problems
    if problems:
        return problems
    for message in delivered.sdc_messages:
        problems.append(f"{delivered.label}: reading the SDC: {message}")
    for name in sorted(flow.clocks - delivered.clocks):
        problems.append(f"{delivered.label}: clock {name} missing")
    for name in sorted(delivered.clocks - flow.clocks):
        problems.append(f"{delivered.label}: clock {name} not in the flow's constraints")
    for key in sorted(set(flow.slack) | set(delivered.slack)):
        what = describe(key)
        if key not in delivered.slack:
            problems.append(f"{delivered.label}: no {what}")
            continue
        if key not in flow.slack:
            problems.append(f"{delivered.label}: {what}, which the flow's constraints don't time")
            continue
        difference = delivered.slack[key][0] - flow.slack[key][0]
        if abs(difference) > tolerance:
            problems.append(f"{delivered.label}: {what} {delivered.slack[key][0]:.2f} ps against "
                            f"{flow.slack[key][0]:.2f} ps ({difference:+.2f} ps, worst at {delivered.slack[key][1]})")
    if flow.unconstrained != delivered.unconstrained:
        problems.append(f"{delivered.label}: {delivered.unconstrained} unconstrained endpoints against "
                        f"{flow.unconstrained}")
    return problems


def describe(key):
    side, scope, name = key
    check = "setup" if side == "max" else "hold"
    if scope == "clock":
        return f"{check} slack captured by {name}"
    return f"{check} slack {'from' if scope == 'input' else 'to'} port {name}"


def summary(flow, delivered):
    parts = []
    for key in sorted(key for key in delivered.slack if key[1] == "clock"):
        check = "setup" if key[0] == "max" else "hold"
        parts.append(f"{key[2]} {check} {delivered.slack[key][0]:.1f}/{flow.slack.get(key, (float('nan'),))[0]:.1f}")
    ports = sum(1 for key in delivered.slack if key[1] != "clock")
    gap = max((abs(delivered.slack[key][0] - flow.slack[key][0]) for key in delivered.slack if key in flow.slack),
              default=0.0)
    return ", ".join(parts) + f"; {ports} port checks; largest difference {gap:.2f} ps"


def main():
    parser = argparse.ArgumentParser(description="Time delivered SDC files against the flow's on a routed level.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--liberty", nargs="+", action="append", required=True, metavar=("CORNER", "FILE"),
                        help="a corner and its timing views, one session each")
    parser.add_argument("--pair", nargs=2, action="append", required=True, type=Path, metavar=("FLOW", "DELIVERED"),
                        help="the flow's SDC and the delivered one")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timer", default="sta -no_splash -no_init -threads 1 -exit")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    args = parser.parse_args()

    problems = []
    try:
        corners = [liberty_argument(values) for values in args.liberty]
    except argparse.ArgumentTypeError as error:
        parser.error(str(error))
    inputs = [args.netlist, args.spef] + [Path(lib) for _, libs in corners for lib in libs]
    inputs += [path for pair in args.pair for path in pair]
    for path in inputs:
        if not path.is_file():
            problems.append(f"{path}: missing")
    for _, delivered in args.pair:
        if delivered.is_file():
            problems += plain_sdc_problems(delivered)
    if not problems:
        args.work.mkdir(parents=True, exist_ok=True)
        sessions = []
        for flow_sdc, delivered_sdc in args.pair:
            for corner, libs in corners:
                for role, sdc in (("flow", flow_sdc), ("delivered", delivered_sdc)):
                    label = f"{delivered_sdc.name} at {corner}" + (" (flow's)" if role == "flow" else "")
                    environment = dict(os.environ, CHECK_TOP=args.top, CHECK_NETLIST=str(args.netlist),
                                       CHECK_SPEF=str(args.spef), CHECK_LIBS=" ".join(libs), CHECK_SDC=str(sdc),
                                       CHECK_FLOW="1" if role == "flow" else "0")
                    log = args.work / f"{delivered_sdc.stem}_{corner}_{role}.log"
                    sessions.append((label, environment, log))
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            outcomes = list(pool.map(lambda session: run_session(args.timer, session[1], session[2], args.timeout),
                                     sessions))
        timings = [parse_session(label, *outcome) for (label, _, _), outcome in zip(sessions, outcomes)]
        for flow, delivered in zip(timings[0::2], timings[1::2]):
            found = compare(flow, delivered, args.tolerance)
            problems += found
            if not found:
                print(f"check_handoff_sdc: {args.top}: {delivered.label}: {len(delivered.clocks)} clocks, "
                      f"{delivered.unconstrained} unconstrained endpoints, delivered/flow slack in ps: "
                      f"{summary(flow, delivered)}")
    for problem in problems:
        print(f"check_handoff_sdc: {args.top}: {problem}")
    if problems:
        print(f"check_handoff_sdc: {args.top}: FAIL, {len(problems)} problem{'' if len(problems) == 1 else 's'}")
        return 1
    print(f"check_handoff_sdc: {args.top}: PASS, {len(args.pair)} files at {len(corners)} corners "
          f"within {args.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
