#!/usr/bin/env python3
"""check_latency.py passes a good log and fails each bad one."""

import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "check_latency.py")

GOOD = """case workload: 2 slots, 21 configuration frames, 816 expected frames
FIGURE cycles_per_subcarrier 3.000
FIGURE rb_latency_cycles 17
run workload seed 1: 816 frames checked, 0 errors
BENCH PASS
rb latency: 3276 blocks of 8 lanes, each written 10 core cycles after its last lane's entry
FIGURE rb_latency_cycles 10
"""

BAD = {
    "no bench pass": GOOD.replace("BENCH PASS\n", ""),
    "bench fail": GOOD.replace("BENCH PASS", "BENCH FAIL: 1 mismatches in run workload"),
    "error after the end": GOOD + "ERROR: tb/latency_monitor.sv:52: rb latency: carrier 0 block 7 never written\n",
    "simulator error": "%Error: tb/creekbed_tb.sv:10: syntax\n" + GOOD,
    "failed assertion": GOOD.replace("BENCH PASS", "Assertion failed in creekbed_tb\nBENCH PASS"),
    "over the limit": GOOD.replace("written 10", "written 19").replace("cycles 10", "cycles 19"),
    "blocks missing": GOOD.replace("3276 blocks", "3275 blocks"),
    "lanes missing": GOOD.replace("of 8 lanes", "of 7 lanes"),
    "no summary": GOOD.replace("rb latency: 3276", "rb latency 3276"),
    "two summaries": GOOD + GOOD.splitlines(True)[5],
    "figure differs": GOOD.replace("cycles_per_subcarrier 3.000\nFIGURE rb_latency_cycles 17", "x").replace(
        "FIGURE rb_latency_cycles 10", "FIGURE rb_latency_cycles 11"),
    "no figure": GOOD.replace("FIGURE rb_latency_cycles 10\n", ""),
    "empty": "",
}


def run(text):
    with tempfile.NamedTemporaryFile("w", suffix=".log", delete=False) as handle:
        handle.write(text)
    try:
        return subprocess.run([sys.executable, SCRIPT, handle.name, "--blocks", "3276"],
                              capture_output=True, text=True).returncode
    finally:
        os.unlink(handle.name)


def main():
    failures = 0
    if run(GOOD) != 0:
        print("FAIL: the good log does not pass")
        failures += 1
    for name, text in BAD.items():
        if run(text) == 0:
            print(f"FAIL: bad log '{name}' passes")
            failures += 1
    missing = subprocess.run([sys.executable, SCRIPT, "/nonexistent/latency.log", "--blocks", "3276"],
                             capture_output=True, text=True).returncode
    if missing == 0:
        print("FAIL: a missing log passes")
        failures += 1
    if failures:
        print(f"test_check_latency: {failures} failures")
        return 1
    print(f"test_check_latency: PASS, 1 good log and {len(BAD) + 1} bad inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
