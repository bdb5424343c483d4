#!/usr/bin/env python3
"""Proves a level's last netlist equal to its RTL."""
import argparse
import fnmatch
import json
import os
import re
import shutil
import string
import subprocess
import sys
import time

TOOLS = os.path.dirname(os.path.realpath(__file__))
ROOT = os.path.dirname(TOOLS)
SYNTH = "gatesyn"
PNR = "laypnr"
EQUIV = "eqcheck"
PHYSICAL_CELLS = ["TAPCELL*", "FILLER*", "DECAP*"]

# The resets are held this many ticks in the RTL job, long enough for every reset
# synchronizer and the crossing handshakes that extend the top's internal resets.
RESET_CYCLES = 64


def run(command, log, env=None, timeout=None, cwd=None):
    print("+ " + " ".join(command), flush=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=timeout,
                                    cwd=cwd)
        except subprocess.TimeoutExpired:
            print(f"equiv: {command[0]} timed out after {timeout} s, see {log}")
            return 124
        except OSError as error:
            print(f"equiv: {command[0]} could not run: {error}")
            return 127
    return result.returncode


def tail(path, count=15):
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    print("\n".join(lines[-count:]))


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def leave_out_ports(text, ports):
    for port in ports:
        header = re.compile(r"([(,])\s*" + port + r"\s*([,)])")
        text = header.sub(lambda m: m.group(1) if m.group(2) == "," else m.group(2), text, count=1)
        text = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?" + port + r"\s*;\n", "", text, flags=re.M)
        text = re.sub(r"^\s*assign\s+" + port + r"\b[^;]*;\n", "", text, flags=re.M)
        text = re.sub(r"\.(\w+)\(\s*" + port + r"(\s*\[\d+\])?\s*\)", r".\1()", text)
        if re.search(r"(?<![.\w$\\])" + port + r"\b", text):
            sys.exit(f"equiv: the output {port} is still read in the netlist")
    return text


def count_physical(text):
    count = 0
    for cell in re.findall(r"^\s*(\w+)\s+\S+\s*\(", text, re.M):
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in PHYSICAL_CELLS):
            count += 1
    return count


def prepare_netlist(source, target, ports):
    with open(source) as handle:
        text = leave_out_ports(handle.read(), ports)
    with open(target, "w") as handle:
        handle.write(text)
    return count_physical(text)


def fill(template, target, values):
    with open(os.path.join(TOOLS, template)) as handle:
        text = string.Template(handle.read()).substitute(values)
    with open(target, "w") as handle:
        handle.write(text)


def prove(name, job, report, dropped, work, budget):
    started = time.monotonic()
    code = run([EQUIV, "--config", os.path.basename(job)], os.path.join(work, f"{name}.out"), timeout=budget + 300)
    seconds = time.monotonic() - started
    tail(os.path.join(work, f"{name}.out"), 3)
    verdict = "none"
    passed = code == 0
    if os.path.exists(report):
        with open(report) as handle:
            result = json.load(handle)
        verdict = result.get("verdict", "none")
        found = result.get("counted", {}).get("instances_dropped")
        if passed and found != dropped:
            print(f"equiv: {name}: instances dropped {found}, expected {dropped} (physical cells only)")
            passed = False
        passed = passed and verdict == "EQUIVALENT"
    else:
        passed = False
    print(f"equiv: {name}: {'pass' if passed else 'FAIL'}, {EQUIV} exit {code}, {verdict}, {seconds:.0f} s")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the level's design description (JSON)")
    parser.add_argument("--netlist", required=True, help="the last netlist (.v), or a layout (.odb) to write it from")
    parser.add_argument("--work", required=True, help="folder for the jobs and their results")
    parser.add_argument("--leave-out", action="append", default=[], metavar="PORT",
                        help="an output left out of both sides, such as a scan output")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900, help="seconds for each job")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]
    files = [os.path.realpath(os.path.join(ROOT, path)) for path in design["files"]]
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + design.get("more_resets", [])
    reset_values = ", ".join(f"{reset['port']}: {0 if reset['active'] == 'low' else 1}" for reset in resets)
    libraries = [os.path.realpath(path) for path in
                 os.environ["LIB_FILES"].split() + os.environ.get("MACRO_LIB_FILES", "").split()]
    blackboxes = os.environ.get("SYNTH_BLACKBOXES", "").split()

    start = os.getcwd()
    netlist_source = os.path.realpath(args.netlist)
    if not os.path.isfile(netlist_source):
        sys.exit(f"equiv: no netlist {args.netlist}")

    # the checker refuses symbolic links, and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    os.chdir(work)

    # netlist of a layout
    if netlist_source.endswith(".odb"):
        written = os.path.join(inputs, f"{top}_written.v")
        env = dict(os.environ, EQUIV_ODB=netlist_source, EQUIV_NETLIST=written)
        command = [PNR, "-threads", str(args.threads), "-no_splash", "-no_init", "-exit",
                   os.path.join(TOOLS, "equiv_netlist.tcl")]
        if run(command, os.path.join(work, "netlist.log"), env=env, timeout=600) != 0 or not os.path.exists(written):
            tail(os.path.join(work, "netlist.log"))
            sys.exit("equiv: the netlist could not be written")
        netlist_source = written

    # reference from the RTL
    reference = os.path.join(inputs, f"{top}_ref.v")
    command = [SYNTH, "ref", "--top", top, "--threads", str(args.threads), "-o", reference,
               "--findings", os.path.join(work, "ref.findings")]
    command += [word for library in libraries for word in ("--lib", library)]
    command += [word for box in blackboxes for word in ("--blackbox", box)]
    command += [word for port in args.leave_out for word in ("--remove-port", port)]
    if run(command + files, os.path.join(work, "ref.log"), timeout=600) != 0 or not os.path.exists(reference):
        tail(os.path.join(work, "ref.log"))
        sys.exit("equiv: the reference could not be written")

    # synthesis with stages and hints, from where the flow's paths hold
    synth_dir = os.path.join(inputs, "synth")
    os.makedirs(synth_dir)
    env = dict(os.environ, SYNTH_TOP=top, SYNTH_DIR=synth_dir, SYNTH_FILES=" ".join(files),
               SYNTH_SCRIPT=os.path.join(TOOLS, "synth.tcl"), THREADS=str(args.threads))
    command = [SYNTH, os.path.join(TOOLS, "equiv_synth.tcl")]
    synthesized_source = os.path.join(synth_dir, f"{top}.v")
    if run(command, os.path.join(work, "synth.log"), env=env, timeout=1800, cwd=start) != 0 \
            or not os.path.exists(synthesized_source):
        tail(os.path.join(work, "synth.log"))
        sys.exit("equiv: synthesis failed")

    synthesized = os.path.join(inputs, f"{top}_synth.v")
    netlist = os.path.join(inputs, f"{top}_netlist.v")
    prepare_netlist(synthesized_source, synthesized, args.leave_out)
    physical = prepare_netlist(netlist_source, netlist, args.leave_out)

    values = {
        "top": top,
        "reference": os.path.relpath(reference, work),
        "boxes": os.path.relpath(reference + ".boxes", work),
        "synthesized": os.path.relpath(synthesized, work),
        "netlist": os.path.relpath(netlist, work),
        "hints": os.path.relpath(os.path.join(synth_dir, "hints"), work),
        "libraries": yaml_list(libraries),
        "clocks": yaml_list(clocks),
        "resets": "{" + reset_values + "}",
        "reset_cycles": RESET_CYCLES,
        "physical_cells": "[" + ", ".join(PHYSICAL_CELLS) + "]",
        "threads": args.threads,
        "budget": args.budget,
    }

    # RTL to synthesized netlist, then synthesized netlist to the last one
    passed = True
    for name, template, dropped in (("rtl", "equiv_rtl.yaml", [0, 0]),
                                    ("layout", "equiv_layout.yaml", [0, physical])):
        job = os.path.join(work, f"{name}.yaml")
        report = os.path.join(work, f"{name}.json")
        fill(template, job, dict(values, report=os.path.basename(report), log=f"{name}.log"))
        passed = prove(name, job, report, dropped, work, args.budget) and passed

    print(f"equiv: {top} {'equivalent' if passed else 'NOT PROVEN'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
