#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "scan_shift.py")
BUILD = os.environ.get("BUILD", os.path.join(ROOT, "build"))
NETLIST = os.environ.get("LANE_NETLIST", os.path.join(BUILD, "lane", "4_place.v"))
CHAINS = os.environ.get("LANE_CHAINS", os.path.join(BUILD, "lane", "reports", "scan_chains.rpt"))
SIMULATOR = os.environ.get("SIM_GATE", "")


def run_check(folder, netlist=NETLIST):
    command = [sys.executable, CHECK, "--top", "lane", "--netlist", netlist, "--chains", CHAINS,
               "--clock", "core_clk", "--clock", "lane_clk", "--set", "scan_mode=1", "--set", "scan_en=1",
               "--simulator", SIMULATOR, "--out", folder]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout + result.stderr


# the scan input of the last flop of chain 1, cut loose
def cut_scan_input(text):
    with open(CHAINS) as handle:
        last = re.search(r"^1\s+\d+\s+\d+\s+\d+\s+\w+\s+\S+\s+(\S+)$", handle.read(), re.M).group(1)
    name = last.replace("\\", "")
    flop = re.search(r"^\s*SDF\w+\s+\\?" + re.escape(name) + r"\s+\(.*?\);", text, re.S | re.M)
    if not flop:
        raise RuntimeError(f"no flop {name} in {NETLIST}")
    cut = re.sub(r"\.SI\([^()]*\)", ".SI()", flop.group(0), count=1)
    if cut == flop.group(0):
        raise RuntimeError(f"{name} has no scan input")
    return text[:flop.start()] + cut + text[flop.end():]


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
        expect("placed partition", run_check(os.path.join(folder, "good")), 0, ["PASS, 4 chains"])
        with open(NETLIST) as handle:
            text = handle.read()
        bad = os.path.join(folder, "cut.v")
        with open(bad, "w") as handle:
            handle.write(cut_scan_input(text))
        expect("scan input of chain 1 cut", run_check(os.path.join(folder, "cut"), bad), 1,
               ["chain 1: FAIL", "never arrives", "FAIL, 1 of 4 chains"])
    for problem in problems:
        print(f"FAIL: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
