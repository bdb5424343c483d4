#!/usr/bin/env python3
import os
import sys
import tempfile

from test_measure_common import Expectations, corner_libs, level_database, run_script


def main():
    checks = Expectations()
    placed = level_database("lane")
    base = {"LIB_FILES": corner_libs("FF"), "MEASURE_DB": placed, "MEASURE_SDC": "constraints/lane_func.sdc",
            "MEASURE_CORNER": "FF", "MEASURE_MODE": "func"}
    with tempfile.TemporaryDirectory() as folder:
        outcome = run_script("measure_hold", folder, base)
        checks.expect("placed partition before hold repair", outcome, 1,
                      ["hold_um2", "lane to core", "no macros", "scan inputs", "hold slack", "lane-core crossings"])
        routed = {**base, "MEASURE_DB": level_database("lane", "7_finish"),
                  "MEASURE_SPEF": os.path.join(os.path.dirname(placed), "abstract", "lane_FF.spef")}
        outcome = run_script("measure_hold", folder, routed)
        checks.expect("routed partition", outcome, 0, ["by class", "lane-core crossings", "several classes", "PASS"])
        outcome = run_script("measure_hold", folder, {**base, "MEASURE_SDC": "constraints/lane_shift.sdc"})
        checks.expect("functional mode without the functional clocks", outcome, 2, ["clock lane_clk is not defined"])
        outcome = run_script("measure_hold", folder,
                             {**base, "MEASURE_SDC": "constraints/lane_shift.sdc", "MEASURE_MODE": "shift"})
        checks.expect("shift mode before hold repair", outcome, 1, ["scan shift", "hold slack"])
        outcome = run_script("measure_hold", folder, {**base, "MEASURE_MODE": "capture"})
        checks.expect("unknown mode", outcome, 2, ["MEASURE_MODE is capture"])
        outcome = run_script("measure_hold", folder, {**base, "MEASURE_SDC": os.path.join(folder, "none.sdc")})
        checks.expect("missing constraints", outcome, 2, ["cannot read"])
    return checks.result()


if __name__ == "__main__":
    sys.exit(main())
