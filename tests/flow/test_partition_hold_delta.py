#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

from test_measure_common import ROOT, Expectations

SCRIPT = os.path.join(ROOT, "scripts", "partition_hold_delta.py")
CORNERS = ["FF", "TT"]
MODES = ["func", "shift"]
COPIES = ["u_lane0", "u_lane1"]

# local endpoint, alone slack, start, launch and capture clocks
ENDPOINTS = [
    ("u_weights.active[3]$_DFFE_PP_/SI", 8.0, "u_weights.pending[3]$_DFFE_PP_/QN", "core_clk", "core_clk"),
    ("clockgate$_5/ENA", 90.0, "track[0]$_DFF_P_/QN", "core_clk", "core_clk"),
    ("cross_last$_DFF_P_/D", 14.5, "lane_last$_DFF_P_/QN", "lane_clk", "core_clk"),
    ("capture_data[0]$_DFF_P_/D", 39.5, "lane_data[0]", "lane_clk", "lane_clk"),
    ("term_re[1][5]$_DFFE_PP_/SI", 13.4, "scan_in[3]", "core_clk", "core_clk"),
]
# flat minus alone slack by endpoint and copy; the port-fed scan input is not timed flat
FLAT_CHANGE = {
    "u_weights.active[3]$_DFFE_PP_/SI": [0.0, -0.1],
    "clockgate$_5/ENA": [-0.9, -1.6],
    "cross_last$_DFF_P_/D": [22.5, 21.0],
    "capture_data[0]$_DFF_P_/D": [-0.4, 15.0],
}


def row(pin, slack, start, launch, capture, offset):
    return (f"end {pin} {slack:.3f} {start} {launch} {capture} {100 + offset:.3f} {150 + offset:.3f} "
            f"{150 + offset - slack:.3f} {110 + offset:.3f} 17.000\n")


def write_listings(folder):
    for corner in CORNERS:
        for mode in MODES:
            with open(os.path.join(folder, f"alone_{corner}_{mode}.txt"), "w") as out:
                out.write(f"partition_hold_delta lane alone {corner} {mode} 1 {len(ENDPOINTS)}\n")
                out.write("clock core_clk 0.000 19.223\nclock lane_clk 0.000 6.683\n")
                for pin, slack, start, launch, capture in sorted(ENDPOINTS):
                    out.write(row(pin, slack, start, launch, capture, 0))
                out.write(f"done {len(ENDPOINTS)}\n")
            count = len(FLAT_CHANGE) * len(COPIES)
            with open(os.path.join(folder, f"flat_{corner}_{mode}.txt"), "w") as out:
                out.write(f"partition_hold_delta lane flat {corner} {mode} {len(COPIES)} {count}\n")
                for copy in COPIES:
                    out.write(f"clock {copy}/core_clk 253.562 6.765\nclock {copy}/lane_clk 300.818 5.010\n")
                for number, copy in enumerate(COPIES):
                    for pin, slack, start, launch, capture in sorted(ENDPOINTS):
                        if pin in FLAT_CHANGE:
                            start = start if "/" not in start else f"{copy}/{start}"
                            out.write(row(f"{copy}/{pin}", slack + FLAT_CHANGE[pin][number], start, launch,
                                          capture, 250))
                out.write(f"done {count}\n")


def edit(folder, name, old, new):
    path = os.path.join(folder, name)
    with open(path) as handle:
        text = handle.read()
    if old not in text:
        raise RuntimeError(f"{name} has no '{old.strip()}' to change")
    with open(path, "w") as handle:
        handle.write(text.replace(old, new, 1))


def drop(folder, name, start, recount=True):
    """Removes the one line that begins with start, and with recount the endpoint counts follow."""
    path = os.path.join(folder, name)
    with open(path) as handle:
        lines = handle.readlines()
    kept = [line for line in lines if not line.startswith(start)]
    if len(kept) != len(lines) - 1:
        raise RuntimeError(f"{name} has no single line '{start}'")
    if recount:
        for number, line in enumerate(kept):
            fields = line.split()
            if fields[0] in ("partition_hold_delta", "done"):
                fields[-1] = str(int(fields[-1]) - 1)
                kept[number] = " ".join(fields) + "\n"
    with open(path, "w") as handle:
        handle.writelines(kept)


def case(checks, label, code, words, change=None, options=(), listed=None):
    with tempfile.TemporaryDirectory() as folder:
        write_listings(folder)
        if change:
            change(folder)
        if listed is not None:
            with open(os.path.join(folder, "listed.txt"), "w") as out:
                out.write("# corner mode endpoint deficit reason\n" + listed)
            options = [*options, "--listed", os.path.join(folder, "listed.txt")]
        command = [sys.executable, SCRIPT, "--reports", folder, *options]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        checks.expect(label, (result.returncode, result.stdout + result.stderr), code, words)


def main():
    checks = Expectations()
    case(checks, "listings of both sides", 0,
         ["FF func: 8 endpoints compared", "1 port-fed endpoints not timed flat",
          "largest deficit 1.60 ps at u_lane1/clockgate$_5/ENA", "99.9th percentile deficit 1.60 ps",
          "worst flat slack of 4 endpoints under 15 ps alone: 7.90 ps at u_lane1/u_weights.active[3]",
          "lane-core crossings          2   -21.00", "input ports                  2     0.40",
          "margin rounded up 2 ps"])
    case(checks, "deficit above the margin", 1, ["exceeds the margin of 1 ps"], options=["--margin", "1"])
    case(checks, "deficit within the margin", 0, ["PASS, largest deficit 1.60 ps within the margin of 2 ps"],
         options=["--margin", "2"])
    # u_lane1/clockgate$_5/ENA loses 1.60 ps in every corner and mode, u_lane0's 0.90 ps
    case(checks, "deficit above the margin, listed with its figure", 0,
         ["MISS (listed", "4 endpoints of * * u_lane1/clockgate* lose up to 1.60 ps (listed 1.6 ps)",
          "MISS (listed), 4 endpoints exceed the margin of 1 ps"],
         options=["--margin", "1"], listed="* * u_lane1/clockgate* 1.6 the top's tree\n")
    case(checks, "deficit above its listed figure", 1,
         ["FF func u_lane1/clockgate$_5/ENA loses 1.60 ps, above the 1.5 ps listed on line 2",
          "exceeds the margin of 1 ps; 4 endpoints over it are unlisted"],
         options=["--margin", "1"], listed="* * u_lane1/clockgate* 1.5 the top's tree\n")
    case(checks, "deficit above the margin in a corner not listed", 1,
         ["over the margin: TT shift u_lane1/clockgate$_5/ENA loses 1.60 ps",
          "1 endpoints over it are unlisted"],
         options=["--margin", "1"],
         listed="FF * u_lane1/clockgate* 1.6 the top's tree\nTT func u_lane1/clockgate* 1.6 the top's tree\n")
    case(checks, "another endpoint over the margin", 1,
         ["over the margin: FF func u_lane0/clockgate$_5/ENA loses 0.90 ps", "4 endpoints over it are unlisted"],
         options=["--margin", "0.5"], listed="* * u_lane1/clockgate* 1.6 the top's tree\n")
    case(checks, "listed miss that covers nothing", 1,
         ["covers no endpoint over the margin: remove it", "1 listed misses are stale"],
         options=["--margin", "2"], listed="* * u_lane1/clockgate* 1.6 the top's tree\n")
    case(checks, "listed miss without a reason", 2, ["cannot parse '* * u_lane1/clockgate* 1.6'"],
         options=["--margin", "1"], listed="* * u_lane1/clockgate* 1.6\n")
    case(checks, "listed figure that is not a number", 2, ["'big' is not a number"],
         options=["--margin", "1"], listed="* * u_lane1/clockgate* big the top's tree\n")
    case(checks, "missing file of listed misses", 2, ["nowhere.txt is missing"],
         options=["--margin", "1", "--listed", "nowhere.txt"])
    case(checks, "listed misses without a margin", 2, ["--listed needs --margin"],
         listed="* * u_lane1/clockgate* 1.6 the top's tree\n")
    case(checks, "missing listing", 2, ["flat_TT_shift.txt is missing"],
         lambda folder: os.remove(os.path.join(folder, "flat_TT_shift.txt")))
    case(checks, "slack that is not a number", 2, ["'n/a' is not a number"],
         lambda folder: edit(folder, "alone_FF_shift.txt", "end clockgate$_5/ENA 90.000",
                             "end clockgate$_5/ENA n/a"))
    case(checks, "unknown line", 2, ["cannot parse 'warning"],
         lambda folder: edit(folder, "flat_TT_func.txt", "done", "warning: slack not found\ndone"))
    case(checks, "endpoint missing from a copy", 2, ["u_lane1/cross_last$_DFF_P_/D is timed alone but not flat"],
         lambda folder: drop(folder, "flat_FF_func.txt", "end u_lane1/cross_last"))
    case(checks, "endpoint missing alone", 2, ["u_lane0/clockgate$_5/ENA is timed flat but not alone"],
         lambda folder: drop(folder, "alone_TT_shift.txt", "end clockgate$_5/ENA"))
    case(checks, "listing cut short", 2, ["ends before its last line"],
         lambda folder: drop(folder, "flat_TT_shift.txt", "done", recount=False))
    case(checks, "listing of another corner", 2, ["holds alone TT func, not alone FF func"],
         lambda folder: edit(folder, "alone_FF_func.txt", "alone FF func", "alone TT func"))
    case(checks, "endpoint outside every copy", 2, ["outside every partition copy"],
         lambda folder: edit(folder, "flat_FF_shift.txt", "end u_lane0/clockgate$_5/ENA", "end beam_valid"))
    return checks.result()


if __name__ == "__main__":
    sys.exit(main())
