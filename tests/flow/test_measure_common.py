#!/usr/bin/env python3
"""Runs of the measurement scripts for their tests; holds no test of its own."""
import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.environ.get("MEASURE_BUILD", os.path.join(ROOT, "build"))
THREADS = os.environ.get("THREADS", "4")


def make_value(expression):
    """Expands a make expression in the project's Makefile, so that tests use its lists and commands."""
    command = ["make", "-s", "--no-print-directory", "-C", ROOT, f"THREADS={THREADS}",
               "--eval", f"measure-print: ; @echo {expression}", "measure-print"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    value = result.stdout.strip()
    if result.returncode != 0 or not value:
        raise RuntimeError(f"make gives no value for {expression}: {result.stderr}")
    return value


def corner_libs(corner):
    return make_value(f"$(call corner_libs,{corner})")


def level_database(level, stage="4_place", extension="odb"):
    path = os.path.join(BUILD, level, f"{stage}.{extension}")
    if not os.path.exists(path):
        raise RuntimeError(f"{path} is missing: run make {stage.split('_', 1)[1]}-{level}")
    return path


def run_script(name, folder, settings):
    """Runs scripts/NAME.tcl in a run of the layout tool and returns its exit code and output."""
    log = os.path.join(folder, f"{name}.log")
    command = make_value(f"$(call PNR_RUN,{log})").split() + [os.path.join(ROOT, "scripts", f"{name}.tcl")]
    environment = dict(os.environ)
    for key in list(environment):
        if key.startswith("MEASURE_"):
            del environment[key]
    environment["PLATFORM_DIR"] = make_value("$(PLATFORM_DIR)")
    environment["MACRO_LIB_FILES"] = ""
    environment.update(settings)
    result = subprocess.run(command, capture_output=True, text=True, timeout=900, env=environment, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


class Expectations:
    def __init__(self):
        self.problems = []

    def expect(self, label, outcome, code, words):
        returned, output = outcome
        if returned != code or any(word not in output for word in words):
            tail = "\n".join(output.splitlines()[-25:])
            self.problems.append(f"{label}: exit {returned}, expected {code} with {words}\n{tail}")
        else:
            print(f"ok: {label} (exit {returned})")

    def result(self):
        for problem in self.problems:
            print(f"FAIL: {problem}")
        return 1 if self.problems else 0
