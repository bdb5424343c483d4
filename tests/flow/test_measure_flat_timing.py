#!/usr/bin/env python3
import os
import sys
import tempfile

from test_measure_common import Expectations, corner_libs, level_database, make_value, run_script


def main():
    checks = Expectations()
    macro_libs = make_value("$(call macro_libs,creekbed)")
    with tempfile.TemporaryDirectory() as folder:
        for level, extra in (("lane", ""), ("creekbed", make_value("$(call block_libs,creekbed)"))):
            outcome = run_script("measure_export", folder, {
                "LIB_FILES": corner_libs("SS"), "MACRO_LIB_FILES": f"{macro_libs} {extra}",
                "MEASURE_DB": level_database(level, "7_finish"),
                "MEASURE_NETLIST_OUT": os.path.join(folder, f"{level}.v"),
                "MEASURE_SPEF_OUT": os.path.join(folder, f"{level}.spef")})
            checks.expect(f"netlist and extracted SPEF of {level}", outcome, 0, ["wrote", "extracted"])
        outcome = run_script("measure_export", folder, {
            "LIB_FILES": corner_libs("SS"), "MACRO_LIB_FILES": macro_libs,
            "MEASURE_DB": level_database("lane"), "MEASURE_NETLIST_OUT": os.path.join(folder, "placed.v"),
            "MEASURE_SPEF_OUT": os.path.join(folder, "placed.spef")})
        checks.expect("export of a layout without wires", outcome, 2, ["no routed wires"])

        # the same layout against a core clock of half its period
        with open("constraints/creekbed_func.sdc") as handle:
            fast = handle.read().replace("-period 678.168", "-period 339.084")
        if "-period 339.084" not in fast:
            raise RuntimeError("constraints/creekbed_func.sdc has no core_clk period of 678.168")
        fast_sdc = os.path.join(folder, "fast.sdc")
        with open(fast_sdc, "w") as handle:
            handle.write(fast)

        base = {"LIB_FILES": corner_libs("SS"), "MACRO_LIB_FILES": macro_libs,
                "MEASURE_NETLISTS": f"{folder}/creekbed.v {folder}/lane.v", "MEASURE_TOP": "creekbed",
                "MEASURE_SPEF": os.path.join(folder, "creekbed.spef"), "MEASURE_BLOCK": "lane",
                "MEASURE_BLOCK_SPEF": os.path.join(folder, "lane.spef"), "MEASURE_PARASITICS": "extracted",
                "MEASURE_SDC": "constraints/creekbed_func.sdc", "MEASURE_CORNER": "SS", "MEASURE_MODE": "func"}
        outcome = run_script("measure_flat_timing", folder, base)
        checks.expect("routed levels", outcome, 0, ["in 8 copies", "core_clk", "lane_clk", "eth_clk", "wns_ps", "PASS",
                                                    "crossing", "core to lane   hold", "lane to core   hold"])
        outcome = run_script("measure_flat_timing", folder, {**base, "MEASURE_SDC": "constraints/creekbed_shift.sdc",
                                                             "MEASURE_MODE": "shift"})
        checks.expect("shift mode, where no register is on lane_clk", outcome, 0,
                      ["scan_clk", "core to lane   hold     no paths"])
        outcome = run_script("measure_flat_timing", folder, {**base, "MEASURE_SDC": fast_sdc})
        checks.expect("routed levels at twice the clock", outcome, 1,
                      ["in 8 copies", "core_clk", "WNS", "FAIL lane to core setup WNS"])
        outcome = run_script("measure_flat_timing", folder, {**base, "MEASURE_BLOCK": "lane_copy"})
        checks.expect("partition that the top lacks", outcome, 2, ["no instance of lane_copy"])
        outcome = run_script("measure_flat_timing", folder,
                             {**base, "MEASURE_BLOCK_SPEF": os.path.join(folder, "none.spef")})
        checks.expect("missing partition SPEF", outcome, 2, ["cannot read"])
        outcome = run_script("measure_export", folder, {
            "LIB_FILES": corner_libs("SS"), "MEASURE_DB": os.path.join(folder, "none.odb"),
            "MEASURE_NETLIST_OUT": os.path.join(folder, "none.v"), "MEASURE_SPEF_OUT": os.path.join(folder, "none.spef")})
        checks.expect("export of a missing database", outcome, 2, ["cannot read"])
    return checks.result()


if __name__ == "__main__":
    sys.exit(main())
