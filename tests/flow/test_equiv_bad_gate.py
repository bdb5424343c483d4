#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MAKEFILE = os.environ.get("EQUIV_MAKEFILE", os.path.join(ROOT, "Makefile"))
LEVEL = "lane"
NETLIST = os.environ.get("EQUIV_NETLIST", os.path.join(ROOT, "build", LEVEL, "equiv", "inputs", f"{LEVEL}_written.v"))


def invert_one_gate(text):
    pattern = re.compile(r"^(\s*)XOR2(x\w+_ASAP7_75t_\w+)(\s)", re.M)
    return pattern.sub(r"\1XNOR2\2\3", text, count=1)


def main():
    if not os.path.isfile(NETLIST):
        print(f"FAIL: no netlist {NETLIST}: run make equiv-{LEVEL} first")
        return 1
    with open(NETLIST) as handle:
        text = handle.read()
    changed = invert_one_gate(text)
    if changed == text:
        print(f"FAIL: no XOR2 gate to change in {NETLIST}")
        return 1

    with tempfile.TemporaryDirectory() as folder:
        bad = os.path.join(folder, f"{LEVEL}_one_gate.v")
        with open(bad, "w") as handle:
            handle.write(changed)
        command = ["make", "-s", "-f", MAKEFILE, f"equiv-{LEVEL}", f"EQUIV_NETLIST={bad}", f"EQUIV_WORK={folder}/work"]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=3600)
    output = result.stdout + result.stderr

    # the RTL job must still pass, so that the failure is the changed gate's
    words = ["equiv: rtl: pass", "equiv: layout: FAIL", f"equiv: {LEVEL} NOT PROVEN"]
    if result.returncode == 0 or any(word not in output for word in words):
        print(f"FAIL: one gate changed: exit {result.returncode}, expected non-zero with {words}\n{output}")
        print("0 passed, 1 failed")
        return 1
    print(f"ok: one gate changed (exit {result.returncode})")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
