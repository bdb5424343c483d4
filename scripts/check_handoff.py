#!/usr/bin/env python3
import argparse
import hashlib
import mmap
import re
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_handoff_sdc import plain_sdc_problems  # noqa: E402

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
MANIFEST = "manifest.txt"
DATABASE_MAGIC = b"EHTABDAN"
PHYSICAL_CELLS = re.compile(r"^\s*\\?((?:TAPCELL|FILLER|DECAP)\w*)\s", re.MULTILINE)


def expected_files(top):
    names = [f"{top}.gds", f"{top}.odb", f"{top}.lef", f"{top}.v", f"{top}.spef", MANIFEST]
    names += [f"{top}_{corner}.lib" for corner in CORNERS]
    names += [f"{top}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    return names


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# liberty
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
    return pattern.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []

    def name(self):
        return self.args[0] if self.args else ""

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') and token.endswith('"') else token


def parse_liberty(text):
    tokens = liberty_tokens(text)
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = []
            position += 2
            while position < len(tokens) and tokens[position] not in (";", "}"):
                value.append(unquote(tokens[position]))
                position += 1
            stack[-1].attributes[token] = " ".join(value)
            continue
        if following == "(":
            args = []
            position += 2
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex.setdefault(token, []).append(args)
            continue
        raise ValueError(f"unexpected token {token!r}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def liberty_pins(cell):
    pins = {}
    for pin in cell.groups("pin"):
        pins[pin.name()] = pin
    for bus in cell.groups("bus"):
        for pin in bus.groups("pin"):
            pins[pin.name()] = pin
    return pins


def table_mean(group):
    values = []
    for row in group.complex.get("values", []):
        for entry in row:
            values += [float(number) for number in entry.split(",") if number.strip()]
    return sum(values) / len(values) if values else None


def clock_to_output(pins):
    # clock-edge output arcs and their mean rise delay
    arcs = {}
    for name in sorted(pins):
        pin = pins[name]
        if pin.attributes.get("direction") != "output":
            continue
        for timing in pin.groups("timing"):
            if timing.attributes.get("timing_type") in ("rising_edge", "falling_edge"):
                for table in timing.groups("cell_rise"):
                    key = (name, timing.attributes.get("related_pin", ""), timing.attributes["timing_type"])
                    if key not in arcs:
                        arcs[key] = table_mean(table)
    return arcs


def check_liberty(folder, top, lef_pins, problems):
    views = {}
    for corner in CORNERS:
        path = folder / f"{top}_{corner}.lib"
        try:
            root = parse_liberty(path.read_text())
        except (OSError, UnicodeDecodeError, ValueError) as error:
            problems.append(f"{path.name}: not readable as Liberty ({error})")
            continue
        libraries = root.groups("library")
        if len(libraries) != 1:
            problems.append(f"{path.name}: {len(libraries)} libraries, expected 1")
            continue
        library = libraries[0]
        if library.name() != f"{top}_{corner}":
            problems.append(f"{path.name}: library {library.name()}, expected {top}_{corner}")
        cells = library.groups("cell")
        if [cell.name() for cell in cells] != [top]:
            problems.append(f"{path.name}: cells {[cell.name() for cell in cells]}, expected [{top!r}]")
            continue
        pins = liberty_pins(cells[0])
        if lef_pins is not None and set(pins) != lef_pins:
            only_lib = sorted(set(pins) - lef_pins)[:5]
            only_lef = sorted(lef_pins - set(pins))[:5]
            problems.append(f"{path.name}: pins differ from the LEF (Liberty only {only_lib}, LEF only {only_lef})")
        voltage = library.attributes.get("nom_voltage")
        views[corner] = (float(voltage) if voltage else None, clock_to_output(pins))
    if len(views) != len(CORNERS):
        return

    # each view at its own corner
    voltages = [views[corner][0] for corner in CORNERS]
    if None in voltages or not voltages[0] < voltages[1] < voltages[2]:
        problems.append(f"nominal voltages SS, TT, FF are {voltages}, expected to rise")
    arcs = set.intersection(*(set(views[corner][1]) for corner in CORNERS))
    if not arcs:
        problems.append("no clock-to-output arc common to all three corner views")
        return
    arc = min(arcs)
    delays = [views[corner][1][arc] for corner in CORNERS]
    if None in delays or not delays[0] > delays[1] > delays[2]:
        figures = ", ".join("none" if delay is None else f"{delay:.1f}" for delay in delays)
        problems.append(f"clock-to-output of {arc[0]} from {arc[1]} at SS, TT, FF is {figures} ps, "
                        "expected to fall from SS to FF")


# lef and def
def lef_macro(path, problems):
    text = path.read_text()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.MULTILINE)
    if len(macros) != 1:
        problems.append(f"{path.name}: {len(macros)} macros, expected 1")
        return None, None, None
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if size is None:
        problems.append(f"{path.name}: no SIZE")
        return macros[0], None, None
    pins = set()
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        if not re.search(r"USE\s+(POWER|GROUND)\s*;", match.group(2)):
            pins.add(match.group(1))
    return macros[0], (float(size.group(1)), float(size.group(2))), pins


def def_die(path):
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    return None
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                return ((max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units)
            if line.lstrip().startswith(("COMPONENTS", "ROW")):
                break
    return None


# verilog
def verilog_ports(text, top):
    match = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL)
    if match is None:
        return None
    ports = set()
    body = match.group(2)
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.MULTILINE):
        for name in declaration.group(4).split(","):
            name = name.strip()
            if declaration.group(2) is None:
                ports.add(name)
                continue
            high, low = int(declaration.group(2)), int(declaration.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{name}[{bit}]")
    return ports


def check_netlist(path, top, lef_pins, problems):
    text = path.read_text()
    ports = verilog_ports(text, top)
    if ports is None:
        problems.append(f"{path.name}: no module {top}")
        return
    physical = PHYSICAL_CELLS.findall(text)
    if physical:
        problems.append(f"{path.name}: {len(physical)} physical-only cells (first {physical[0]})")
    if lef_pins is not None and ports != lef_pins:
        only_netlist = sorted(ports - lef_pins)[:5]
        only_lef = sorted(lef_pins - ports)[:5]
        problems.append(f"{path.name}: ports differ from the LEF (netlist only {only_netlist}, LEF only {only_lef})")


# gds and spef
def gds_has_structure(path, name):
    encoded = name.encode()
    if len(encoded) % 2:
        encoded += b"\0"
    record = struct.pack(">HH", 4 + len(encoded), 0x0606) + encoded
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            return False
        return data.find(record) >= 0


def spef_design(path):
    with open(path) as stream:
        for number, line in enumerate(stream):
            match = re.match(r'\*DESIGN\s+"?([^"\s]+)"?', line)
            if match:
                return match.group(1)
            if number > 50:
                break
    return None


def check_manifest(folder, present, problems):
    listed = {}
    for number, line in enumerate((folder / MANIFEST).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[1].isdigit():
            problems.append(f"{MANIFEST}: line {number} is not 'file bytes sha256'")
            continue
        listed[fields[0]] = (int(fields[1]), fields[2])
    if set(listed) != present - {MANIFEST}:
        problems.append(f"{MANIFEST}: lists {sorted(listed)}, folder holds {sorted(present - {MANIFEST})}")
    for name, (size, digest) in sorted(listed.items()):
        path = folder / name
        if not path.is_file():
            continue
        if path.stat().st_size != size or file_digest(path) != digest:
            problems.append(f"{MANIFEST}: {name} does not match its size or sha256")


def check_database(path, layout, problems):
    with open(path, "rb") as stream:
        if stream.read(len(DATABASE_MAGIC)) != DATABASE_MAGIC:
            problems.append(f"{path.name}: not a layout database")
            return
    if not layout.is_file():
        problems.append(f"{layout}: missing")
    elif layout.stat().st_size != path.stat().st_size or file_digest(layout) != file_digest(path):
        problems.append(f"{path.name}: differs from {layout}")


def check(folder, top, def_path, database):
    problems = []
    expected = expected_files(top)
    present = {path.name for path in folder.iterdir()} if folder.is_dir() else set()
    for name in expected:
        path = folder / name
        if not path.is_file():
            problems.append(f"{name}: missing")
        elif path.stat().st_size == 0:
            problems.append(f"{name}: empty")
    for name in sorted(present - set(expected)):
        problems.append(f"{name}: not a hand-off view")
    if problems:
        return problems

    check_manifest(folder, present, problems)

    macro, size, lef_pins = lef_macro(folder / f"{top}.lef", problems)
    if macro is not None and macro != top:
        problems.append(f"{top}.lef: macro {macro}, expected {top}")
    die = def_die(def_path)
    if die is None:
        problems.append(f"{def_path}: no die area")
    elif size is not None and any(abs(a - b) > 0.0005 for a, b in zip(size, die)):
        problems.append(f"{top}.lef: size {size[0]} by {size[1]} um, layout die {die[0]} by {die[1]} um")

    check_liberty(folder, top, lef_pins, problems)
    check_netlist(folder / f"{top}.v", top, lef_pins, problems)

    if not gds_has_structure(folder / f"{top}.gds", top):
        problems.append(f"{top}.gds: not a GDS stream with a structure {top}")
    design = spef_design(folder / f"{top}.spef")
    if design != top:
        problems.append(f"{top}.spef: design {design}, expected {top}")

    check_database(folder / f"{top}.odb", database, problems)

    # delivered constraints stand alone
    for mode in MODES:
        for corner in CORNERS:
            problems += plain_sdc_problems(folder / f"{top}_{mode}_{corner}.sdc")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check that a level's hand-off folder is complete and consistent.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the finished layout")
    parser.add_argument("--database", type=Path, required=True, help="the finished layout's database")
    args = parser.parse_args()

    try:
        problems = check(args.folder, args.top, args.def_path, args.database)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        problems = [f"check stopped: {error}"]
    for problem in problems:
        print(f"check_handoff: {args.top}: {problem}")
    if problems:
        print(f"check_handoff: {args.top}: FAIL, {len(problems)} problem{'' if len(problems) == 1 else 's'}")
        sys.exit(1)
    print(f"check_handoff: {args.top}: PASS, {len(expected_files(args.top))} files in {args.folder}")


if __name__ == "__main__":
    main()
