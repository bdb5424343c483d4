#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.realpath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "bump_sources.py")
SETTINGS = os.path.join(ROOT, "flow", "creekbed", "settings.tcl")
CONFIG = os.path.join(ROOT, "signoff", "creekbed.toml")

DEF_HEAD = """VERSION 5.8 ;
DESIGN creekbed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 512000 320000 ) ;
SPECIALNETS 2 ;
"""


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def stripes(first, pitch, count, width=2000):
    return "".join(f"\n      NEW M9 {width} + SHAPE STRIPE ( {first + i * pitch} 2160 ) ( {first + i * pitch} 317840 )"
                   for i in range(count))


def grid_def(vss_first, vdd_first):
    return (DEF_HEAD + "- VSS ( * VSS ) + USE GROUND\n      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 1 0 )"
            + stripes(vss_first, 10000, 51) + " ;\n- VDD ( * VDD ) + USE POWER\n      + ROUTED M1 18 + SHAPE "
            "FOLLOWPIN ( 0 0 ) ( 1 0 )" + stripes(vdd_first, 10000, 50) + " ;\nEND SPECIALNETS\nEND DESIGN\n")


def main():
    failures = 0

    def expect(name, outcome, code, text):
        nonlocal failures
        if outcome[0] == code and text in outcome[1]:
            print(f"ok: {name} (exit {code})")
        else:
            failures += 1
            print(f"FAIL: {name}: exit {outcome[0]}, expected {code} with '{text}'\n{outcome[1]}")

    with open(SETTINGS) as handle:
        settings = handle.read()
    with open(CONFIG) as handle:
        config = handle.read()
    with tempfile.TemporaryDirectory() as folder:
        expect("the configuration as committed", run("--check"), 0, "matches")

        changed = write(folder, "changed.toml", config.replace('["M9", 13.5, 29]', '["M9", 13.5, 30]', 1))
        expect("a configuration with one point moved", run("--check", "--config", changed), 1, "differ")

        unmarked = write(folder, "unmarked.toml", config.replace("# end bump sources", ""))
        expect("a configuration without the end marker", run("--check", "--config", unmarked), 1, "no block")

        small = write(folder, "small.tcl", settings.replace("set bump_pad 16.0", "set bump_pad 1.0"))
        expect("pads too small for a strap", run("--check", "--settings", small), 1, "no VDD strap")

        unset = write(folder, "unset.tcl", settings.replace("set m9_offset", "set m9_start"))
        expect("settings without the strap offset", run("--check", "--settings", unset), 1, "sets no m9_offset")

        good = write(folder, "good.def", grid_def(8500, 13500))
        expect("straps where the settings put them", run("--check", "--def", good), 0, "every point")

        swapped = write(folder, "swapped.def", grid_def(13500, 8500))
        expect("the nets' straps swapped", run("--check", "--def", swapped), 1, "on no VDD M9 stripe")

        empty = write(folder, "empty.def", DEF_HEAD + "END SPECIALNETS\nEND DESIGN\n")
        expect("a layout without supply nets", run("--check", "--def", empty), 1, "no special net")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
