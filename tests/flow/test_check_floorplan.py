#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
TOP_DEF = os.environ.get("TOP_DEF", os.path.join(ROOT, "build", "creekbed", "4_place.def"))
PARTITION_DEF = os.environ.get("PARTITION_DEF", os.path.join(ROOT, "build", "lane", "4_place.def"))
SETTINGS = os.path.join(ROOT, "flow", "creekbed", "settings.tcl")
PARTITION_SETTINGS = os.path.join(ROOT, "flow", "lane", "settings.tcl")
LIMITS = os.path.join(ROOT, "signoff", "creekbed.limits.toml")
PARTITION_LIMITS = os.path.join(ROOT, "signoff", "lane.limits.toml")


def lef_files():
    listed = os.environ.get("LEF_FILES", "").split() + os.environ.get("MACRO_LEF_FILES", "").split()
    if listed:
        return listed
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x128.lef", "fakeregfile_128x64.lef"]
    return [os.path.join(platform, "lef", name) for name in names] + \
        [os.path.join(ROOT, "build", "lane", "abstract", "lane.lef")]


def run_check(top_def=TOP_DEF, partition_def=PARTITION_DEF, settings=SETTINGS):
    command = [sys.executable, CHECK, "--def", top_def, "--partition-def", partition_def, "--settings", settings,
               "--partition-settings", PARTITION_SETTINGS, "--limits", LIMITS, "--partition-limits", PARTITION_LIMITS]
    for lef in lef_files():
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def edited_copy(source, folder, name, edit):
    with open(source) as handle:
        text = handle.read()
    changed = edit(text)
    if changed == text:
        raise RuntimeError(f"edit {name} changed nothing in {source}")
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(changed)
    return path


def move_partition(text):
    pattern = re.compile(r"^(\s*- u_lane3 \S+ \+ \w+ \( )(\d+) (\d+)( \) )N ;", re.M)
    return pattern.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + 10000} {m.group(3)}{m.group(4)}FS ;", text, count=1)


def turn_alignment_macro(text):
    pattern = re.compile(r"^(\s*- \S+ fakeram_256x128 \+ \w+ \( \d+ \d+ \) )FN ;", re.M)
    return pattern.sub(r"\1N ;", text, count=1)


def move_receive_pin(text):
    die = re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\d+) \)", text)
    pattern = re.compile(r"(- eth_rx_tdata\[0\] .*?\+ (?:PLACED|FIXED) \( )\d+ \d+( \) )N ;", re.S)
    return pattern.sub(lambda m: f"{m.group(1)}100000 {die.group(1)}{m.group(2)}S ;", text, count=1)


def narrow_channel(text):
    return re.sub(r"^set partition_channel .*$", "set partition_channel 8.0", text, flags=re.M)


def raise_top_layer(text):
    return re.sub(r"^set max_routing_layer .*$", "set max_routing_layer M8", text, flags=re.M)


def main():
    problems = []

    def expect(label, outcome, code, words):
        returned, output = outcome
        if returned != code or any(word not in output for word in words):
            problems.append(f"{label}: exit {returned}, expected {code} with {words}\n{output}")
        else:
            print(f"ok: {label} (exit {returned})")

    expect("placed design", run_check(), 0, ["PASS"])
    with tempfile.TemporaryDirectory() as folder:
        bad = edited_copy(TOP_DEF, folder, "moved_partition.def", move_partition)
        expect("partition moved east and flipped", run_check(top_def=bad), 1, ["channel between", "not R0"])
        bad = edited_copy(TOP_DEF, folder, "turned_macro.def", turn_alignment_macro)
        expect("alignment macro not mirrored", run_check(top_def=bad), 1, ["alignment macro"])
        bad = edited_copy(TOP_DEF, folder, "moved_pin.def", move_receive_pin)
        expect("receive pin on the north edge", run_check(top_def=bad), 1, ["eth_rx_tdata[0] is on the top edge"])
        bad = edited_copy(SETTINGS, folder, "settings.tcl", narrow_channel)
        expect("channel limit below the layout's", run_check(settings=bad), 1, ["over 8"])
        bad = edited_copy(SETTINGS, folder, "settings_m8.tcl", raise_top_layer)
        expect("top routing layer above the limit", run_check(settings=bad), 1, ["sign-off limit is M7"])
        expect("missing partition DEF", run_check(partition_def=os.path.join(folder, "none.def")), 2, ["cannot read"])

    for problem in problems:
        print(f"FAIL: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
