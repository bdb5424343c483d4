#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "scan_shift.py")
BUILD = os.environ.get("BUILD", os.path.join(ROOT, "build"))
NETLIST = os.environ.get("LANE_NETLIST", os.path.join(BUILD, "lane", "7_finish.v"))
CHAINS = os.environ.get("LANE_CHAINS", os.path.join(BUILD, "lane", "reports", "scan_chains.rpt"))
SIMULATOR = os.environ.get("SIM_GATE", "")


def run_check(folder, netlist=NETLIST, chains=CHAINS):
    command = [sys.executable, CHECK, "--top", "lane", "--netlist", netlist, "--chains", chains,
               "--clock", "core_clk", "--clock", "lane_clk", "--set", "scan_mode=1", "--set", "scan_en=1",
               "--simulator", SIMULATOR, "--out", folder]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout + result.stderr


def last_flop(chain):
    with open(CHAINS) as handle:
        return re.search(r"^" + str(chain) + r"\s+\d+\s+\d+\s+\d+\s+\w+\s+\S+\s+(\S+)$", handle.read(),
                         re.M).group(1)


def flop_span(text, chain):
    name = last_flop(chain).replace("\\", "")
    flop = re.search(r"^\s*SDF\w+\s+\\?" + re.escape(name) + r"\s+\(.*?\);", text, re.S | re.M)
    if not flop:
        raise RuntimeError(f"no flop {name} in {NETLIST}")
    scan_input = re.search(r"\.SI\(([^()]*)\)", flop.group(0))
    if not scan_input:
        raise RuntimeError(f"{name} has no scan input")
    return flop.start() + scan_input.start(1), flop.start() + scan_input.end(1)


# the scan input of the last flop of chain 1, cut loose
def cut_scan_input(text):
    start, end = flop_span(text, 1)
    return text[:start] + text[end:]


# the scan inputs of the last flops of chains 1 and 2 swapped, as a reorder across chains would
def swap_scan_inputs(text):
    spans = sorted([flop_span(text, 1), flop_span(text, 2)])
    (first_start, first_end), (second_start, second_end) = spans
    return (text[:first_start] + text[second_start:second_end] + text[first_end:second_start]
            + text[first_start:first_end] + text[second_end:])


def main():
    problems = []

    def expect(label, outcome, code, words):
        returned, output = outcome
        if returned != code or any(word not in output for word in words):
            problems.append(f"{label}: exit {returned}, expected {code} with {words}\n{output}")
        else:
            print(f"ok: {label} (exit {returned})")

    if not SIMULATOR:
        print("FAIL: SIM_GATE names no simulator")
        return 1
    with tempfile.TemporaryDirectory() as folder:
        expect("routed partition", run_check(os.path.join(folder, "good")), 0, ["PASS, 4 chains"])
        with open(NETLIST) as handle:
            text = handle.read()
        bad = os.path.join(folder, "cut.v")
        with open(bad, "w") as handle:
            handle.write(cut_scan_input(text))
        expect("scan input of chain 1 cut", run_check(os.path.join(folder, "cut"), bad), 1,
               ["chain 1: FAIL", "never arrives", "FAIL, 1 of 4 chains"])
        swapped = os.path.join(folder, "swapped.v")
        with open(swapped, "w") as handle:
            handle.write(swap_scan_inputs(text))
        expect("scan inputs of chains 1 and 2 swapped", run_check(os.path.join(folder, "swap"), swapped), 1,
               ["chain 1: FAIL", "chain 2: FAIL", "FAIL, 2 of 4 chains"])
        stale = os.path.join(folder, "stale.rpt")
        with open(CHAINS) as handle:
            report = handle.read()
        with open(stale, "w") as handle:
            handle.write(report.replace(last_flop(1), "no_such_flop", 1))
        expect("chain report naming a flop not in the netlist", run_check(os.path.join(folder, "stale"),
               chains=stale), 1, ["last flop of chain 1 (no_such_flop) is not in the netlist"])
    for problem in problems:
        print(f"FAIL: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
