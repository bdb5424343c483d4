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

# a kept module, which has no registers, compared cell by cell with its RTL
MODULE_JOB = """input_paths:
  - ['${module_reference}']
  - ['${module_netlist}']
verilog_design1_top: '${module}'
verilog_design2_top: '${module}'
liberty_files: ${libraries}
coarse_cells: true
threads: ${threads}
budget_wall_s: ${budget}
report_json: '${report}'
log_file: '${log}'
"""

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


def prepare_netlist(text, target, ports):
    text = leave_out_ports(text, ports)
    with open(target, "w") as handle:
        handle.write(text)
    return count_physical(text)


def read(path):
    with open(path) as handle:
        return handle.read()


def module_text(text, name, where):
    found = re.search(r"^(\(\*[^\n]*\*\)\n)?module " + re.escape(name) + r"\b.*?^endmodule\n", text, re.S | re.M)
    if not found:
        sys.exit(f"equiv: no module {name} in {where}")
    return found.group(0)


def without_modules(text, names, where):
    for name in names:
        text = text.replace(module_text(text, name, where), "")
    return text


def undefined_findings(path):
    kinds = ("x", "undriven", "full_case", "parallel_case")
    with open(path) as handle:
        return [line.strip() for line in handle if line.split(" ", 1)[0] in kinds]


def fill(template, target, values):
    if template.endswith(".yaml"):
        template = read(os.path.join(TOOLS, template))
    with open(target, "w") as handle:
        handle.write(string.Template(template).substitute(values))


def unmatched_registers(result):
    groups = {}
    for entry in result.get("diagnosis", {}).get("unmatched", []):
        key = (entry.get("design", "?"), re.sub(r"\d+", "*", entry.get("register", "?")))
        groups[key] = groups.get(key, 0) + 1
    return groups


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

        # registers that the checker could not pair, with every number in their names as *
        if not passed:
            groups = sorted(unmatched_registers(result).items())
            for (design, register), count in groups[:20]:
                print(f"equiv: {name}: without partner in the {design}: {register} ({count})")
            if len(groups) > 20:
                print(f"equiv: {name}: {len(groups) - 20} more groups without partner, see {report}")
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
    parser.add_argument("--synthesized", metavar="FILE",
                        help="a hierarchical netlist of an earlier run, taken in place of a new synthesis")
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
    kept = os.environ.get("SYNTH_KEEP_MODULES", "").split()

    start = os.getcwd()
    netlist_source = os.path.realpath(args.netlist)
    earlier = os.path.realpath(args.synthesized) if args.synthesized else None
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

    # reference from the RTL, with the kept modules as boxes
    reference = os.path.join(inputs, f"{top}_ref.v")
    findings = os.path.join(work, "ref.findings")
    command = [SYNTH, "ref", "--top", top, "--threads", str(args.threads), "-o", reference, "--findings", findings]
    command += [word for library in libraries for word in ("--lib", library)]
    command += [word for box in blackboxes + kept for word in ("--blackbox", box)]
    command += [word for port in args.leave_out for word in ("--remove-port", port)]
    if run(command + files, os.path.join(work, "ref.log"), timeout=600) != 0 or not os.path.exists(reference):
        tail(os.path.join(work, "ref.log"))
        sys.exit("equiv: the reference could not be written")

    # An x that the RTL leaves (a read past the end of an array, say) may take any value in
    # the netlist, so the job lets it. The findings are listed, so that a new one is seen.
    undefined = undefined_findings(findings)
    for line in undefined:
        print(f"equiv: undefined in the RTL: {line}")

    # synthesis with stages and hints, from where the flow's paths hold
    synth_dir = os.path.join(inputs, "synth")
    os.makedirs(synth_dir)
    hierarchical_source = os.path.join(synth_dir, f"{top}.hier.v")
    hints = []
    if earlier:
        shutil.copyfile(earlier, hierarchical_source)
    else:
        env = dict(os.environ, SYNTH_TOP=top, SYNTH_DIR=synth_dir, SYNTH_FILES=" ".join(files),
                   SYNTH_SCRIPT=os.path.join(TOOLS, "synth.tcl"), THREADS=str(args.threads))
        command = [SYNTH, os.path.join(TOOLS, "equiv_synth.tcl")]
        if run(command, os.path.join(work, "synth.log"), env=env, timeout=1800, cwd=start) != 0 \
                or not os.path.exists(hierarchical_source):
            tail(os.path.join(work, "synth.log"))
            sys.exit("equiv: synthesis failed")
        hints = [os.path.relpath(os.path.join(synth_dir, "hints"), work)]

    # The RTL job takes the netlist without the kept modules, whose boxes come from the
    # reference. The layout job takes all of it.
    hierarchical = read(hierarchical_source)
    kept_texts = {name: module_text(hierarchical, name, "the synthesized netlist") for name in kept}
    synthesized = os.path.join(inputs, f"{top}_synth.v")
    whole = os.path.join(inputs, f"{top}_whole.v")
    netlist = os.path.join(inputs, f"{top}_netlist.v")
    prepare_netlist(without_modules(hierarchical, kept, "the synthesized netlist"), synthesized, args.leave_out)
    prepare_netlist(hierarchical, whole, args.leave_out)
    physical = prepare_netlist(read(netlist_source), netlist, args.leave_out)
    layout_boxes = os.path.join(inputs, f"{top}_layout.boxes")
    with open(layout_boxes, "w") as handle:
        handle.write(without_modules(read(reference + ".boxes"), kept, "the reference's boxes"))

    values = {
        "top": top,
        "reference": os.path.relpath(reference, work),
        "boxes": os.path.relpath(reference + ".boxes", work),
        "synthesized": os.path.relpath(synthesized, work),
        "whole": os.path.relpath(whole, work),
        "layout_boxes": os.path.relpath(layout_boxes, work),
        "netlist": os.path.relpath(netlist, work),
        "hints": yaml_list(hints),
        "golden_x": "dont_care" if undefined else "free",
        "libraries": yaml_list(libraries),
        "clocks": yaml_list(clocks),
        "resets": "{" + reset_values + "}",
        "reset_cycles": RESET_CYCLES,
        "physical_cells": "[" + ", ".join(PHYSICAL_CELLS) + "]",
        "threads": args.threads,
        "budget": args.budget,
    }

    # each kept module alone, from its RTL to its cells
    jobs = []
    for name, text in kept_texts.items():
        module_reference = os.path.join(inputs, f"{name}_ref.v")
        command = [SYNTH, "ref", "--top", name, "--threads", str(args.threads), "-o", module_reference]
        command += [word for library in libraries for word in ("--lib", library)]
        if run(command + files, os.path.join(work, f"{name}_ref.log"), timeout=600) != 0 \
                or not os.path.exists(module_reference):
            tail(os.path.join(work, f"{name}_ref.log"))
            sys.exit(f"equiv: the reference of {name} could not be written")
        module_netlist = os.path.join(inputs, f"{name}_netlist.v")
        with open(module_netlist, "w") as handle:
            handle.write(text)
        jobs.append((name, MODULE_JOB, [0, 0],
                     dict(module=name, module_reference=os.path.relpath(module_reference, work),
                          module_netlist=os.path.relpath(module_netlist, work))))

    # RTL to synthesized netlist, each kept module, then the whole synthesized netlist to the last one
    jobs = [("rtl", "equiv_rtl.yaml", [0, 0], {})] + jobs + [("layout", "equiv_layout.yaml", [0, physical], {})]
    passed = True
    for name, template, dropped, more in jobs:
        job = os.path.join(work, f"{name}.yaml")
        report = os.path.join(work, f"{name}.json")
        fill(template, job, dict(values, report=os.path.basename(report), log=f"{name}.log", **more))
        passed = prove(name, job, report, dropped, work, args.budget) and passed

    print(f"equiv: {top} {'equivalent' if passed else 'NOT PROVEN'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
