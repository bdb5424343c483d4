#!/usr/bin/env python3
import glob
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "four_state.py")
SIMULATOR = os.environ.get("SIM_RTL", "")
MODELS = [os.path.join(ROOT, "tb", "macros", name) for name in ("fakeram_256x128.sv", "fakeregfile_128x64.sv")]

LEVELS = {
    "lane": ["--clock", "core_clk=678", "--clock", "lane_clk=2034", "--reset", "core_rst_n", "--reset", "lane_rst_n",
             "--set", "scan_mode=0", "--set", "scan_en=0",
             "--watch", "beam_valid", "--watch", "beam_first", "--watch", "beam_last", "--watch", "beam_slot",
             "--watch", "scan_out"],
    "creekbed": ["--clock", "core_clk=678", "--clock", "eth_clk=3104", "--reset", "core_rst_n", "--reset", "eth_rst_n",
                 "--set", "scan_mode=0", "--set", "scan_en=0", "--set", "scan_clk=0",
                 "--watch", "eth_tx_tvalid", "--watch", "eth_tx_tlast", "--watch", "eth_tx_tkeep",
                 "--watch", "fe_lane_clk", "--watch", "scan_out"],
}


def rtl_files(top, replace=None):
    listed = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "rtl_files.py"), top]
                            + sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv"))),
                            capture_output=True, text=True, check=True).stdout.split()
    if replace:
        original, copy = replace
        if original not in listed:
            raise RuntimeError(f"{original} is not among the RTL of {top}")
        listed = [copy if path == original else path for path in listed]
    return listed + (MODELS if top == "creekbed" else [])


def run_check(top, folder, replace=None):
    command = [sys.executable, CHECK, "--top", top, "--random", *LEVELS[top], "--simulator", SIMULATOR,
               "--out", folder] + rtl_files(top, replace)
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout + result.stderr


def edited_copy(source, folder, edit):
    with open(source) as handle:
        text = handle.read()
    changed = edit(text)
    if changed == text:
        raise RuntimeError(f"the edit changed nothing in {source}")
    path = os.path.join(folder, os.path.basename(source))
    with open(path, "w") as handle:
        handle.write(changed)
    return source, path


# the pipeline's valid and marker track without its reset
def drop_track_reset(text):
    return re.sub(r"^(\s*)track <= '0;$", r"\1track <= track;", text, count=1, flags=re.M)


# the byte enables of the transmit register without their reset
def drop_keep_reset(text):
    return re.sub(r"^\s*eth_tx_tkeep <= '0;\n", "", text, count=1, flags=re.M)


def main():
    problems = []

    def expect(label, outcome, code, words):
        returned, output = outcome
        if returned != code or any(word not in output for word in words):
            problems.append(f"{label}: exit {returned}, expected {code} with {words}\n{output}")
        else:
            print(f"ok: {label} (exit {returned})")

    if not SIMULATOR:
        print("FAIL: SIM_RTL names no simulator")
        return 1
    with tempfile.TemporaryDirectory() as folder:
        expect("partition RTL", run_check("lane", os.path.join(folder, "lane")), 0, ["PASS"])
        expect("top RTL", run_check("creekbed", os.path.join(folder, "creekbed")), 0, ["PASS"])
        bad = edited_copy(os.path.join(ROOT, "rtl", "lane.sv"), folder, drop_track_reset)
        expect("partition without the track reset", run_check("lane", os.path.join(folder, "lane_bad"), bad), 1,
               ["unknown beam_valid", "FAIL"])
        bad = edited_copy(os.path.join(ROOT, "rtl", "eth_tx.sv"), folder, drop_keep_reset)
        expect("top without the tkeep reset", run_check("creekbed", os.path.join(folder, "creekbed_bad"), bad), 1,
               ["unknown eth_tx_tkeep", "FAIL"])

    for problem in problems:
        print(f"FAIL: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
