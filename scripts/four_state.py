#!/usr/bin/env python3
"""Runs the RTL in four states from an unknown start through the resets' minimum length, and
checks that the watched outputs are known from the release on."""
import argparse
import os
import re
import shlex
import subprocess
import sys

# the specification's minimum reset, 16 eth_clk cycles of the bench's 3104 ps
RESET_PS = 16 * 3104
SAMPLE_PS = 25


def read_ports(files, top):
    for path in files:
        text = re.sub(r"//.*", "", open(path).read())
        match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)\)\s*;", text, re.S | re.M)
        if not match:
            continue
        header = re.sub(r"#\s*\(.*?\)\s*\(", "(", match.group(1), count=1, flags=re.S)
        ports = {}
        for direction, ranges, name in re.findall(
                r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:signed\s*)?((?:\[[^\]]*\]\s*)*)(\w+)", header):
            bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*", ranges)
            width = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1 if bounds else (1 if not ranges else None)
            ports[name] = (direction, width)
        return ports
    sys.exit(f"four_state: no file defines module {top}")


def write_bench(path, top, ports, clocks, resets, held, watched, watch_ps, random_inputs):
    lines = ["`timescale 1ps/1ps", "module four_state_tb;"]
    driven = [name for name, (direction, _) in sorted(ports.items())
              if direction == "input" and name not in clocks and name not in resets and name not in held]
    if random_inputs:
        for name in driven:
            lines.append(f"  logic [{ports[name][1] - 1}:0] {name} = '0;")
    for name, period in clocks.items():
        lines.append(f"  logic {name} = 1'b0;")
    for name in resets:
        lines.append(f"  logic {name};")
    lines += ["  logic checking = 1'b0;", f"  logic [{len(watched) - 1}:0] reported = '0;", ""]
    for name, period in clocks.items():
        lines.append(f"  always #{period // 2} {name} = ~{name};")
    lines.append("")

    # new known values on every other input at each falling edge of the first clock
    if random_inputs:
        lines.append(f"  always @(negedge {next(iter(clocks))}) begin")
        for name in driven:
            words = ", ".join(["$urandom"] * ((ports[name][1] + 31) // 32))
            lines.append(f"    {name} = {ports[name][1]}'({{{words}}});")
        lines += ["  end", ""]

    connections = []
    for name, (direction, _) in sorted(ports.items()):
        if direction == "output":
            connections.append(f".{name}()")
        elif name in clocks or name in resets or (random_inputs and name in driven):
            connections.append(f".{name}({name})")
        else:
            connections.append(f".{name}('{held.get(name, 0)})")
    joined = ",\n    ".join(connections)
    lines += [f"  {top} dut (", f"    {joined}", "  );", ""]

    asserted = " ".join(f"{name} = 1'b0;" for name in resets)
    released = " ".join(f"{name} = 1'b1;" for name in resets)
    lines += [
        "  // resets from an unknown level, asserted for the minimum length",
        "  initial begin",
        f"    #1 {asserted}",
        f"    #{RESET_PS};",
        f"    {released}",
        "    checking = 1'b1;",
        f"    #{watch_ps};",
        '    $display("four_state: end at %0t ps", $time);',
        "    $finish;",
        "  end",
        "",
        f"  always #{SAMPLE_PS} if (checking) begin",
    ]
    for index, name in enumerate(watched):
        lines += [
            f"    if (!reported[{index}] && $isunknown(dut.{name})) begin",
            f'      $display("four_state: unknown {name} = %b at %0t ps, %0t ps after the release", '
            f"dut.{name}, $time, $time - {RESET_PS + 1});",
            f"      reported[{index}] = 1'b1;",
            "    end",
        ]
    lines += ["  end", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True, metavar="PORT=PERIOD_PS")
    parser.add_argument("--reset", action="append", required=True, help="an active-low reset port")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=VALUE",
                        help="a static input; all others are held at 0")
    parser.add_argument("--watch", action="append", required=True, help="an output that must stay known")
    parser.add_argument("--random", action="store_true", help="drive the other inputs at random")
    parser.add_argument("--cycles", type=int, default=400, help="cycles of the slowest clock after the release")
    parser.add_argument("--simulator", required=True, help="command line with {top}, {files} and {folder}")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+", help="the RTL and the macros' models")
    args = parser.parse_args()

    folder = os.path.abspath(args.out)
    os.makedirs(folder, exist_ok=True)
    ports = read_ports(args.files, args.top)

    clocks = {}
    for item in args.clock:
        name, _, period = item.partition("=")
        if name not in ports or not period.isdigit():
            sys.exit(f"four_state: bad --clock {item}")
        clocks[name] = int(period)
    held = {}
    for item in args.set:
        name, _, value = item.partition("=")
        if name not in ports or value not in ("0", "1"):
            sys.exit(f"four_state: bad --set {item}")
        held[name] = int(value)
    for name in args.reset + args.watch:
        if name not in ports:
            sys.exit(f"four_state: {args.top} has no port {name}")

    watch_ps = args.cycles * max(clocks.values())
    bench = os.path.join(folder, "four_state_tb.sv")
    if args.random:
        unsized = [name for name, (direction, width) in ports.items() if direction == "input" and width is None]
        if unsized:
            sys.exit(f"four_state: no numeric width for {', '.join(unsized)}")
    write_bench(bench, args.top, ports, clocks, args.reset, held, args.watch, watch_ps, args.random)
    files = os.path.join(folder, "files.f")
    with open(files, "w") as out:
        for path in args.files + [bench]:
            out.write(os.path.abspath(path) + "\n")

    command = args.simulator.format(top="four_state_tb", files=files, folder=folder)
    log = os.path.join(folder, "simulation.log")
    try:
        with open(log, "w") as out:
            result = subprocess.run(shlex.split(command), cwd=folder, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"four_state: FAIL, the simulation took more than {args.timeout} s (log {log})")
    except OSError as error:
        sys.exit(f"four_state: FAIL, the simulator did not start: {error}")
    text = open(log).read()
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-20:])
        sys.exit(f"{tail}\nfour_state: FAIL, the simulator exited with {result.returncode} (log {log})")
    if "four_state: end at" not in text:
        sys.exit(f"four_state: FAIL, the bench did not reach its end (log {log})")

    unknown = [line for line in text.splitlines() if line.startswith("four_state: unknown")]
    for line in unknown:
        print(line)
    if unknown:
        sys.exit(f"four_state: FAIL, {len(unknown)} of {len(args.watch)} outputs of {args.top} unknown after reset")
    print(f"four_state: PASS, {' '.join(args.watch)} known from the release of {' and '.join(args.reset)} "
          f"after {RESET_PS} ps through {args.cycles} cycles of the slowest clock")


if __name__ == "__main__":
    main()
