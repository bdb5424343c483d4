#!/usr/bin/env python3
"""Counts the cells of a flat netlist by kind and threshold voltage."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
VT = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, help="fail above this share of SLVT cells, in percent")
    args = parser.parse_args()

    text = open(args.netlist).read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        sys.exit(f"cell_report: {args.netlist} holds {len(modules)} modules, expected one flat module")

    vt_count = collections.Counter()
    kinds = collections.Counter()
    others = collections.Counter()
    for cell, _ in INSTANCE.findall(text):
        match = re.match(r"^(\w+?)_ASAP7_75t_(SL|L|R)$", cell)
        if not match:
            if cell not in ("module", "input", "output", "wire", "assign"):
                others[cell] += 1
            continue
        vt_count[VT[match.group(2)]] += 1
        base = match.group(1)
        kinds["sequential" if SEQUENTIAL.match(base) else "combinational"] += 1
        if base.startswith("ICG"):
            kinds["clock gates"] += 1
        if base.startswith(("DFF", "SDF")):
            kinds["flops"] += 1

    total = sum(vt_count.values())
    if total == 0:
        sys.exit(f"cell_report: no standard cells in {args.netlist}")
    slvt = 100.0 * vt_count["SLVT"] / total
    print(f"netlist {args.netlist} ({modules[0]})")
    print(f"standard cells {total}")
    for name in ("flops", "clock gates", "sequential", "combinational"):
        print(f"  {name} {kinds[name]}")
    for vt in ("LVT", "SLVT", "RVT"):
        print(f"  {vt} {vt_count[vt]} ({100.0 * vt_count[vt] / total:.1f}%)")
    for cell, count in sorted(others.items()):
        print(f"other instances {cell} {count}")
    if args.max_slvt is not None and slvt > args.max_slvt:
        sys.exit(f"cell_report: SLVT share {slvt:.1f}% is over {args.max_slvt:g}%")


if __name__ == "__main__":
    main()
