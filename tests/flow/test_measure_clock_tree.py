#!/usr/bin/env python3
import os
import sys
import tempfile

from test_measure_common import Expectations, corner_libs, level_database, run_script


def main():
    checks = Expectations()
    placed = level_database("lane")
    base = {"LIB_FILES": corner_libs("SS"), "MEASURE_SDC": "constraints/lane_func.sdc",
            "MEASURE_CORNER": "SS", "MEASURE_SCOPE": "partition", "MEASURE_CLOCKS": "core_clk lane_clk"}
    with tempfile.TemporaryDirectory() as folder:
        outcome = run_script("measure_clock_tree", folder, {**base, "MEASURE_DB": placed})
        checks.expect("placed partition, clocks without a tree", outcome, 1,
                      ["core_clk skew in lane", "insertion", "FAIL"])
        outcome = run_script("measure_clock_tree", folder,
                             {**base, "MEASURE_DB": placed, "MEASURE_CLOCKS": "core_clk eth_clk"})
        checks.expect("clock that the partition lacks", outcome, 2, ["clock eth_clk is not defined"])
        outcome = run_script("measure_clock_tree", folder, {**base, "MEASURE_DB": os.path.join(folder, "none.odb")})
        checks.expect("missing database", outcome, 2, ["cannot read"])
        outcome = run_script("measure_clock_tree", folder,
                             {**base, "MEASURE_DB": placed, "MEASURE_SCOPE": "chip"})
        checks.expect("unknown scope", outcome, 2, ["MEASURE_SCOPE is chip"])
    return checks.result()


if __name__ == "__main__":
    sys.exit(main())
