#!/usr/bin/env python3
import os
import sys
import tempfile

from test_measure_common import ROOT, Expectations, corner_libs, level_database, run_script


def sdc_with(folder, name, line):
    with open(os.path.join(ROOT, "constraints", "lane_func.sdc")) as handle:
        text = handle.read()
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text + "\n" + line + "\n")
    return path


def main():
    checks = Expectations()
    placed = level_database("lane")
    base = {"LIB_FILES": corner_libs("TT"), "MEASURE_DB": placed, "MEASURE_SDC": "constraints/lane_func.sdc",
            "MEASURE_CORNER": "TT", "MEASURE_MODE": "func"}
    with tempfile.TemporaryDirectory() as folder:
        outcome = run_script("measure_clock_slew", folder, base)
        checks.expect("constraints without a clock-path limit", outcome, 0,
                      ["no set_max_transition -clock_path", "for information"])
        limited = sdc_with(folder, "limited.sdc", "set_max_transition 20 -clock_path [all_clocks]")
        outcome = run_script("measure_clock_slew", folder, {**base, "MEASURE_SDC": limited})
        checks.expect("20 ps clock-path limit", outcome, 1, ["clock network pins over 20 ps"])
        broken = sdc_with(folder, "broken.sdc", "set_max_transition -clock_path [all_clocks]")
        outcome = run_script("measure_clock_slew", folder, {**base, "MEASURE_SDC": broken})
        checks.expect("clock-path limit without a value", outcome, 2, ["cannot read the limit"])
    return checks.result()


if __name__ == "__main__":
    sys.exit(main())
