#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MAKEFILE = os.environ.get("EQUIV_MAKEFILE", os.path.join(ROOT, "Makefile"))
LEVEL = "creekbed"
MODULE = "clock_mux"
BUILD = os.path.join(ROOT, os.environ.get("BUILD", "build"))
WORK = os.path.join(BUILD, LEVEL, "equiv", "inputs")
SYNTHESIZED = os.environ.get("EQUIV_SYNTHESIZED", os.path.join(WORK, "synth", f"{LEVEL}.hier.v"))
NETLIST = os.environ.get("EQUIV_NETLIST", os.path.join(WORK, f"{LEVEL}_written.v"))


def change_one_gate(text):
    found = re.search(r"^module " + MODULE + r"\b.*?^endmodule\n", text, re.S | re.M)
    if not found:
        return text
    module = found.group(0)
    swap = {"OA": "AO", "AO": "OA"}
    changed = re.sub(r"^(\s*)(OA|AO)(\d+x\w+_ASAP7_75t_\w+)(\s)",
                     lambda m: m.group(1) + swap[m.group(2)] + m.group(3) + m.group(4), module, count=1, flags=re.M)
    return text.replace(module, changed)


def main():
    for path in (SYNTHESIZED, NETLIST):
        if not os.path.isfile(path):
            print(f"FAIL: no netlist {path}: run make equiv-{LEVEL} first")
            print("0 passed, 1 failed")
            return 1
    with open(SYNTHESIZED) as handle:
        text = handle.read()
    changed = change_one_gate(text)
    if changed == text:
        print(f"FAIL: no AND-OR gate to change in module {MODULE} of {SYNTHESIZED}")
        print("0 passed, 1 failed")
        return 1

    with tempfile.TemporaryDirectory() as folder:
        bad = os.path.join(folder, f"{LEVEL}_one_gate.v")
        with open(bad, "w") as handle:
            handle.write(changed)
        command = ["make", "-s", "-f", MAKEFILE, f"equiv-{LEVEL}", f"BUILD={BUILD}", f"EQUIV_SYNTHESIZED={bad}",
                   f"EQUIV_NETLIST={NETLIST}", f"EQUIV_WORK={folder}/work"]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=3600)
    output = result.stdout + result.stderr

    # the module is a box in the RTL job, so only its own job may catch the change
    words = ["equiv: rtl: pass", f"equiv: {MODULE}: FAIL", f"equiv: {LEVEL} NOT PROVEN"]
    if result.returncode == 0 or any(word not in output for word in words):
        print(f"FAIL: one gate of {MODULE} changed: exit {result.returncode}, expected non-zero with {words}\n{output}")
        print("0 passed, 1 failed")
        return 1
    print(f"ok: one gate of {MODULE} changed (exit {result.returncode})")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
