#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib

ORIENT_SWAPS = {"N": False, "S": False, "FN": False, "FS": False,
                "E": True, "W": True, "FE": True, "FW": True}


class Failures:
    def __init__(self):
        self.messages = []

    def add(self, message):
        self.messages.append(message)


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    return text.split()


def read_lef(path, cells, sites):
    words = tokens_of(path)
    index = 0
    while index < len(words):
        word = words[index]
        if word == "PROPERTYDEFINITIONS":
            while not (words[index] == "END" and words[index + 1] == "PROPERTYDEFINITIONS"):
                index += 1
            index += 2
            continue
        if word == "SITE" and index + 1 < len(words):
            name = words[index + 1]
            end = words.index("END", index)
            body = words[index:end]
            if "SIZE" in body:
                at = body.index("SIZE")
                sites[name] = (float(body[at + 1]), float(body[at + 3]))
            index = end + 1
            continue
        if word == "MACRO" and index + 1 < len(words):
            name = words[index + 1]
            cell = {"class": "", "size": (0.0, 0.0), "pin_layers": set(), "obs_layers": set()}
            index += 2
            section = None
            while index < len(words):
                word = words[index]
                if word == "END" and index + 1 < len(words) and words[index + 1] == name:
                    index += 2
                    break
                if word == "CLASS":
                    cell["class"] = " ".join(words[index + 1:words.index(";", index)])
                elif word == "SIZE":
                    cell["size"] = (float(words[index + 1]), float(words[index + 3]))
                elif word == "PIN":
                    section = "pin"
                    cell.setdefault("pins", {})[words[index + 1]] = set()
                    current_pin = words[index + 1]
                elif word == "OBS":
                    section = "obs"
                elif word == "USE" and section == "pin":
                    cell.setdefault("pin_use", {})[current_pin] = words[index + 1]
                elif word == "LAYER" and section == "pin":
                    cell["pins"][current_pin].add(words[index + 1])
                    cell["pin_layers"].add(words[index + 1])
                elif word == "LAYER" and section == "obs":
                    cell["obs_layers"].add(words[index + 1])
                index += 1
            cells[name] = cell
            continue
        index += 1


def read_def(path):
    words = tokens_of(path)
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "wire_layers": set()}
    index = 0
    section = None
    while index < len(words):
        word = words[index]
        if section is None:
            if word == "UNITS":
                design["units"] = float(words[index + 3])
            elif word == "DIEAREA":
                values = [float(value) for value in words[index + 1:words.index(";", index)] if value not in "()"]
                xs, ys = values[0::2], values[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif word == "ROW":
                end = words.index(";", index)
                row = words[index:end]
                design["rows"].append({"site": row[2], "x": float(row[3]), "y": float(row[4]),
                                       "nx": int(row[7]), "ny": int(row[9]),
                                       "step_x": float(row[11]) if len(row) > 11 else 0.0})
                index = end
            elif word in ("COMPONENTS", "PINS", "NETS") and words[index + 2] == ";":
                section = word
                index += 3
                continue
            index += 1
            continue
        if word == "END" and words[index + 1] == section:
            section = None
            index += 2
            continue
        if word != "-":
            index += 1
            continue
        end = words.index(";", index)
        statement = words[index + 1:end]
        index = end + 1
        if section == "COMPONENTS":
            name, master = statement[0], statement[1]
            component = {"master": master, "status": "UNPLACED", "x": 0.0, "y": 0.0, "orient": "N"}
            for at, item in enumerate(statement):
                if item in ("PLACED", "FIXED", "COVER", "FIRM"):
                    component["status"] = item
                    component["x"] = float(statement[at + 2])
                    component["y"] = float(statement[at + 3])
                    component["orient"] = statement[at + 5]
            design["components"][name] = component
        elif section == "PINS":
            name = statement[0]
            pin = {"use": "SIGNAL", "layers": [], "status": "UNPLACED", "x": 0.0, "y": 0.0}
            for at, item in enumerate(statement):
                if item == "USE":
                    pin["use"] = statement[at + 1]
                elif item == "LAYER":
                    pin["layers"].append(statement[at + 1])
                elif item in ("PLACED", "FIXED", "COVER"):
                    pin["status"] = item
                    pin["x"] = float(statement[at + 2])
                    pin["y"] = float(statement[at + 3])
            design["pins"][name] = pin
        elif section == "NETS":
            for at, item in enumerate(statement):
                if item in ("ROUTED", "NEW", "FIXED", "COVER") and at + 1 < len(statement):
                    layer = statement[at + 1]
                    if re.fullmatch(r"M\d+", layer):
                        design["wire_layers"].add(layer)
    scale = design["units"]
    if design["die"]:
        design["die"] = tuple(value / scale for value in design["die"])
    for component in design["components"].values():
        component["x"] /= scale
        component["y"] /= scale
    for pin in design["pins"].values():
        pin["x"] /= scale
        pin["y"] /= scale
    for row in design["rows"]:
        for key in ("x", "y", "step_x"):
            row[key] /= scale
    return design


def tcl_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists $name] || $name in {env argv argv0 argc tcl_interactive auto_path"
        " tcl_library tcl_patchLevel tcl_version tcl_platform errorInfo errorCode auto_index}} continue\n"
        "  puts \"$name\\x02[join [set $name] \\x01]\"\n"
        "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise RuntimeError(f"cannot read settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.split("\n"):
        name, _, value = line.partition("\x02")
        settings[name] = value.split("\x01") if "\x01" in value else value
    return settings


def as_list(value):
    return value if isinstance(value, list) else value.split()


def box_of(component, cells):
    width, height = cells[component["master"]]["size"]
    if ORIENT_SWAPS.get(component["orient"], False):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def check_utilization(partition, cells, settings, failures, report):
    area = 0.0
    for name, component in partition["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            failures.add(f"partition DEF: no LEF for {component['master']} ({name})")
            continue
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        area += cell["size"][0] * cell["size"][1]
    if not partition["rows"]:
        failures.add("partition DEF has no rows")
        return
    left = min(row["x"] for row in partition["rows"])
    bottom = min(row["y"] for row in partition["rows"])
    right = max(row["x"] + row["nx"] * row["step_x"] for row in partition["rows"])
    site_height = settings["_site_height"]
    top = max(row["y"] + row["ny"] * site_height for row in partition["rows"])
    core = (right - left) * (top - bottom)
    utilization = 100.0 * area / core
    report.append(f"partition utilization {utilization:.1f}% of a {right - left:.2f} x {top - bottom:.2f} um core")
    target = float(settings["partition_utilization"])
    tolerance = float(settings["partition_utilization_tolerance"])
    if abs(utilization - target) > tolerance:
        failures.add(f"partition utilization {utilization:.1f}% is not within {tolerance:g} of the {target:g}% target")


def check_partitions(top, cells, settings, failures, report):
    master = settings["partition_master"]
    partitions = sorted(((name, component) for name, component in top["components"].items()
                         if component["master"] == master), key=lambda item: item[1]["x"])
    if len(partitions) != 8:
        failures.add(f"expected 8 partitions of {master}, found {len(partitions)}")
        return []
    die = top["die"]
    bottom = float(settings["partition_bottom"])
    channel = float(settings["partition_channel"])
    boxes = []
    for position, (name, component) in enumerate(partitions):
        box = box_of(component, cells)
        boxes.append((name, box))
        index = re.findall(r"\d+", name)
        if not index or int(index[-1]) != position:
            failures.add(f"partition {name} is number {position} from the west, out of lane order")
        if component["orient"] != "N":
            failures.add(f"partition {name} has orientation {component['orient']}, not R0")
        if component["status"] not in ("FIXED", "FIRM", "PLACED", "COVER"):
            failures.add(f"partition {name} is not placed")
        height = box[1] - die[1]
        if not bottom - 0.2 <= height <= bottom + 0.2:
            failures.add(f"partition {name} stands {height:.3f} um above the south edge, not {bottom:g}")
    rows = {round(box[1], 3) for _, box in boxes}
    if len(rows) != 1:
        failures.add(f"partitions are not in one row (bottom edges {sorted(rows)})")
    for (west_name, west), (east_name, east) in zip(boxes, boxes[1:]):
        gap = east[0] - west[2]
        if gap < 0:
            failures.add(f"partitions {west_name} and {east_name} overlap")
        elif gap > channel + 1e-6:
            failures.add(f"channel between {west_name} and {east_name} is {gap:.3f} um, over {channel:g}")
    gaps = [east[0] - west[2] for (_, west), (_, east) in zip(boxes, boxes[1:])]
    report.append(f"partitions: 8 in one row, channels {min(gaps):.3f} to {max(gaps):.3f} um")
    return boxes


def pin_edge_x(component, cells):
    box = box_of(component, cells)
    return box[0] if component["orient"] in ("N", "FS") else box[2]


def check_macros(top, cells, settings, partitions, failures, report):
    rams = [(name, component) for name, component in top["components"].items()
            if component["master"] == settings["align_master"]]
    regfiles = [(name, component) for name, component in top["components"].items()
                if component["master"] == settings["buffer_master"]]
    if len(rams) != 16:
        failures.add(f"expected 16 {settings['align_master']}, found {len(rams)}")
    if len(regfiles) != 16:
        failures.add(f"expected 16 {settings['buffer_master']}, found {len(regfiles)}")
    for name, component in rams + regfiles:
        if component["orient"] not in ("N", "FN"):
            failures.add(f"macro {name} has orientation {component['orient']}, only R0 and MY keep its pins on a side")
    for master in (settings["align_master"], settings["buffer_master"]):
        blocked = cells.get(master, {}).get("obs_layers", set())
        allowed = set(as_list(settings["macro_blocked_layers"]))
        if blocked - allowed:
            failures.add(f"{master} blocks {sorted(blocked - allowed)} beyond {sorted(allowed)}")

    # alignment buffers above their partition, pin edges facing the channel over it
    for position, (lane_name, lane_box) in enumerate(partitions):
        center = (lane_box[0] + lane_box[2]) / 2.0
        own = []
        for name, component in rams:
            edge = pin_edge_x(component, cells)
            if lane_box[0] <= edge <= lane_box[2]:
                own.append((name, component))
        if len(own) != 2:
            failures.add(f"{len(own)} alignment macros have their pin edge over {lane_name}, expected 2")
            continue
        for name, component in own:
            box = box_of(component, cells)
            number = re.search(r"lane\D*(\d+)", name) or re.search(r"(\d+)", name)
            if not number or int(number.group(1)) != position:
                failures.add(f"alignment macro {name} sits over {lane_name}, not its own lane")
            if box[1] < lane_box[3]:
                failures.add(f"alignment macro {name} is not above {lane_name}")
            facing_east = component["orient"] == "FN"
            if facing_east and box[2] > center + 1e-6:
                failures.add(f"alignment macro {name} faces east but lies east of the channel over {lane_name}")
            if not facing_east and box[0] < center - 1e-6:
                failures.add(f"alignment macro {name} faces west but lies west of the channel over {lane_name}")
        if own[0][1]["orient"] == own[1][1]["orient"]:
            failures.add(f"alignment macros over {lane_name} are not mirrored pairs")

    # packet buffer: two columns of eight, pin edges facing the channel between them
    columns = {}
    for name, component in regfiles:
        columns.setdefault(round(component["x"], 3), []).append((name, component))
    if len(columns) != 2 or any(len(column) != 8 for column in columns.values()):
        failures.add(f"packet buffer macros are not two columns of eight ({sorted(len(c) for c in columns.values())})")
    else:
        west, east = (columns[x] for x in sorted(columns))
        for name, component in west:
            if component["orient"] != "FN":
                failures.add(f"packet buffer macro {name} in the west column does not face east")
        for name, component in east:
            if component["orient"] != "N":
                failures.add(f"packet buffer macro {name} in the east column does not face west")
        if partitions and min(box_of(c, cells)[0] for _, c in west) < max(box[2] for _, box in partitions):
            failures.add("packet buffer columns are not east of the partitions")
    report.append(f"macros: {len(rams)} alignment, {len(regfiles)} packet buffer")


def check_keepouts(top, cells, settings, failures, report):
    blocks = []
    for name, component in top["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            failures.add(f"no LEF for {component['master']} ({name})")
            continue
        if cell["class"].startswith("BLOCK"):
            halo = float(settings["partition_halo"] if component["master"] == settings["partition_master"]
                         else settings["macro_halo"])
            blocks.append((name, box_of(component, cells), halo))
    for index, (name, box, _) in enumerate(blocks):
        die = top["die"]
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            failures.add(f"block {name} lies outside the die")
        for other, other_box, _ in blocks[index + 1:]:
            if overlaps(box, other_box):
                failures.add(f"blocks {name} and {other} overlap")
    bin_size = 20.0
    grid = {}
    for name, box, halo in blocks:
        keepout = grow(box, halo - 1e-6)
        for column in range(int(keepout[0] // bin_size), int(keepout[2] // bin_size) + 1):
            for row in range(int(keepout[1] // bin_size), int(keepout[3] // bin_size) + 1):
                grid.setdefault((column, row), []).append((name, keepout))
    intruders = 0
    for name, component in top["components"].items():
        cell = cells.get(component["master"])
        if cell is None or cell["class"].startswith("BLOCK"):
            continue
        if component["status"] == "UNPLACED":
            failures.add(f"standard cell {name} is not placed")
            continue
        box = box_of(component, cells)
        key = (int(((box[0] + box[2]) / 2) // bin_size), int(((box[1] + box[3]) / 2) // bin_size))
        for block, keepout in grid.get(key, []):
            if overlaps(box, keepout):
                intruders += 1
                if intruders <= 10:
                    failures.add(f"standard cell {name} lies inside the keep-out of {block}")
                break
    if intruders > 10:
        failures.add(f"{intruders} standard cells in all lie inside keep-outs")
    report.append(f"keep-outs: {len(blocks)} blocks, {intruders} cells inside")


def side_of(pin, die):
    distances = {"left": abs(pin["x"] - die[0]), "bottom": abs(pin["y"] - die[1]),
                 "right": abs(die[2] - pin["x"]), "top": abs(die[3] - pin["y"])}
    return min(distances, key=distances.get)


def check_pins(top, settings, partitions, failures, report):
    die = top["die"]
    rules = as_list(settings["pin_sides"])
    rules = [rules[at:at + 4] for at in range(0, len(rules), 4)]
    layers = {"top": settings["pin_layer_vertical"], "bottom": settings["pin_layer_vertical"],
              "left": settings["pin_layer_horizontal"], "right": settings["pin_layer_horizontal"]}
    checked = 0
    for name, pin in sorted(top["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["status"] == "UNPLACED":
            failures.add(f"pin {name} is not placed")
            continue
        rule = next((rule for rule in rules if fnmatch.fnmatchcase(name, rule[0])), None)
        if rule is None:
            failures.add(f"pin {name} has no side in the settings")
            continue
        pattern, side, begin, end = rule
        actual = side_of(pin, die)
        if actual != side:
            failures.add(f"pin {name} is on the {actual} edge, not {side} ({pattern})")
            continue
        if side in ("top", "bottom"):
            share = (pin["x"] - die[0]) / (die[2] - die[0])
        else:
            share = (pin["y"] - die[1]) / (die[3] - die[1])
        if not float(begin) - 1e-6 <= share <= float(end) + 1e-6:
            failures.add(f"pin {name} is at {share:.3f} of the {side} edge, outside {begin} to {end}")
        if any(layer != layers[side] for layer in pin["layers"]):
            failures.add(f"pin {name} is on {pin['layers']}, not {layers[side]}")
        lane = re.fullmatch(r"lane(\d+)_.*", name)
        if lane and partitions:
            number = int(lane.group(1))
            box = partitions[number][1] if number < len(partitions) else None
            if box is None or not box[0] <= pin["x"] <= box[2]:
                failures.add(f"pin {name} is not below partition {number}")
        if name == "fe_lane_clk" and len(partitions) == 8:
            if not partitions[3][1][2] <= pin["x"] <= partitions[4][1][0]:
                failures.add("pin fe_lane_clk is not between lanes 3 and 4")
        checked += 1
    report.append(f"pins: {checked} on their sides")


def check_layers(top, partition, cells, settings, failures, report):
    low = layer_number(settings["min_routing_layer"])
    high = layer_number(settings["max_routing_layer"])
    partition_high = layer_number(settings["partition_max_routing_layer"])
    for layer in sorted(top["wire_layers"]):
        if not low <= layer_number(layer) <= high:
            failures.add(f"top-level signal wires on {layer}, outside {settings['min_routing_layer']} to "
                         f"{settings['max_routing_layer']}")
    for name, pin in top["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer in pin["layers"]:
            if not low <= layer_number(layer) <= high:
                failures.add(f"top-level pin {name} on {layer}, outside the routing layers")
    for layer in sorted(partition["wire_layers"]):
        if layer_number(layer) > partition_high:
            failures.add(f"partition signal wires on {layer}, above {settings['partition_max_routing_layer']}")
    for name, pin in partition["pins"].items():
        for layer in pin["layers"]:
            if layer_number(layer) > partition_high:
                failures.add(f"partition pin {name} on {layer}, above {settings['partition_max_routing_layer']}")
    abstract = cells.get(settings["partition_master"], {})
    for layer in abstract.get("pin_layers", set()) | abstract.get("obs_layers", set()):
        number = layer_number(layer)
        if number is not None and number > partition_high:
            failures.add(f"partition abstract uses {layer}, above {settings['partition_max_routing_layer']}")
    report.append(f"layers: top wires {sorted(top['wire_layers']) or 'none yet'}, "
                  f"partition wires {sorted(partition['wire_layers']) or 'none yet'}")


def check_limits(settings, limits, partition_limits, partition_settings, failures, report):
    for name, key, table in (("top", "max_routing_layer", limits), ("partition", "partition_max_routing_layer",
                                                                     partition_limits)):
        locked = table.get("routing", {}).get("top_layer")
        if locked is None:
            failures.add(f"the {name}'s sign-off limits give no routing top_layer")
        elif settings[key] != locked:
            failures.add(f"{key} is {settings[key]}, but the {name}'s sign-off limit is {locked}")
    layers = partition_settings.get("signal_layers", "")
    match = re.fullmatch(r"(M\d+)-(M\d+)", layers if isinstance(layers, str) else "")
    if not match:
        failures.add(f"the partition's settings give no signal_layers range ({layers!r})")
    else:
        if match.group(1) != settings["min_routing_layer"]:
            failures.add(f"the partition routes from {match.group(1)}, not {settings['min_routing_layer']}")
        if match.group(2) != settings["partition_max_routing_layer"]:
            failures.add(f"the partition routes up to {match.group(2)}, not {settings['partition_max_routing_layer']}")
    report.append(f"limits: top up to {settings['max_routing_layer']}, partition {layers}")


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed top-level DEF and the partition's placed DEF to the floorplan settings.")
    parser.add_argument("--def", dest="top_def", required=True, help="placed top-level DEF")
    parser.add_argument("--partition-def", required=True, help="placed partition DEF")
    parser.add_argument("--settings", required=True, help="top-level flow settings (Tcl)")
    parser.add_argument("--partition-settings", required=True, help="partition flow settings (Tcl)")
    parser.add_argument("--limits", required=True, help="top-level sign-off limits (TOML)")
    parser.add_argument("--partition-limits", required=True, help="partition sign-off limits (TOML)")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    args = parser.parse_args()

    failures = Failures()
    report = []
    try:
        settings = tcl_settings(args.settings)
        partition_settings = tcl_settings(args.partition_settings)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        with open(args.partition_limits, "rb") as handle:
            partition_limits = tomllib.load(handle)
        cells, sites = {}, {}
        for path in args.lef:
            read_lef(path, cells, sites)
        top = read_def(args.top_def)
        partition = read_def(args.partition_def)
    except (OSError, RuntimeError, ValueError, IndexError, subprocess.SubprocessError,
            tomllib.TOMLDecodeError) as error:
        print(f"check_floorplan: FAIL, cannot read the inputs: {error}")
        return 2
    required = ("partition_master", "align_master", "buffer_master", "site", "partition_bottom",
                "partition_channel", "partition_halo", "macro_halo", "pin_sides", "pin_layer_vertical",
                "pin_layer_horizontal", "min_routing_layer", "max_routing_layer",
                "partition_max_routing_layer", "macro_blocked_layers", "partition_utilization",
                "partition_utilization_tolerance")
    missing = [name for name in required if name not in settings]
    if missing or top["die"] is None or settings.get("site") not in sites:
        print(f"check_floorplan: FAIL, settings lack {missing} or the DEF has no die or the LEFs no site")
        return 2
    settings["_site_height"] = sites[settings["site"]][1]
    missing_cells = sorted({component["master"] for component in top["components"].values()} - set(cells))
    if missing_cells:
        print(f"check_floorplan: FAIL, no LEF for {missing_cells[:5]}")
        return 2

    check_utilization(partition, cells, settings, failures, report)
    partitions = check_partitions(top, cells, settings, failures, report)
    check_macros(top, cells, settings, partitions, failures, report)
    check_keepouts(top, cells, settings, failures, report)
    check_pins(top, settings, partitions, failures, report)
    check_layers(top, partition, cells, settings, failures, report)
    check_limits(settings, limits, partition_limits, partition_settings, failures, report)

    for line in report:
        print(f"  {line}")
    if failures.messages:
        for message in failures.messages:
            print(f"FAIL: {message}")
        print(f"check_floorplan: FAIL, {len(failures.messages)} problems in {args.top_def}")
        return 1
    print(f"check_floorplan: PASS, {args.top_def}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
