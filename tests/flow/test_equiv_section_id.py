#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MAKEFILE = os.environ.get("EQUIV_MAKEFILE", os.path.join(ROOT, "Makefile"))
LEVEL = "creekbed_section_id"
# the copy of the patched sources is made under a build folder given relative to the project
BUILD_ARGUMENT = os.environ.get("BUILD", "build")
BUILD = os.path.join(ROOT, BUILD_ARGUMENT)
SYNTHESIZED = os.environ.get("EQUIV_SYNTHESIZED",
                             os.path.join(BUILD, LEVEL, "equiv", "inputs", "synth", "creekbed.hier.v"))
RELEASED = os.environ.get("EQUIV_NETLIST", os.path.join(BUILD, "creekbed", "equiv", "inputs", "creekbed_written.v"))
SECTION_ID_BITS = 192
UNPAIRED = re.compile(r"^equiv: layout: without partner in the (golden|candidate): (\S+) \((\d+)\)$", re.M)


def problems_of(output, code):
    problems = []
    if code == 0:
        problems.append("exit 0")
    for word in ["equiv: rtl: pass", "equiv: layout: FAIL", "equiv: creekbed NOT PROVEN"]:
        if word not in output:
            problems.append(f"no '{word}'")

    # the released top lacks every section ID flop, and nothing else of the patched RTL
    unpaired = UNPAIRED.findall(output)
    section_id = sum(int(count) for design, name, count in unpaired
                     if design == "golden" and name.startswith("u_config_regs.cfg_section_id[*]"))
    if section_id != SECTION_ID_BITS:
        problems.append(f"{section_id} section ID flops of the patched RTL without partner, "
                        f"expected {SECTION_ID_BITS}")
    others = [name for design, name, count in unpaired
              if design == "golden" and not name.startswith(("u_config_regs.cfg_section_id[*]", "clockgate$"))]
    if others:
        problems.append(f"other registers of the patched RTL without partner: {', '.join(others)}")
    return problems


def main():
    for path in (SYNTHESIZED, RELEASED):
        if not os.path.isfile(path):
            print(f"FAIL: no netlist {path}: run make equiv-creekbed and equiv-{LEVEL} first")
            print("0 passed, 1 failed")
            return 1

    # the released top's netlist against the patched RTL
    with tempfile.TemporaryDirectory() as folder:
        command = ["make", "-s", "-f", MAKEFILE, f"equiv-{LEVEL}", f"BUILD={BUILD_ARGUMENT}",
                   f"EQUIV_SYNTHESIZED={SYNTHESIZED}", f"EQUIV_NETLIST={RELEASED}", f"EQUIV_WORK={folder}/work"]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=3600)
    output = result.stdout + result.stderr

    problems = problems_of(output, result.returncode)
    if problems:
        print(f"FAIL: released top against the patched RTL: {'; '.join(problems)}\n{output}")
        print("0 passed, 1 failed")
        return 1
    print(f"ok: released top against the patched RTL (exit {result.returncode})")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
