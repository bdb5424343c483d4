#!/usr/bin/env python3
import os
import re
import sys
import tempfile

from test_measure_common import Expectations, corner_libs, level_database, make_value, run_script


def all_slvt(text):
    """Every logic cell of the DEF's components becomes its SLVT twin, taps excepted."""
    start = text.index("COMPONENTS")
    end = text.index("END COMPONENTS")
    pattern = re.compile(r"^(\s*- \S+ (?!TAPCELL)\w+_ASAP7_75t_)L ", re.M)
    return text[:start] + pattern.sub(r"\1SL ", text[start:end]) + text[end:]


def main():
    checks = Expectations()
    placed = level_database("lane", extension="def")
    base = {"LIB_FILES": corner_libs("TT"), "LEF_FILES": make_value("$(LEF_FILES)"),
            "MEASURE_SDC": "constraints/lane_func.sdc"}
    with tempfile.TemporaryDirectory() as folder:
        outcome = run_script("measure_vt", folder, {**base, "MEASURE_DB": placed})
        checks.expect("placed partition", outcome, 0, ["slvt", "PASS"])
        with open(placed) as handle:
            text = handle.read()
        changed = all_slvt(text)
        if changed == text:
            raise RuntimeError(f"no cell of {placed} was changed")
        bad = os.path.join(folder, "slvt.def")
        with open(bad, "w") as handle:
            handle.write(changed)
        outcome = run_script("measure_vt", folder, {**base, "MEASURE_DB": bad})
        checks.expect("every logic cell SLVT", outcome, 1, ["SLVT cells in lane are 100.0%"])
        outcome = run_script("measure_vt", folder,
                             {**base, "MEASURE_DB": placed, "LEF_FILES": os.path.join(folder, "none.lef")})
        checks.expect("missing LEF", outcome, 2, ["cannot read"])
    return checks.result()


if __name__ == "__main__":
    sys.exit(main())
