#!/usr/bin/env python3
"""Supply bump map of the top and the sign-off feed points under each bump.

The bump pitch, pad size and each rail's first bump come from flow/creekbed/settings.tcl, as do
the die, the core margin and the M9 straps. Each bump is fed at four points along every M9
strap of its own net that lies wholly under its pad. The points are written into
signoff/creekbed.toml between two marker lines.

    bump_sources.py            rewrite the block in signoff/creekbed.toml
    bump_sources.py --check    exit 1 if the block differs from what the settings give
    bump_sources.py --def D    also exit 1 unless every point lies on an M9 strap of its own
                               net in the DEF D
    bump_sources.py --table    print the bump map as a reStructuredText table
"""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = ROOT / "flow" / "creekbed" / "settings.tcl"
CONFIG = ROOT / "signoff" / "creekbed.toml"
BEGIN = "# begin bump sources: written by scripts/bump_sources.py from flow/creekbed/settings.tcl"
END = "# end bump sources"
# feed points along a strap, from the pad's centre
POINTS = (-6.0, -2.0, 2.0, 6.0)


def fail(message):
    print(f"bump_sources: {message}", file=sys.stderr)
    sys.exit(1)


def read_settings(path):
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}").split()
    needed = ["die_width", "die_height", "core_margin", "m9_width", "m9_pitch", "m9_offset",
              "bump_pitch", "bump_pad", "bump_vdd_origin", "bump_vss_origin"]
    for name in needed:
        if name not in values:
            fail(f"{path} sets no {name}")
    try:
        return {name: [float(v) for v in values[name]] for name in needed}
    except ValueError as error:
        fail(f"{path}: {error}")


def straps(s, net):
    """M9 strap centres of a net: the grid puts VSS at the offset and VDD half a pitch east."""
    pitch = s["m9_pitch"][0]
    first = s["core_margin"][0] + s["m9_offset"][0] + (pitch / 2 if net == "VDD" else 0.0)
    right = s["die_width"][0] - s["core_margin"][0]
    centres = []
    x = first
    while x + s["m9_width"][0] / 2 <= right + 1e-9:
        centres.append(round(x, 3))
        x += pitch
    return centres


def bumps(s, net):
    origin = s[f"bump_{net.lower()}_origin"]
    pitch = s["bump_pitch"][0]
    half = s["bump_pad"][0] / 2
    result = []
    y = origin[1]
    while y + half <= s["die_height"][0] + 1e-9:
        x = origin[0]
        while x + half <= s["die_width"][0] + 1e-9:
            if x - half < 0 or y - half < 0:
                fail(f"{net} bump at ({x}, {y}) is not on the die")
            result.append((round(x, 3), round(y, 3)))
            x += pitch
        y += pitch
    return result


def sources(s, net):
    half_pad = s["bump_pad"][0] / 2
    half_strap = s["m9_width"][0] / 2
    lines = straps(s, net)
    points = []
    for x, y in bumps(s, net):
        under = [c for c in lines if c - half_strap >= x - half_pad and c + half_strap <= x + half_pad]
        if not under:
            fail(f"no {net} strap lies under the {net} bump at ({x}, {y})")
        for c in under:
            for dy in POINTS:
                points.append((c, round(y + dy, 3)))
    return points


def block(s):
    out = [BEGIN]
    for net in ("VDD", "VSS"):
        out.append(f"sources.{net} = [")
        points = sources(s, net)
        for i in range(0, len(points), 4):
            row = ", ".join(f'["M9", {x:g}, {y:g}]' for x, y in points[i:i + 4])
            out.append(f"  {row},")
        out.append("]")
    out.append(END)
    return "\n".join(out) + "\n"


def split_config(text):
    start = text.find(BEGIN)
    stop = text.find(END)
    if start < 0 or stop < start:
        fail(f"{CONFIG} has no block between the marker lines")
    stop = text.index("\n", stop) + 1
    return text[:start], text[start:stop], text[stop:]


def def_straps(path):
    """M9 stripe centres of VDD and VSS in a DEF, in um."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "SPECIALNETS" not in text:
        fail(f"{path} has no units or no special nets")
    scale = float(units.group(1))
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    found = {}
    for net in ("VDD", "VSS"):
        match = re.search(r"^\s*- " + net + r"\b(.*?);\s*$", section, re.S | re.M)
        if not match:
            fail(f"{path} has no special net {net}")
        shapes = []
        for m in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                             match.group(1)):
            width, x0, y0, x1, y1 = m.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            shapes.append((float(x0) / scale, float(width) / scale,
                           min(float(y0), float(y1)) / scale, max(float(y0), float(y1)) / scale))
        if not shapes:
            fail(f"{path} has no M9 stripe on {net}")
        found[net] = shapes
    return found


def check_def(s, path):
    found = def_straps(path)
    for net in ("VDD", "VSS"):
        for x, y in sources(s, net):
            if not any(abs(c - x) < 1e-3 and lo <= y <= hi for c, w, lo, hi in found[net]):
                fail(f"the {net} point ({x}, {y}) is on no {net} M9 stripe of {path}")
    print(f"bump_sources: every point lies on an M9 stripe of its own net in {path}")


def table(s):
    rows = []
    for net in ("VDD", "VSS"):
        points = bumps(s, net)
        xs = sorted({x for x, _ in points})
        ys = sorted({y for _, y in points})
        rows.append((net, len(points), f"{xs[0]:g} to {xs[-1]:g}", f"{ys[0]:g} to {ys[-1]:g}"))
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - rail\n     - bumps\n     - centres in x (um)\n     - centres in y (um)")
    for net, count, xs, ys in rows:
        print(f"   * - {net}\n     - {count}\n     - {xs}, every {s['bump_pitch'][0]:g}\n"
              f"     - {ys}, every {s['bump_pitch'][0]:g}")


def main():
    global CONFIG
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--table", action="store_true")
    parser.add_argument("--settings", default=str(SETTINGS))
    parser.add_argument("--config", default=str(CONFIG))
    args = parser.parse_args()
    CONFIG = Path(args.config)
    s = read_settings(Path(args.settings))
    if args.table:
        table(s)
        return
    head, old, tail = split_config(CONFIG.read_text())
    new = block(s)
    if args.check:
        if old != new:
            fail(f"the bump sources in {CONFIG} differ from {args.settings}: run scripts/bump_sources.py")
        print(f"bump_sources: {CONFIG} matches {args.settings}")
    elif old != new:
        CONFIG.write_text(head + new + tail)
        print(f"bump_sources: wrote {CONFIG}")
    if args.def_file:
        check_def(s, args.def_file)


if __name__ == "__main__":
    main()
