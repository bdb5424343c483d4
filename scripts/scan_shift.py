#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a gate-level netlist, with the kit's cell
models, and checks that it arrives at scan_out after exactly the chain's length."""
import argparse
import os
import random
import re
import shlex
import subprocess
import sys

PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\d+)\s+(\d+)\s+\d+\s+\d+\s+(yes|no)\s+(\S+)\s+(\S+)$", line.strip())
            if match:
                chains.append({"chain": int(match.group(1)), "length": int(match.group(2)),
                               "inverting": match.group(3) == "yes", "first": match.group(4),
                               "last": match.group(5)})
    if not chains:
        sys.exit(f"scan_shift: no chains in {path}")
    chains.sort(key=lambda chain: chain["chain"])
    if [chain["chain"] for chain in chains] != list(range(len(chains))):
        sys.exit(f"scan_shift: chains in {path} are not numbered 0 to {len(chains) - 1}")
    return chains


def read_ports(netlist, top):
    text = open(netlist).read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"scan_shift: {netlist} has no module {top}")
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;",
                                      match.group(1), re.M):
        ports[name] = direction
    return ports


# The report's end flops must be in the netlists, or a stale report would read as a broken chain.
def check_ends(chains, netlists):
    names = set()
    for netlist in netlists:
        with open(netlist) as handle:
            for line in handle:
                match = re.match(r"^\s*\w+_ASAP7_75t_[A-Z]+\s+\\?(\S+)\s*\(", line)
                if match:
                    names.add(match.group(1))
    for chain in chains:
        for end in ("first", "last"):
            name = chain[end].replace("\\", "").rsplit("/", 1)[-1]
            if name not in names:
                sys.exit(f"scan_shift: FAIL, the {end} flop of chain {chain['chain']} ({chain[end]}) "
                         f"is not in the netlist")


def used_cells(netlists):
    cells = set()
    for netlist in netlists:
        with open(netlist) as handle:
            for line in handle:
                match = re.match(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s", line)
                if match:
                    cells.add(match.group(1))
    return cells


# The platform's models are written for the RVT cells. Other flavors share their function, so
# each needed module is copied under the flavor's name.
def write_cell_models(cell_dir, cells, path):
    modules = {}
    primitives = {}
    for name in sorted(os.listdir(cell_dir)):
        if not name.startswith("asap7sc7p5t_") or not name.endswith(".v"):
            continue
        text = open(os.path.join(cell_dir, name)).read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives[match.group(1)] = match.group(0)

    missing = []
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for name in sorted(primitives):
            out.write(primitives[name] + "\n\n")
        for cell in sorted(cells):
            base, flavor = re.match(r"^(\w+)_ASAP7_75t_([A-Z]+)$", cell).groups()
            if base in modules:
                body = modules[base].replace(f"{base}_ASAP7_75t_R", cell, 1)
                out.write("`celldefine\n" + body + "\n`endcelldefine\n\n")
            elif base.startswith(PHYSICAL_CELLS):
                out.write(f"module {cell};\nendmodule\n\n")
            else:
                missing.append(cell)
    if missing:
        sys.exit(f"scan_shift: no model for {', '.join(missing)}")


def write_bench(path, top, ports, clocks, held, chains, cycles, folder):
    width = len(chains)
    connections = []
    for name, direction in sorted(ports.items()):
        if name in ("scan_in", "scan_out"):
            continue
        if direction == "output":
            connections.append(f".{name}()")
        elif name in clocks:
            connections.append(f".{name}(clock)")
        else:
            connections.append(f".{name}('{held.get(name, 0)})")
    connections += [".scan_in(scan_in)", ".scan_out(scan_out)"]
    joined = ",\n    ".join(connections)
    pattern = os.path.join(folder, "pattern.mem")
    trace = os.path.join(folder, "trace.txt")
    with open(path, "w") as out:
        out.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};

  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [CYCLES];
  integer trace;

  {top} dut (
    {joined}
  );

  // scan_in changes while the clock is low, and scan_out is read just before each rising edge
  initial begin
    $readmemb("{pattern}", pattern);
    trace = $fopen("{trace}", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $fwrite(trace, "%b\\n", scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fclose(trace);
    $finish;
  end
endmodule
""")


def arrival(sent, seen):
    """Finds the shift and polarity under which the pattern does arrive, if any."""
    flipped = "".join("1" if bit == "0" else "0" for bit in sent)
    for shift in range(len(seen)):
        tail = seen[shift:]
        if len(tail) < 16:
            break
        if tail == sent[:len(tail)]:
            return shift, False
        if tail == flipped[:len(tail)]:
            return shift, True
    return None


def check(chains, patterns, trace_lines):
    width = len(chains)
    failures = 0
    for chain in chains:
        index = chain["chain"]
        length = chain["length"]
        sent = "".join(line[width - 1 - index] for line in patterns)
        seen = "".join(line[width - 1 - index] for line in trace_lines)
        expected = "".join(("1" if bit == "0" else "0") if chain["inverting"] else bit
                           for bit in sent[:len(seen) - length])
        observed = seen[length:]
        if observed == expected:
            print(f"chain {index}: {length} flops, the pattern arrives after exactly {length} shifts"
                  f"{', inverted' if chain['inverting'] else ''} ({len(observed)} bits compared)")
            continue
        failures += 1
        unknown = [cycle for cycle, bit in enumerate(observed, length) if bit not in "01"]
        found = arrival(sent, seen)
        if unknown:
            reason = f"scan_out[{index}] is {observed[unknown[0] - length]} at cycle {unknown[0]}"
        else:
            reason = f"scan_out[{index}] differs from the pattern"
        if found:
            shift, inverted = found
            reason += f"; the pattern arrives after {shift} shifts{' inverted' if inverted else ''}, " \
                      f"not after {length}{' inverted' if chain['inverting'] else ''}"
        else:
            reason += f"; the pattern never arrives (last flop {chain['last']})"
        print(f"chain {index}: FAIL, {reason}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="the level's netlist, then those of its partitions")
    parser.add_argument("--chains", required=True, help="the level's chain report")
    parser.add_argument("--model", action="append", default=[], help="a macro's simulation model")
    parser.add_argument("--cells", default=os.path.join(os.environ.get(
        "PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "verilog", "stdcell"))
    parser.add_argument("--clock", action="append", required=True, help="a port that takes the shift clock")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=VALUE",
                        help="a static input; all others are held at 0")
    parser.add_argument("--extra", type=int, default=64, help="bits compared beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", required=True,
                        help="command line with {top}, {files} and {folder} in place of the bench's")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = os.path.abspath(args.out)
    os.makedirs(folder, exist_ok=True)
    for stale in ("trace.txt", "simulation.log"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))

    chains = read_chains(args.chains)
    check_ends(chains, args.netlist)
    ports = read_ports(args.netlist[0], args.top)
    for name in ["scan_in", "scan_out"] + args.clock:
        if name not in ports:
            sys.exit(f"scan_shift: {args.top} has no port {name}")
    held = {}
    for item in args.set:
        name, _, value = item.partition("=")
        if name not in ports or value not in ("0", "1"):
            sys.exit(f"scan_shift: bad --set {item}")
        held[name] = int(value)

    cycles = max(chain["length"] for chain in chains) + args.extra
    generator = random.Random(args.seed)
    patterns = ["".join(generator.choice("01") for _ in chains) for _ in range(cycles)]
    with open(os.path.join(folder, "pattern.mem"), "w") as out:
        out.write("\n".join(patterns) + "\n")

    cell_models = os.path.join(folder, "cells.v")
    write_cell_models(args.cells, used_cells(args.netlist), cell_models)
    bench = os.path.join(folder, "scan_shift_tb.sv")
    write_bench(bench, args.top, ports, args.clock, held, chains, cycles, folder)
    files = os.path.join(folder, "files.f")
    with open(files, "w") as out:
        for path in [cell_models] + args.model + args.netlist + [bench]:
            out.write(os.path.abspath(path) + "\n")

    command = args.simulator.format(top="scan_shift_tb", files=files, folder=folder)
    log = os.path.join(folder, "simulation.log")
    try:
        with open(log, "w") as out:
            result = subprocess.run(shlex.split(command), cwd=folder, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"scan_shift: FAIL, the simulation took more than {args.timeout} s (log {log})")
    except OSError as error:
        sys.exit(f"scan_shift: FAIL, the simulator did not start: {error}")
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-20:]
        sys.exit("\n".join(tail) + f"\nscan_shift: FAIL, the simulator exited with {result.returncode} (log {log})")

    trace = os.path.join(folder, "trace.txt")
    if not os.path.exists(trace):
        sys.exit(f"scan_shift: FAIL, the bench wrote no trace (log {log})")
    lines = [line.strip().lower() for line in open(trace) if line.strip()]
    if len(lines) != cycles or any(len(line) != len(chains) for line in lines):
        sys.exit(f"scan_shift: FAIL, the trace holds {len(lines)} of {cycles} cycles")

    failures = check(chains, patterns, lines)
    if failures:
        sys.exit(f"scan_shift: FAIL, {failures} of {len(chains)} chains of {args.top}")
    print(f"scan_shift: PASS, {len(chains)} chains of {args.top}")


if __name__ == "__main__":
    main()
