#!/usr/bin/env python3
"""Write the hold table of both levels from the measurement reports as a reStructuredText page."""
import argparse
import os
import re
import sys
import tempfile
import textwrap

LEVELS = (("lane", "Partition", "lane_timing"), ("creekbed", "Top", "creekbed_flat"))
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CLASSES = ("lane-core crossings", "macro inputs", "scan", "other")
CROSSINGS = ("core to lane", "lane to core")
SLACK_ROWS = {
    "func": ("lane to core", "core to lane", "macro inputs", "scan inputs", "all func paths"),
    "shift": ("macro inputs", "scan shift"),
}

# rows of the slack table: label, then the report's row in func and in shift mode
SLACK_TABLE = (
    ("lane to core", "lane to core", None),
    ("core to lane", "core to lane", None),
    ("macro inputs", "macro inputs", "macro inputs"),
    ("scan", "scan inputs", "scan shift"),
    ("all paths", "all func paths", "scan shift"),
)

NUMBER = r"-?\d+(?:\.\d+)?"


class ReportError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not any(line.strip() for line in lines):
        raise ReportError(f"{path} is empty")
    for line in lines:
        if line.startswith("ERROR"):
            raise ReportError(f"{path} holds no measurement: {line}")
    return lines


def check_header(path, match, design, corner, mode):
    if not match:
        raise ReportError(f"{path} does not begin with its design, corner and mode")
    found = match.group(1), match.group(2), match.group(3)
    if found != (design, corner, mode):
        raise ReportError(f"{path} measures {' '.join(found)}, not {design} {corner} {mode}")
    return match.group(4)


def parse_hold(path, design, corner, mode):
    lines = read_lines(path)
    header = re.match(r"^hold of (\S+) at (\S+) in (\S+) mode, parasitics (.+)$", lines[0])
    result = {"parasitics": check_header(path, header, design, corner, mode),
              "levels": {}, "classes": {}, "several": None, "combinations": {}, "slack": {}}
    section = None
    for number, line in enumerate(lines[1:], 2):
        where = f"{path}:{number}"
        if not line.strip() or re.match(r"^(FAIL .+|measure_hold: FAIL)$", line):
            continue
        if re.match(r"^level\s+buffers\s+hold_um2\s+cells_um2\s+share$", line):
            section = "levels"
            continue
        if re.match(rf"^hold buffers of {re.escape(design)} by class$", line):
            section = "classes"
            continue
        if re.match(r"^class\s+buffers\s+hold_um2\s+share$", line) and section == "classes":
            continue
        if re.match(r"^class\s+slack_ps\s+endpoint$", line):
            section = "slack"
            continue
        if section == "levels":
            match = re.match(rf"^(\S+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})%$", line)
            if match:
                result["levels"][match.group(1)] = (int(match.group(2)), float(match.group(3)),
                                                    float(match.group(4)))
                continue
        if section == "classes":
            match = re.match(rf"^({'|'.join(CLASSES)}|total)\s+(\d+)\s+({NUMBER})\s+({NUMBER})%$", line)
            if match:
                result["classes"][match.group(1)] = (int(match.group(2)), float(match.group(3)),
                                                     float(match.group(4)))
                continue
            match = re.match(r"^several classes\s+(\d+)$", line)
            if match:
                result["several"] = int(match.group(1))
                continue
            match = re.match(r"^  (\S.*?)\s+(\d+)$", line)
            if match and result["several"] is not None:
                result["combinations"][match.group(1)] = int(match.group(2))
                continue
        if section == "slack":
            rows = "|".join(SLACK_ROWS[mode])
            match = re.match(rf"^({rows})\s+({NUMBER})\s+(\S+)$", line)
            if match:
                result["slack"][match.group(1)] = (float(match.group(2)), match.group(3))
                continue
            match = re.match(rf"^({rows})\s+(no paths|no macros)$", line)
            if match:
                result["slack"][match.group(1)] = (None, match.group(2))
                continue
        raise ReportError(f"{where}: unparsed line: {line}")

    if design not in result["levels"]:
        raise ReportError(f"{path} has no hold-buffer row for {design}")
    missing = [row for row in SLACK_ROWS[mode] if row not in result["slack"]]
    if missing:
        raise ReportError(f"{path} has no slack for {', '.join(missing)}")
    if mode == "func":
        missing = [row for row in CLASSES + ("total",) if row not in result["classes"]]
        if missing or result["several"] is None:
            raise ReportError(f"{path} lacks the class section or its rows {', '.join(missing)}")
        total = sum(result["classes"][name][0] for name in CLASSES)
        if total != result["classes"]["total"][0] or total != result["levels"][design][0]:
            raise ReportError(f"{path}: the classes add up to {total} buffers, not "
                              f"{result['levels'][design][0]}")
        if sum(result["combinations"].values()) != result["several"]:
            raise ReportError(f"{path}: the combinations do not add up to {result['several']}")
    return result


def parse_timing(path, design, corner, mode):
    lines = read_lines(path)
    header = re.match(r"^timing of (\S+) at (\S+) in (\S+) mode, parasitics (.+)$", lines[0])
    result = {"parasitics": check_header(path, header, design, corner, mode), "clocks": {}, "crossings": {}}
    heading = False
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or re.match(r"^(FAIL .+|measure_flat_timing: FAIL)$", line):
            continue
        if re.match(r"^clock\s+check\s+wns_ps\s+tns_ps\s+failing$", line):
            heading = True
            continue
        if re.match(r"^crossing\s+check\s+wns_ps\s+tns_ps\s+failing\s+checked\s+endpoints$", line):
            heading = "crossings"
            continue
        if heading == "crossings":
            match = re.match(rf"^({'|'.join(CROSSINGS)})\s+(setup|hold)\s+({NUMBER}|no check|no paths)"
                             rf"\s+({NUMBER}|-)\s+(\d+|-)\s+(\d+)\s+(\d+)$", line)
            if not match:
                raise ReportError(f"{path}:{number}: unparsed line: {line}")
            value, failing, checked, count = match.group(3), match.group(5), int(match.group(6)), int(match.group(7))
            timed = value not in ("no check", "no paths")
            if timed != (checked > 0) or (value == "no paths") != (count == 0) or checked > count:
                raise ReportError(f"{path}:{number}: {value} does not fit {checked} of {count} endpoints")
            result["crossings"][(match.group(1), match.group(2))] = (
                float(value) if timed else value, int(failing) if timed else 0, checked, count)
            continue
        match = re.match(rf"^(\S+)\s+(setup|hold)\s+({NUMBER})\s+({NUMBER})\s+(\d+)$", line)
        if heading and match:
            result["clocks"][(match.group(1), match.group(2))] = (float(match.group(3)), int(match.group(5)))
            continue
        match = re.match(r"^(\S+)\s+(setup|hold)\s+no paths$", line)
        if heading and match:
            result["clocks"][(match.group(1), match.group(2))] = None
            continue
        raise ReportError(f"{path}:{number}: unparsed line: {line}")
    if not result["clocks"]:
        raise ReportError(f"{path} has no clock rows")
    for clock, _ in list(result["clocks"]):
        for check in ("setup", "hold"):
            if (clock, check) not in result["clocks"]:
                raise ReportError(f"{path} has no {check} row for {clock}")
    missing = [f"{name} {check}" for name in CROSSINGS for check in ("setup", "hold")
               if (name, check) not in result["crossings"]]
    if missing:
        raise ReportError(f"{path} has no crossing row for {', '.join(missing)}")
    return result


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")
    return lines


def slack_text(value):
    return "none" if value is None else f"{value:.1f}"


def timing_text(entry):
    if entry is None:
        return "no paths"
    wns, failing = entry
    return f"{wns:.1f} ({failing} failing)" if failing else f"{wns:.1f}"


def crossing_text(entry):
    value, failing, checked, count = entry
    if value == "no paths":
        return "no paths"
    if value == "no check":
        return f"no check at {count}"
    text = f"{value:.1f} ({failing} failing)" if failing else f"{value:.1f}"
    return text if checked == count else f"{text}, {count - checked} of {count} unchecked"


def level_section(level, title, holds, timings):
    func = holds[("SS", "func")]
    count, area, cells_area = func["levels"][level]
    out = [f"{title} ({level})", "-" * len(f"{title} ({level})"), ""]
    text = (f"The level has {count} hold buffers of {area:.1f} um2 in {cells_area:.1f} um2 of standard "
            f"cells ({100.0 * area / cells_area:.2f}%).")
    if func["several"]:
        shared = ", ".join(f"{name} {number}" for name, number in sorted(func["combinations"].items()))
        text += f" Of these, {func['several']} reach endpoints of several classes ({shared})."
    out += [textwrap.fill(text, 100), ""]

    rows = [[name, str(number), f"{share_area:.1f}", f"{share:.2f}"]
            for name, (number, share_area, share) in ((name, func["classes"][name]) for name in CLASSES)]
    total = func["classes"]["total"]
    rows.append(["total", str(total[0]), f"{total[1]:.1f}", f"{total[2]:.2f}"])
    out += list_table(f"Hold buffers of {level} by path class",
                      ["class", "buffers", "area (um2)", "share of cell area (%)"], rows)

    header = ["class"] + [f"{corner} {mode}" for corner in CORNERS for mode in MODES]
    rows = []
    for label, func_row, shift_row in SLACK_TABLE:
        row = [label]
        for corner in CORNERS:
            for mode, report_row in (("func", func_row), ("shift", shift_row)):
                if report_row is None:
                    row.append("n/a")
                else:
                    row.append(slack_text(holds[(corner, mode)]["slack"][report_row][0]))
        rows.append(row)
    out += list_table(f"Worst hold slack of {level} by path class (ps)", header, rows)

    clocks = sorted({key for report in timings.values() for key in report["clocks"]})
    rows = []
    for mode in MODES:
        keys = {key for (corner, report_mode), report in timings.items() if report_mode == mode
                for key in report["clocks"]}
        for clock, check in sorted(keys, key=lambda key: (key[0], key[1] != "setup")):
            row = [mode, clock, check]
            for corner in CORNERS:
                entry = timings[(corner, mode)]["clocks"].get((clock, check), None)
                row.append(timing_text(entry))
            rows.append(row)
    if not clocks:
        raise ReportError(f"no clocks in the timing reports of {level}")
    out += list_table(f"Worst slack of {level} per clock (ps)", ["mode", "clock", "check"] + list(CORNERS), rows)

    rows = []
    for mode in MODES:
        for name in CROSSINGS:
            for check in ("setup", "hold"):
                row = [mode, name, check]
                row += [crossing_text(timings[(corner, mode)]["crossings"][(name, check)]) for corner in CORNERS]
                rows.append(row)
    out += list_table(f"Worst slack of {level} across the lane-core crossings (ps)",
                      ["mode", "crossing", "check"] + list(CORNERS), rows)
    return out


def paragraphs(*texts):
    out = []
    for text in texts:
        out += [textwrap.fill(text, 100), ""]
    return out


def page(run, sections, parasitics):
    out = [".. generated by make hold-table with scripts/hold_table.py, do not edit", "",
           "Hold by path class", "==================", ""]
    out += paragraphs(
        f"This page is generated by ``make hold-table`` with ``scripts/hold_table.py`` from the "
        f"measurement reports of {run}.",
        "Every figure comes from the routed databases with extracted parasitics. The partition is timed "
        "on its own extracted wires, and the top flat with the partition's netlist and parasitics in each "
        "of its eight copies. Slack is the worst over the level's endpoints, in ps.",
        "Hold buffers are the cells that the hold repair names ``hold`` followed by a number. Each buffer "
        "is classed by the endpoints that its fan-out reaches. A register data pin whose fan-in starts on "
        "the other of lane_clk and core_clk is a lane-core crossing, a memory input pin is a macro input, "
        "and a scan input (SI), a lockup latch input or a scan output port is scan. Every other endpoint "
        "is other. A buffer that reaches endpoints of several classes is counted once, in the first of "
        "lane-core crossings, macro inputs, scan and other, so the rows add up to the level's total. "
        "Shares are taken against all standard cells of the level, with taps, fill, macros and partitions "
        "left out. The top's buffer rows cover its own logic, because the partition copies are the "
        "partition's layout, but its slack rows cover every endpoint of the flat design.",
        "The slack classes follow the same rules. The crossings are the paths from lane_clk to core_clk "
        "registers and back, and do not exist in shift mode, where every register runs on scan_clk. The "
        "scan row takes the paths to scan inputs in the functional mode and every path in shift mode.",
        "The crossing tables take every register data pin on one of lane_clk and core_clk that a register "
        "on the other starts a path to, found in the netlist, and time it from those registers only. "
        "\"no check\" gives the number of such endpoints that the constraints leave without a check, and "
        "\"no paths\" means that the mode has none.")
    for section in sections:
        out += section
    out += ["Parasitics of the SS functional runs:", ""]
    for level, text in parasitics:
        out.append(f"- {level}: {re.sub(r'[^ ,()]*/', '', text)}")
    out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of the measurement reports")
    parser.add_argument("--run", required=True, help='the run and its commit, e.g. "run 26, commit e220b21"')
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        if not args.run.strip():
            raise ReportError("no run named: set HOLD_TABLE_RUN")
        sections = []
        parasitics = []
        for level, title, timing_name in LEVELS:
            holds = {}
            timings = {}
            for corner in CORNERS:
                for mode in MODES:
                    holds[(corner, mode)] = parse_hold(
                        os.path.join(args.reports, f"{level}_hold_{corner}_{mode}.rpt"), level, corner, mode)
                    timings[(corner, mode)] = parse_timing(
                        os.path.join(args.reports, f"{timing_name}_{corner}_{mode}.rpt"), level, corner, mode)
            first = holds[("SS", "func")]
            for corner in CORNERS[1:]:
                other = holds[(corner, "func")]
                if (other["classes"], other["combinations"]) != (first["classes"], first["combinations"]):
                    raise ReportError(f"the hold-buffer classes of {level} differ between SS and {corner}")
            sections.append(level_section(level, title, holds, timings))
            parasitics.append((level, first["parasitics"]))
        text = page(args.run.strip(), sections, parasitics)
    except ReportError as error:
        print(f"hold_table: ERROR {error}", file=sys.stderr)
        return 2

    # the page is replaced whole or not at all
    folder = os.path.dirname(os.path.abspath(args.output))
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".hold_table")
    with os.fdopen(handle, "w") as out:
        out.write(text)
    os.replace(temporary, args.output)
    print(f"hold_table: wrote {args.output} from {args.reports}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
