#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import sys

CLASSES = ["input ports", "lane-core crossings", "scan inputs", "clock gate enables", "internal"]


class ReadError(Exception):
    pass


def number(text, path, line_number):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReadError(f"{path}:{line_number}: '{text}' is not a number")


def read_listing(path, scope, corner, mode):
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    header = None
    clocks = {}
    ends = {}
    done = None
    with open(path) as listing:
        for line_number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if done is not None:
                raise ReadError(f"{path}:{line_number}: text after the last line")
            if kind == "partition_hold_delta" and len(fields) == 7 and header is None:
                header = fields
                if fields[2:5] != [scope, corner, mode]:
                    raise ReadError(f"{path}: holds {' '.join(fields[2:5])}, not {scope} {corner} {mode}")
            elif header is None:
                raise ReadError(f"{path}:{line_number}: no header line")
            elif kind == "clock" and len(fields) == 4:
                clocks[fields[1]] = (number(fields[2], path, line_number), number(fields[3], path, line_number))
            elif kind == "end" and len(fields) == 11:
                pin = fields[1]
                if pin in ends:
                    raise ReadError(f"{path}:{line_number}: {pin} listed twice")
                values = [number(field, path, line_number) for field in fields[6:11]]
                slack = number(fields[2], path, line_number)
                if slack is None or values[1] is None or values[2] is None:
                    raise ReadError(f"{path}:{line_number}: {pin} has no slack, arrival or required time")
                ends[pin] = {
                    "slack": slack,
                    "start": fields[3],
                    "launch": fields[4],
                    "capture": fields[5],
                    "launch_arrival": values[0],
                    "arrival": values[1],
                    "required": values[2],
                    "capture_arrival": values[3],
                    "capture_slew": values[4],
                }
            elif kind == "done" and len(fields) == 2:
                if not fields[1].isdigit():
                    raise ReadError(f"{path}:{line_number}: cannot parse '{line.rstrip()}'")
                done = int(fields[1])
            else:
                raise ReadError(f"{path}:{line_number}: cannot parse '{line.rstrip()}'")
    if header is None:
        raise ReadError(f"{path} is empty")
    if done is None:
        raise ReadError(f"{path} ends before its last line")
    if done != len(ends) or int(header[6]) != len(ends):
        raise ReadError(f"{path} lists {len(ends)} endpoints, its header and last line {header[6]} and {done}")
    return int(header[5]), clocks, ends


def split_copy(pin):
    copy, slash, local = pin.partition("/")
    if not slash:
        raise ReadError(f"flat endpoint {pin} is outside every partition copy")
    return copy, local


def endpoint_class(local, row):
    instance, _, port = local.rpartition("/")
    if "/" not in row["start"]:
        return "input ports"
    if row["launch"] != row["capture"] and "-" not in (row["launch"], row["capture"]):
        return "lane-core crossings"
    if port == "SI" or instance.startswith("scan_lockup_"):
        return "scan inputs"
    if port == "ENA":
        return "clock gate enables"
    return "internal"


def percentile(values, share):
    ordered = sorted(values)
    rank = max(1, math.ceil(share / 100.0 * len(ordered)))
    return ordered[rank - 1]


def delta(flat, alone, key):
    if flat[key] is None or alone[key] is None:
        return None
    return flat[key] - alone[key]


def text(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def compare(alone_path, flat_path, corner, mode, low, share, worst_count):
    _, _, alone = read_listing(alone_path, "alone", corner, mode)
    copies, clocks, flat = read_listing(flat_path, "flat", corner, mode)

    by_copy = {}
    for pin, row in flat.items():
        copy, local = split_copy(pin)
        by_copy.setdefault(copy, {})[local] = row
    names = sorted({split_copy(pin)[0] for pin in clocks} | set(by_copy))
    if len(names) != copies:
        raise ReadError(f"{flat_path} names {len(names)} copies, its header {copies}")

    # An endpoint whose worst path alone starts at a port can lose its hold check in the top,
    # which may declare that path false. Every other endpoint must be timed on both sides.
    problems = []
    untimed_flat = set()
    for copy in names:
        rows = by_copy.get(copy, {})
        for local in sorted(set(alone) - set(rows)):
            if "/" in alone[local]["start"]:
                problems.append(f"{copy}/{local} is timed alone but not flat")
            else:
                untimed_flat.add(local)
        for local in sorted(set(rows) - set(alone)):
            problems.append(f"{copy}/{local} is timed flat but not alone")
    if problems:
        raise ReadError(f"{corner} {mode}: " + "; ".join(problems[:10])
                        + (f" and {len(problems) - 10} more" if len(problems) > 10 else ""))

    pairs = []
    for copy in names:
        for local, row in by_copy[copy].items():
            pairs.append((alone[local]["slack"] - row["slack"], copy, local, alone[local], row))
    if not pairs:
        raise ReadError(f"{corner} {mode}: no endpoint to compare")
    pairs.sort(key=lambda pair: (-pair[0], pair[1], pair[2]))
    deficit, copy, local, alone_row, flat_row = pairs[0]
    deficits = [pair[0] for pair in pairs]
    lows = [pair for pair in pairs if pair[3]["slack"] < low]

    print(f"{corner} {mode}: {len(pairs)} endpoints compared ({len(alone)} alone in {copies} copies, "
          f"{len(untimed_flat)} port-fed endpoints not timed flat)")
    print(f"  largest deficit {deficit:.2f} ps at {copy}/{local} "
          f"(alone {alone_row['slack']:.2f}, flat {flat_row['slack']:.2f} ps)")
    print(f"  {share:g}th percentile deficit {percentile(deficits, share):.2f} ps")
    if lows:
        worst_low = min(lows, key=lambda pair: pair[4]["slack"])
        print(f"  worst flat slack of {len(lows)} endpoints under {low:g} ps alone: "
              f"{worst_low[4]['slack']:.2f} ps at {worst_low[1]}/{worst_low[2]} "
              f"(alone {worst_low[3]['slack']:.2f} ps)")
    else:
        print(f"  no endpoint under {low:g} ps alone")

    # Paths from the partition's input ports are set by the top's port budget and repaired at the
    # top, so the partition's margin has to cover only the paths that start inside it.
    inner = [pair for pair in pairs if endpoint_class(pair[2], pair[3]) != "input ports"]
    if not inner:
        raise ReadError(f"{corner} {mode}: no endpoint inside the partition to compare")
    print(f"  largest deficit of paths starting inside the partition {inner[0][0]:.2f} ps at "
          f"{inner[0][1]}/{inner[0][2]}")

    print(f"  {'class':<20} {'endpoints':>9} {'deficit':>8} {'launch':>8} {'data':>8} "
          f"{'capture':>8} {'other':>8}  endpoint")
    for name in CLASSES:
        members = [pair for pair in pairs if endpoint_class(pair[2], pair[3]) == name]
        if not members:
            print(f"  {name:<20} {0:>9}")
            continue
        deficit, copy, local, alone_row, flat_row = members[0]
        launch = delta(flat_row, alone_row, "launch_arrival")
        capture = delta(flat_row, alone_row, "capture_arrival")
        data = None if launch is None else flat_row["arrival"] - alone_row["arrival"] - launch
        other = None if capture is None else flat_row["required"] - alone_row["required"] - capture
        print(f"  {name:<20} {len(members):>9} {deficit:>8.2f} {text(launch):>8} {text(data):>8} "
              f"{text(capture):>8} {text(other):>8}  {copy}/{local}")

    slews = [value[1] for pin, value in clocks.items() if value[1] is not None]
    if slews:
        print(f"  clock pin slew flat {min(slews):.1f} to {max(slews):.1f} ps")
    if worst_count:
        seen = []
        for pair in pairs:
            if pair[2] not in seen:
                seen.append(pair[2])
            if len(seen) == worst_count:
                break
        print("  worst endpoints: " + " ".join(seen))
    return inner


def read_listed(path):
    """Listed misses: CORNER MODE ENDPOINT DEFICIT_PS REASON, with * and ? in the first three."""
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    entries = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            fields = stripped.split(None, 4)
            if len(fields) < 5:
                raise ReadError(f"{path}:{line_number}: cannot parse '{stripped}': "
                                "corner, mode, endpoint, deficit in ps and a reason are needed")
            figure = number(fields[3], path, line_number)
            if figure is None:
                raise ReadError(f"{path}:{line_number}: '{fields[3]}' is not a number")
            entries.append({"corner": fields[0], "mode": fields[1], "pin": fields[2],
                            "figure": figure, "reason": fields[4], "line": line_number, "hits": []})
    return entries


def judge(over, entries, margin, path):
    """Each endpoint over the margin must fall under a listed miss whose figure bounds it, and
    each listed miss must still cover an endpoint over the margin."""
    unlisted = []
    for corner, mode, pin, deficit in over:
        entry = next((entry for entry in entries
                      if fnmatch.fnmatchcase(corner, entry["corner"])
                      and fnmatch.fnmatchcase(mode, entry["mode"])
                      and fnmatch.fnmatchcase(pin, entry["pin"])), None)
        if entry is None or round(deficit, 2) > entry["figure"]:
            unlisted.append((corner, mode, pin, deficit, entry))
        else:
            entry["hits"].append((deficit, corner, mode, pin))
    for corner, mode, pin, deficit, entry in unlisted[:10]:
        bound = "" if entry is None else f", above the {entry['figure']:g} ps listed on line {entry['line']}"
        print(f"  over the margin: {corner} {mode} {pin} loses {deficit:.2f} ps{bound}")
    stale = [entry for entry in entries if not entry["hits"]]
    for entry in entries:
        if entry["hits"]:
            deficit, corner, mode, pin = max(entry["hits"])
            print(f"MISS (listed, {path} line {entry['line']}): {len(entry['hits'])} endpoints of "
                  f"{entry['corner']} {entry['mode']} {entry['pin']} lose up to {deficit:.2f} ps "
                  f"(listed {entry['figure']:g} ps) against the margin of {margin:g} ps, "
                  f"the most at {corner} {mode} {pin}: {entry['reason']}")
        else:
            print(f"  listed miss on line {entry['line']} ({entry['corner']} {entry['mode']} "
                  f"{entry['pin']}) covers no endpoint over the margin: remove it")
    return unlisted, stale


def main():
    parser = argparse.ArgumentParser(
        description="partition hold slack timed alone against the same endpoints timed flat")
    parser.add_argument("--reports", required=True,
                        help="folder with alone_CORNER_MODE.txt and flat_CORNER_MODE.txt")
    parser.add_argument("--corners", nargs="+", default=["FF", "TT"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--low", type=float, default=15.0, help="alone slack under which flat slack is shown, ps")
    parser.add_argument("--percentile", type=float, default=99.9)
    parser.add_argument("--worst", type=int, default=0, help="list this many worst local endpoints")
    parser.add_argument("--margin", type=float,
                        help="fail if a deficit exceeds this hold margin, ps")
    parser.add_argument("--listed",
                        help="file of listed misses over the margin, each with its figure and reason")
    args = parser.parse_args()

    largest = None
    over = []
    try:
        entries = read_listed(args.listed) if args.listed else []
        if args.listed and args.margin is None:
            raise ReadError("--listed needs --margin")
        for corner in args.corners:
            for mode in args.modes:
                inner = compare(os.path.join(args.reports, f"alone_{corner}_{mode}.txt"),
                                os.path.join(args.reports, f"flat_{corner}_{mode}.txt"),
                                corner, mode, args.low, args.percentile, args.worst)
                deficit = inner[0][0]
                largest = deficit if largest is None else max(largest, deficit)
                if args.margin is not None:
                    over += [(corner, mode, f"{pair[1]}/{pair[2]}", pair[0])
                             for pair in inner if pair[0] > args.margin]
    except ReadError as error:
        print(f"partition_hold_delta: ERROR {error}", file=sys.stderr)
        return 2
    print(f"largest deficit inside the partition {largest:.2f} ps, margin rounded up "
          f"{max(0, math.ceil(largest))} ps")
    if args.margin is None:
        return 0
    unlisted, stale = judge(over, entries, args.margin, args.listed)
    if unlisted or stale:
        print(f"partition_hold_delta: FAIL, deficit {largest:.2f} ps exceeds the margin of "
              f"{args.margin:g} ps; {len(unlisted)} endpoints over it are unlisted or above their "
              f"listed figure, {len(stale)} listed misses are stale")
        return 1
    if over:
        print(f"partition_hold_delta: MISS (listed), {len(over)} endpoints exceed the margin of "
              f"{args.margin:g} ps by their listed figures, largest deficit {largest:.2f} ps; "
              f"no other endpoint exceeds it")
        return 0
    print(f"partition_hold_delta: PASS, largest deficit {largest:.2f} ps within the margin of "
          f"{args.margin:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
