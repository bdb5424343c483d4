#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("handoff_sdc.tcl")
CORNERS = ("SS", "TT", "FF")

# commands that a delivered file may hold
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_case_analysis",
    "set_disable_inferred_clock_gating", "set_disable_timing", "set_timing_derate", "set_driving_cell",
    "set_load", "set_input_delay", "set_output_delay", "set_false_path", "set_max_delay", "set_min_delay",
    "set_multicycle_path", "set_input_transition", "set_max_transition", "set_max_fanout",
    "set_max_capacitance", "set_units", "current_design",
}
OBJECT_COMMANDS = {"Pin": "get_pins", "Port": "get_ports", "Instance": "get_cells", "Net": "get_nets",
                   "LibertyCell": "get_lib_cells", "Clock": "get_clocks"}
UNITS = "set_units -time ps -capacitance fF"
VARIABLE = re.compile(r"(\{\*\})?\$(?:\{(\w+)\}|(\w+))")


def split_commands(text):
    # (kind, text) items: comment, blank or command, with Tcl's rules for where a command ends
    items = []
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    position = 0
    while position < len(lines):
        line = lines[position]
        stripped = line.strip()
        if not stripped:
            items.append(("blank", ""))
            position += 1
            continue
        if stripped.startswith("#"):
            items.append(("comment", line))
            position += 1
            continue
        command = line
        while not command_complete(command):
            position += 1
            if position >= len(lines):
                raise ValueError(f"unfinished command: {command.strip()[:60]}")
            command += "\n" + lines[position]
        items.append(("command", command))
        position += 1
    return items


def command_complete(text):
    depth = 0
    quoted = False
    escaped = False
    for character in text:
        if escaped:
            escaped = False
        elif character == "\\":
            escaped = True
        elif character == '"' and depth == 0:
            quoted = not quoted
        elif character in "{[" and not quoted:
            depth += 1
        elif character in "}]" and not quoted:
            depth -= 1
    return depth == 0 and not quoted and not escaped


def words(command):
    # top-level words of a command, braces and brackets kept
    result = []
    current = ""
    depth = 0
    text = command.replace("\\\n", " ")
    for character in text:
        if character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
        if character.isspace() and depth == 0:
            if current:
                result.append(current)
            current = ""
        else:
            current += character
    if current:
        result.append(current)
    return result


def unbrace(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


def one_line(text):
    return re.sub(r"\s*\\?\n\s*", " ", text.strip())


def dedent(body):
    lines = [line for line in body.split("\n")]
    indents = [len(line) - len(line.lstrip()) for line in lines if line.strip()]
    cut = min(indents) if indents else 0
    return "\n".join(line[cut:] for line in lines).strip("\n") + "\n"


class Source:
    """The flow's SDC: its variables and conditions, and the text with them resolved."""

    def __init__(self, text):
        self.items = split_commands(text)
        self.conditions = []
        self.assigned = {}
        self.collect(self.items, top=True)

    def collect(self, items, top):
        for kind, command in items:
            if kind != "command":
                continue
            parts = words(command)
            if parts[0] == "set" and len(parts) == 3:
                self.assigned.setdefault(parts[1], []).append(parts[2] if top else None)
            elif parts[0] == "if":
                self.conditions.append(one_line(unbrace(parts[1])))
                for body in self.if_bodies(parts):
                    self.collect(split_commands(dedent(unbrace(body))), top=False)
            elif parts[0] in ("foreach", "while", "for"):
                for name in re.findall(r"\bset\s+(\w+)", command):
                    self.assigned.setdefault(name, []).append(None)

    @staticmethod
    def if_bodies(parts):
        if len(parts) == 3:
            return [parts[2]]
        if len(parts) == 5 and parts[3] == "else":
            return [parts[2], parts[4]]
        raise ValueError(f"if command of an unexpected form: {' '.join(parts)[:60]}")

    def variables(self):
        return sorted(self.assigned)

    def write(self, values, conditions):
        self.values = values
        self.taken = iter(conditions)
        lines = self.emit(self.items)
        return "\n".join(lines).rstrip("\n") + "\n"

    def emit(self, items):
        lines = []
        for kind, command in items:
            if kind == "blank":
                lines.append("")
                continue
            if kind == "comment":
                lines.append(command.strip())
                continue
            parts = words(command)
            if parts[0] == "source":
                lines += self.helper_replacement()
            elif parts[0] == "set":
                continue
            elif parts[0] in ("foreach", "while", "for"):
                continue
            elif parts[0] == "if":
                bodies = self.if_bodies(parts)
                taken = next(self.taken)
                chosen = bodies[0] if taken else (bodies[1] if len(bodies) > 1 else None)
                if chosen is not None:
                    lines += self.emit(split_commands(dedent(unbrace(chosen))))
            elif parts[0] in SDC_COMMANDS:
                lines.append(VARIABLE.sub(self.replace, one_line(command)))
            else:
                raise ValueError(f"{parts[0]} is no SDC command, and is not resolved")
        return lines

    @staticmethod
    def helper_replacement():
        return ["# port budgets count from the routed clock tree", "set_propagated_clock [all_clocks]"]

    def replace(self, match):
        expand, name = match.group(1), match.group(2) or match.group(3)
        if name not in self.values:
            raise ValueError(f"${name} has no resolved value")
        kind, value = self.values[name]
        if kind == "edge":
            clock, pin = value
            text = f"-clock {clock}"
            if pin:
                text += f" -reference_pin [get_pins {{{pin}}}]"
            if not expand:
                raise ValueError(f"${name} holds a clock edge and must be expanded with {{*}}")
            return text
        if expand:
            raise ValueError(f"{{*}}${name} holds a collection")
        definitions = self.assigned.get(name, [])
        if len(definitions) == 1 and definitions[0] and definitions[0].startswith("[get_"):
            return VARIABLE.sub(self.replace, one_line(definitions[0]))
        if kind != "objects":
            raise ValueError(f"${name} is {value!r}, not a collection")
        object_kind, names = value
        if object_kind not in OBJECT_COMMANDS:
            raise ValueError(f"${name} holds objects of kind {object_kind}")
        return f"[{OBJECT_COMMANDS[object_kind]} {{{' '.join(names)}}}]"


def read_values(path):
    values = {}
    conditions = {}
    arrivals = []
    finished = False
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "edge":
            values[fields[1]] = ("edge", (fields[2], fields[3]))
        elif fields[0] == "objects":
            values[fields[1]] = ("objects", (fields[2], fields[3:]))
        elif fields[0] == "text":
            values[fields[1]] = ("text", fields[2])
        elif fields[0] == "arrival":
            arrivals.append((fields[1], fields[2], float(fields[3]), float(fields[4]), int(fields[5])))
        elif fields[0] == "condition":
            conditions[int(fields[1])] = fields[2] == "1"
        elif fields[0] == "done":
            finished = True
    if not finished:
        raise ValueError(f"{path} ends early")
    return values, [conditions[index] for index in sorted(conditions)], arrivals


def header(source, arrivals, values):
    lines = [f"# {source.name} for the routed layout, with the port budgets' reference pins resolved on its"
             " extracted wires"]
    for name, (kind, value) in sorted(values.items()):
        if kind != "edge" or not value[1]:
            continue
        gaps = [abs(arrival - mean) for edge, _, arrival, mean, _ in arrivals if edge == name]
        corners = "/".join(corner.upper() for edge, corner, *_ in arrivals if edge == name)
        lines.append(f"# {value[0]}: {value[1]}, within {max(gaps):.1f} ps of the mean arrival at {corners}")
    return lines


def run_timer(timer, environment, log, timeout):
    command = shlex.split(timer) + [str(SCRIPT)]
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ValueError(f"the timer took over {timeout} s, see {log}")
        except OSError as error:
            raise ValueError(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-5:]
        raise ValueError(f"the timer exited with {result.returncode}, see {log}: " + " | ".join(tail))


def resolve(args):
    source_text = args.sdc.read_text()
    source = Source(source_text)
    args.work.mkdir(parents=True, exist_ok=True)
    stem = args.out.stem
    conditions_path = args.work / f"{stem}.conditions"
    conditions_path.write_text("".join(condition + "\n" for condition in source.conditions))
    values_path = args.work / f"{stem}.values"
    if values_path.exists():
        values_path.unlink()

    environment = dict(os.environ, HANDOFF_TOP=args.top, HANDOFF_NETLIST=str(args.netlist),
                       HANDOFF_SPEF=str(args.spef), HANDOFF_SDC=str(args.sdc),
                       HANDOFF_CORNERS=" ".join(corner for corner, _ in args.liberty),
                       HANDOFF_VARIABLES=" ".join(source.variables()),
                       HANDOFF_CONDITIONS=str(conditions_path), HANDOFF_VALUES=str(values_path))
    for corner, libs in args.liberty:
        environment[f"HANDOFF_LIBS_{corner}"] = " ".join(libs)
    run_timer(args.timer, environment, args.work / f"{stem}.log", args.timeout)

    values, conditions, arrivals = read_values(values_path)
    if len(conditions) != len(source.conditions):
        raise ValueError(f"{len(conditions)} conditions evaluated, {len(source.conditions)} expected")
    body = source.write(values, conditions)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(header(args.sdc, arrivals, values)) + "\n" + UNITS + "\n\n" + body)
    for name, (kind, value) in sorted(values.items()):
        if kind == "edge":
            print(f"handoff_sdc: {args.out.name}: {name} = -clock {value[0]}"
                  + (f" -reference_pin {value[1]}" if value[1] else " (no reference pin)"))
    for name, corner, arrival, mean, sinks in arrivals:
        print(f"handoff_sdc: {args.out.name}: {name} at {corner.upper()}: {arrival:.3f} ps, "
              f"mean {mean:.3f} ps over {sinks} registers")


def liberty_argument(values):
    corner, *libs = values
    if corner.upper() not in CORNERS or not libs:
        raise argparse.ArgumentTypeError(f"--liberty takes a corner ({', '.join(CORNERS)}) and its files")
    return corner.upper(), libs


def main():
    parser = argparse.ArgumentParser(description="Write a stand-alone SDC from the flow's, resolved on a routed level.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True, help="extracted wires, used at every corner")
    parser.add_argument("--liberty", nargs="+", action="append", required=True, metavar=("CORNER", "FILE"),
                        help="a corner and its timing views; give every corner that the pins must suit")
    parser.add_argument("--sdc", type=Path, required=True, help="the flow's constraints")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True, help="folder for the session's files")
    parser.add_argument("--timer", default="sta -no_splash -no_init -threads 4 -exit")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    try:
        args.liberty = [liberty_argument(values) for values in args.liberty]
        for path in [args.netlist, args.spef, args.sdc] + [Path(lib) for _, libs in args.liberty for lib in libs]:
            if not path.is_file():
                raise ValueError(f"cannot read {path}")
        resolve(args)
    except (OSError, ValueError) as error:
        if args.out.exists():
            args.out.unlink()
        sys.exit(f"handoff_sdc: {args.sdc.name}: {error}")


if __name__ == "__main__":
    main()
