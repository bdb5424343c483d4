#!/usr/bin/env python3
"""Writes, as a Tcl list, the registers of a reference netlist that match a pattern and the
gates of their next-state logic, back to the registers and ports that the reference shares with
the layout."""
import argparse
import fnmatch
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")


def read_netlist(path):
    text = open(path).read()
    ports = set()
    for kind, body in re.findall(r"^\s*(input|output)\s+(.*?);", text, re.M | re.S):
        for name in re.findall(r"([\\\w.$\[\]]+)\s*$", body.replace(",", "\n"), re.M):
            ports.add(name.strip())
    cells = {}
    drivers = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        name = name[1:] if name.startswith("\\") else name
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    return cells, drivers, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--registers", required=True, help="instance pattern of the new registers")
    parser.add_argument("--prefix", required=True, help="prefix of the copied gates' and nets' names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, drivers, ports = read_netlist(args.reference)
    registers = sorted(name for name in cells if fnmatch.fnmatchcase(name, args.registers))
    if not registers:
        sys.exit(f"eco_cone: no register matches {args.registers}")

    gates = []
    seen = set()

    def source(net):
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return "const:" + net[-1]
        if net not in drivers:
            if net.lstrip("\\") in ports:
                return "port:" + net.lstrip("\\")
            sys.exit(f"eco_cone: net {net} has no driver in the reference")
        name, pin = drivers[net]
        master, _ = cells[name]
        if master.startswith(SEQUENTIAL) and name not in registers:
            return f"reg:{name}:{pin}"
        if name not in seen and name not in registers:
            seen.add(name)
            stack.append(name)
        return "new:" + net.lstrip("\\")

    stack = []
    entries = []
    for name in registers:
        master, pins = cells[name]
        entries.append((name, master, {pin: source(net) for pin, net in pins.items() if pin not in ("CLK",)}))
    while stack:
        name = stack.pop()
        master, pins = cells[name]
        connections = {}
        for pin, net in pins.items():
            if pin in OUTPUTS:
                connections[pin] = "new:" + net.lstrip("\\")
            else:
                connections[pin] = source(net)
        gates.append((args.prefix + name, master, connections))

    with open(args.out, "w") as out:
        out.write(f"# written by scripts/eco_cone.py from {args.reference}\n")
        out.write("set eco_registers {\n")
        for name, master, connections in entries:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            out.write(f"  {{{{{name}}} {master} {{{pins}}}}}\n")
        out.write("}\nset eco_gates {\n")
        for name, master, connections in sorted(gates):
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            out.write(f"  {{{{{name}}} {master} {{{pins}}}}}\n")
        out.write("}\n")
    print(f"eco_cone: {len(entries)} registers and {len(gates)} gates of their next state")


if __name__ == "__main__":
    main()
