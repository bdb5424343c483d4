#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

HOLD_NAME = re.compile(r"^hold[0-9]+$")


def tcl_dict(line):
    """Split one line of a flat Tcl dict of words and braced words."""
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        if line[position] == "{":
            depth = 0
            end = position
            while True:
                if line[end] == "{":
                    depth += 1
                elif line[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            words.append(line[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(line) and not line[end].isspace():
                end += 1
            words.append(line[position:end])
            position = end
    if len(words) % 2:
        raise ValueError(f"odd number of words in {line[:80]}")
    return dict(zip(words[0::2], words[1::2]))


def read_rows(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.strip():
                row = tcl_dict(line.strip())
                rows[row["cell"]] = row
    if not rows:
        sys.exit(f"hold_cells: no hold buffers in {path}")
    return rows


def hold_names(def_path):
    names = set()
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                name = line.split()[1]
                if HOLD_NAME.match(name):
                    names.add(name)
    if not inside:
        sys.exit(f"hold_cells: no COMPONENTS in {def_path}")
    return names


def in_partition(name):
    return re.match(r"^u_lane[0-9]+/", name) is not None


def skew(row):
    if row.get("launch", "-") == "-" or row.get("capture", "-") == "-":
        return None
    return float(row["capture"]) - float(row["launch"]) + float(row.get("crpr", 0.0))


def unit(pin):
    """The module instance of a pin, as the run records name it."""
    instance = pin.rsplit("/", 1)[0] if "/" in pin else "port"
    parts = re.split(r"\.(?![^\[]*\])", instance)
    return re.sub(r"\[[0-9]+\]", "[*]", ".".join(parts[:-1]) or instance)


def cause(row, level, skew_limit):
    """The cause of the hold demand on a cell's worst path, by the rule of the run record."""
    path_class = row["class"]
    start, end = row["start"], row["end"]
    clock_skew = skew(row)
    if path_class == "macro input":
        if "u_regfile" not in end:
            return "memory input, alignment SRAM"
        pin = end.rsplit("/", 1)[-1]
        return "memory input, packet buffer " + ("read" if pin.startswith(("raddr", "ren", "rd")) else "write")
    if path_class == "port":
        port, side = (start, "inputs") if "/" not in start else (end, "outputs")
        family = re.sub(r"^lane[0-9]*_.*", "lane bus", port)
        family = re.sub(r"^wgt_.*", "weight bus", family)
        family = re.sub(r"^(eth_tx|eth_rx|slot|scan)_.*", r"\1", family)
        return f"{family} {side}, {row['mode']}"
    if path_class == "scan":
        if in_partition(start) or in_partition(end):
            return "scan, across the partition pins"
        if row["mode"] == "shift" and clock_skew is not None and clock_skew > skew_limit:
            return "scan, shift trees apart"
        return "scan, neighbouring flops"
    if path_class == "lane-core crossing":
        return "lane-core crossing"
    if path_class == "partition pins":
        return "partition pins, func"
    if clock_skew is not None and clock_skew > skew_limit:
        return "internal, clock skew"
    return "internal, short path"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--rows", nargs="+", required=True, help="hold_cells.tcl outputs, one per mode and corner")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="a stage's DEF, in flow order; a cell counts for the first stage that holds it")
    parser.add_argument("--skew", type=float, default=15.0, help="capture minus launch, ps, that counts as skew")
    parser.add_argument("--target", type=float, default=0.0, help="hold slack that the repair aims at, ps")
    parser.add_argument("--units", type=int, default=0, help="list this many unit pairs of each cause")
    parser.add_argument("--area", type=float, required=True, help="standard-cell area of the level, um2")
    arguments = parser.parse_args()

    scenes = [read_rows(path) for path in arguments.rows]
    cells = set(scenes[0])
    for rows in scenes[1:]:
        if set(rows) != cells:
            sys.exit("hold_cells: the scenes list different hold buffers")

    stages = []
    for item in arguments.stage:
        name, path = item.split("=", 1)
        stages.append((name, hold_names(path)))

    totals = defaultdict(lambda: [0, 0.0])
    by_stage = defaultdict(lambda: defaultdict(int))
    by_scene = defaultdict(lambda: defaultdict(int))
    pairs = defaultdict(lambda: defaultdict(int))
    skews = defaultdict(list)
    groups = defaultdict(list)
    for cell in sorted(cells):
        timed = [rows[cell] for rows in scenes if rows[cell]["slack"] != "none"]
        area = float(scenes[0][cell]["area"])
        stage = next((name for name, names in stages if cell in names), "later")
        if not timed:
            label = "untimed"
            worst = None
        else:
            # a cell counts once, for the scene and path with the least hold slack through it
            worst = min(timed, key=lambda row: float(row["slack"]))
            label = cause(worst, arguments.level, arguments.skew)
            groups[(worst["corner"], worst["mode"], worst["start"], worst["end"])].append((cell, label, worst, area))
            clock_skew = skew(worst)
            if clock_skew is not None:
                skews[label].append(clock_skew)
            by_scene[label][f"{worst['corner']} {worst['mode']}"] += 1
            pairs[label][f"{unit(worst['start'])} -> {unit(worst['end'])}"] += 1
        totals[label][0] += 1
        totals[label][1] += area
        by_stage[label][stage] += 1

    # The buffers whose worst path is the same share its slack. Those whose delay is not needed
    # to bring that path to 0 ps, at the mean delay of the group, count as slack in hand.
    unneeded = defaultdict(lambda: [0, 0.0])
    for members in groups.values():
        slack = float(members[0][2]["slack"])
        delay = sum(float(member[2]["delay"]) for member in members)
        mean = delay / len(members)
        short = max(0.0, delay - slack + arguments.target)
        needed = min(len(members), int(-(-short // mean))) if mean > 0 else len(members)
        for cell, label, worst, area in sorted(members, key=lambda member: float(member[3]))[:len(members) - needed]:
            unneeded[label][0] += 1
            unneeded[label][1] += area

    stage_names = [name for name, _ in stages] + ["later"]
    count = sum(value[0] for value in totals.values())
    area = sum(value[1] for value in totals.values())
    masters = defaultdict(int)
    for cell in cells:
        masters[scenes[0][cell]["master"]] += 1
    print(f"{arguments.level}: {count} hold buffers ("
          + ", ".join(f"{number} {master}" for master, number in sorted(masters.items(), key=lambda item: -item[1]))
          + f"), {area:.1f} um2, {100.0 * area / arguments.area:.2f}% of {arguments.area:.1f} um2, "
          + f"in_hand counted past {arguments.target:.0f} ps")
    header = f"{'cause':48s} {'cells':>6s} {'um2':>7s} {'share':>6s} {'in_hand':>11s} " + \
        " ".join(f"{name:>6s}" for name in stage_names) + "  median_skew  worst_scene"
    print(header)
    for label, (cells_in, area_in) in sorted(totals.items(), key=lambda item: -item[1][1]):
        values = sorted(skews[label])
        median = f"{values[len(values) // 2]:.1f}" if values else "-"
        scene = max(by_scene[label].items(), key=lambda item: item[1])[0] if by_scene[label] else "-"
        print(f"{label:48s} {cells_in:6d} {area_in:7.1f} {100.0 * area_in / arguments.area:5.2f}% "
              f"{unneeded[label][0]:5d} {unneeded[label][1]:5.1f} "
              + " ".join(f"{by_stage[label][name]:6d}" for name in stage_names)
              + f"  {median:>11s}  {scene}")
    for label in sorted(pairs) if arguments.units else []:
        for pair, number in sorted(pairs[label].items(), key=lambda item: -item[1])[:arguments.units]:
            print(f"  {label:46s} {number:6d}  {pair}")
    print(f"{'total':48s} {count:6d} {area:7.1f} {100.0 * area / arguments.area:5.2f}% "
          f"{sum(v[0] for v in unneeded.values()):5d} {sum(v[1] for v in unneeded.values()):5.1f}")


if __name__ == "__main__":
    main()
