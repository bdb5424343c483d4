#!/usr/bin/env python3
"""The delivered SDC check passes the partition's SS hand-off file, and fails on changed or broken copies."""
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_handoff_sdc.py")
BUILD = os.environ.get("BUILD", os.path.join(ROOT, "build"))
HANDOFF = os.path.join(BUILD, "handoff", "lane")
LIB_DIR = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM")
FLOW_SDC = os.path.join(ROOT, "constraints", "lane_func.sdc")
JOBS = os.environ.get("THREADS", "4")


def corner_libs(corner):
    names = []
    for vt in ("LVT", "SLVT"):
        names += [f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib", f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                  f"asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz", f"asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz"]
    names.append(f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz")
    return [os.path.join(LIB_DIR, name) for name in names]


def run_check(delivered, work, netlist=None, timer=None):
    command = [sys.executable, CHECK, "--top", "lane", "--netlist", netlist or os.path.join(HANDOFF, "lane.v"),
               "--spef", os.path.join(HANDOFF, "lane.spef"), "--work", work, "--jobs", JOBS,
               "--liberty", "SS", *corner_libs("SS"),
               "--pair", FLOW_SDC, delivered]
    if timer:
        command += ["--timer", timer]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def changed(text, pattern, replacement, count=1):
    result, found = re.subn(pattern, replacement, text, count=count, flags=re.MULTILINE)
    assert found >= 1, f"{pattern!r} not found in the delivered SDC"
    return result


# name, change to the delivered text (None for the file itself), words the failure must name
CASES = [
    ("delivered file", None, ["PASS"]),
    ("weight bus input delay 5 ps later",
     lambda text: changed(text, r"^(set_input_delay .*-max )400( \[get_ports \{wgt_valid)", r"\g<1>405\2"),
     ["setup slack from port wgt_"]),
    # both lines, since a later -min line with the pin takes over the port's delays
    ("reference pin dropped from the lane bus",
     lambda text: changed(text, r"^(set_input_delay -clock lane_clk) -reference_pin \[get_pins \{[^}]*\}\]",
                          r"\1", count=0),
     ["setup slack from port lane_"]),
    ("output delay on the wrong clock",
     lambda text: changed(text, r"^set_output_delay -clock core_clk (.* -min 0 \[get_ports \{beam_)",
                          r"set_output_delay -clock lane_clk \1"),
     ["hold slack to port beam_"]),
    ("lane clock missing",
     lambda text: changed(text, r"^create_clock -name lane_clk .*$", ""), ["clock lane_clk missing"]),
    ("port that the netlist lacks",
     lambda text: text + "set_load 4 [get_ports {no_such_port}]\n", ["reading the SDC"]),
    ("output delay removed",
     lambda text: changed(text, r"^set_output_delay .*-max 200 .*$", ""), ["no setup slack to port beam_"]),
    ("helper sourced", lambda text: "source /opt/signoff/sdc.tcl\n" + text, ["source is no SDC command"]),
    ("file missing", "missing", ["missing"]),
]


def main():
    delivered = os.path.join(HANDOFF, "lane_func_ss.sdc")
    if not os.path.isfile(delivered):
        print(f"FAILED: {delivered} is missing; run make handoff-lane first")
        return 1
    with open(delivered) as handle:
        text = handle.read()
    failed = 0
    with tempfile.TemporaryDirectory() as base:
        outcomes = []
        for number, (name, change, words) in enumerate(CASES):
            work = os.path.join(base, f"case{number}")
            path = delivered
            if change == "missing":
                path = os.path.join(base, "none.sdc")
            elif change is not None:
                path = os.path.join(base, f"lane_func_{number}.sdc")
                with open(path, "w") as handle:
                    handle.write(change(text))
            code, output = run_check(path, work)
            outcomes.append((name, 0 if change is None else 1, code, output, words))
        code, output = run_check(delivered, os.path.join(base, "crash"), netlist=os.path.join(base, "none.v"))
        outcomes.append(("netlist missing", 1, code, output, ["missing"]))
        code, output = run_check(delivered, os.path.join(base, "no_timer"), timer="no_such_timer -exit")
        outcomes.append(("timer missing", 1, code, output, ["cannot run no_such_timer"]))
    for name, expected, code, output, words in outcomes:
        passed = code == expected and all(word in output for word in words)
        failed += not passed
        print(f"{'ok' if passed else 'FAILED'}: {name} (exit {code}, expected {expected})")
        if not passed or expected == 0:
            print(output.rstrip())
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
