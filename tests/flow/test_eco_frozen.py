#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.realpath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "eco_frozen.py")

CONFIG = """name = "example"
# begin changed cells: written by scripts/eco_frozen.py from the ECO stage's change report
except = [
]
# end changed cells
"""

CHANGES = """added eco_gate AO21x1_ASAP7_75t_L
added u_regs.value[0]$_DFFE_PP_ SDFHx1_ASAP7_75t_L
resized _100_ AO32x1_ASAP7_75t_L AO322x2_ASAP7_75t_L
moved _100_ 100 200 154 200
moved _200_ 300 200 354 200
nets with changed pins 12
"""


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = 0
    checks = 0

    def expect(name, outcome, code, text):
        nonlocal failures, checks
        checks += 1
        if outcome[0] == code and text in outcome[1]:
            print(f"ok: {name} (exit {code})")
        else:
            failures += 1
            print(f"FAIL: {name}: exit {outcome[0]}, expected {code} with '{text}'\n{outcome[1]}")

    with tempfile.TemporaryDirectory() as folder:
        config = os.path.join(folder, "example.toml")
        changes = os.path.join(folder, "changes.rpt")
        with open(config, "w") as handle:
            handle.write(CONFIG)
        with open(changes, "w") as handle:
            handle.write(CHANGES)

        expect("an empty table is out of date", run("--check", "--changes", changes, "--config", config), 1,
               "does not list")
        expect("the table is written", run("--changes", changes, "--config", config), 0, "2 moved")
        written = open(config).read()
        for name in ["_100_", "_200_", "u_regs.value[0]$_DFFE_PP_"]:
            checks += 1
            if f'"{name}"' not in written:
                failures += 1
                print(f"FAIL: {name} is not in the written table")
        checks += 1
        if '"eco_gate"' in written:
            failures += 1
            print("FAIL: an added gate that is no clock sink is in the table")
        expect("the written table is up to date", run("--check", "--changes", changes, "--config", config), 0,
               "lists the changes")

        with open(changes, "a") as handle:
            handle.write("moved _300_ 1 2 3 4\n")
        expect("a new move makes the table out of date",
               run("--check", "--changes", changes, "--config", config), 1, "does not list")
        with open(changes, "w") as handle:
            handle.write(CHANGES.replace("nets with changed pins 12\n", ""))
        expect("a report cut short fails", run("--check", "--changes", changes, "--config", config), 1,
               "cut short")
        with open(changes, "w") as handle:
            handle.write("swapped _100_\n" + CHANGES)
        expect("an unread line fails", run("--check", "--changes", changes, "--config", config), 1, "unread line")

    print(f"{checks - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
