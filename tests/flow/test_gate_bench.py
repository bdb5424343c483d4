#!/usr/bin/env python3
"""The gate-level bench check on a small netlist: it passes a good netlist, and fails a netlist
with a wrong cell, a bench that gives no verdict, a missing netlist and logs that report an error
or print after the verdict."""
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from gate_bench import judge  # noqa: E402

CHECK = os.path.join(ROOT, "scripts", "gate_bench.py")
BUILD = os.environ.get("SIM_GATE_BUILD", "")
RUN = os.environ.get("SIM_GATE_RUN", "")
START_RANDOM = os.environ.get("SIM_START_RANDOM", "")
START_ONES = os.environ.get("SIM_START_ONES", "")

NETLIST = """module tiny (a, clk, y);
  input a;
  input clk;
  output y;
  wire n1;
  {cell} u1 (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n1), .QN(y));
endmodule
"""

# y is the inverse of the inverted input one clock later: y == a after each edge
BENCH = """`timescale 1ns/1ps
module tiny_tb;
  logic a = 1'b0, clk = 1'b0;
  wire y;
  real period_ns = 1.0;
  int errors = 0;
  tiny dut (.a(a), .clk(clk), .y(y));
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    repeat (16) begin
      a = $urandom_range(0, 1);
      #(period_ns / 2) clk = 1'b1;
      #(period_ns / 2) clk = 1'b0;
      if (y !== a) errors++;
    end
    {verdict}
    $finish;
  end
endmodule
"""
VERDICT = 'if (errors == 0) $display("BENCH PASS"); else $display("BENCH FAIL %0d errors", errors);'


def run(folder, name, cell="INVx1_ASAP7_75t_R", verdict=VERDICT, netlist_exists=True):
    work = os.path.join(folder, name)
    os.makedirs(work)
    netlist = os.path.join(work, "tiny.v")
    if netlist_exists:
        with open(netlist, "w") as out:
            out.write(NETLIST.format(cell=cell))
    bench = os.path.join(work, "tiny_tb.sv")
    with open(bench, "w") as out:
        out.write(BENCH.replace("{verdict}", verdict))
    design = os.path.join(work, "design.json")
    with open(design, "w") as out:
        out.write('{"clocks": [{"port": "clk", "period_ns": 2.0, "target_ns": 2.0}]}\n')
    command = [sys.executable, CHECK, "--dut", "tiny", "--netlist", netlist, "--bench", bench,
               "--bench-top", "tiny_tb", "--plusargs", "+test=tiny", "--design", design,
               "--start", f"random1={START_RANDOM}1", "--start", f"ones={START_ONES}", "--workdir", work,
               "--build", BUILD, "--run", RUN,
               "--timeout", "600", "--out", os.path.join(work, "out")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1300)
    return result.returncode, result.stdout + result.stderr


def log_case(folder, name, text):
    path = os.path.join(folder, name + ".log")
    with open(path, "w") as out:
        out.write(text)
    return judge(path)


def main():
    if not (BUILD and RUN and START_RANDOM and START_ONES):
        sys.exit("test_gate_bench: SIM_GATE_BUILD, SIM_GATE_RUN, SIM_START_RANDOM and SIM_START_ONES must be set")
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, text, passes in [
            ("pass", "case x\nBENCH PASS\n- Simulation ended: $finish at 30 ns\n", True),
            ("fail_line", "BENCH FAIL header 3\nBENCH PASS\n", False),
            ("error", "%Error: tb.sv:10: slot 2 header\nBENCH PASS\n", False),
            ("no_verdict", "case x\n", False),
            ("after_verdict", "BENCH PASS\nslot 3: 1 of 2 frames arrived\n", False),
        ]:
            reason = log_case(folder, name, text)
            if (reason is None) != passes:
                failures += 1
                print(f"log {name}: FAIL, judged {'a pass' if reason is None else reason}")
            else:
                print(f"log {name}: {'passes' if passes else 'fails'} as it should ({reason or 'pass'})")

        for name, kwargs, passes in [
            ("good_netlist", {}, True),
            ("wrong_cell", {"cell": "BUFx2_ASAP7_75t_R"}, False),
            ("no_verdict", {"verdict": ""}, False),
            ("missing_netlist", {"netlist_exists": False}, False),
        ]:
            code, output = run(folder, name, **kwargs)
            if (code == 0) != passes:
                failures += 1
                print(f"run {name}: FAIL, exit {code}\n{output}")
            else:
                last = output.strip().splitlines()[-1] if output.strip() else ""
                print(f"run {name}: exit {code} as it should ({last})")
    if failures:
        sys.exit(f"test_gate_bench: FAIL, {failures} cases")
    print("test_gate_bench: PASS")


if __name__ == "__main__":
    main()
