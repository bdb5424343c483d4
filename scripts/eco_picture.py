#!/usr/bin/env python3
"""Draws where an ECO stage changed a finished layout: the block's macros as outlines, the
density of its standard cells in grey, and the ECO's new registers, other new cells and resized
cells as coloured squares, from the finished DEF, the LEF files of its macros and the stage's
change report. Writes a binary PPM and, with --png, converts it with ImageMagick."""
import argparse
import re
import subprocess
import sys

# colours of the picture, RGB
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
MACRO_FILL = {"lane": (200, 235, 235), "fakeram_256x128": (240, 235, 190),
              "fakeregfile_128x64": (235, 205, 235)}
MACRO_EDGE = {"lane": (0, 140, 140), "fakeram_256x128": (150, 140, 0),
              "fakeregfile_128x64": (150, 0, 150)}
NEW_REGISTER = (220, 0, 0)
NEW_CELL = (255, 140, 0)
RESIZED = (0, 70, 220)
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit(f"eco_picture: {path} lacks UNITS, DIEAREA or COMPONENTS")
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                             section.group(1), re.M):
        cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)),
                      match.group(5)))
    if not cells:
        sys.exit(f"eco_picture: no placed component in {path}")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), cells


def read_changes(path):
    added, resized = {}, set()
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["added"] and len(fields) == 3:
            added[fields[1]] = fields[2]
        elif fields[:1] == ["resized"] and len(fields) == 4:
            resized.add(fields[1])
    if not added and not resized:
        sys.exit(f"eco_picture: no added or resized cell in {path}")
    return added, resized


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="a LEF file with macro sizes")
    parser.add_argument("--changes", required=True, help="the ECO stage's change report")
    parser.add_argument("--width", type=int, default=1024)
    parser.add_argument("--ppm", required=True)
    parser.add_argument("--png")
    args = parser.parse_args()

    sizes = read_macro_sizes(args.lef)
    units, (x0, y0, x1, y1), cells = read_def(args.def_path)
    added, resized = read_changes(args.changes)
    width = args.width
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = [[BACKGROUND] * width for _ in range(height)]

    def pixel(x, y):
        column = min(width - 1, max(0, int((x - x0) * scale)))
        row = min(height - 1, max(0, height - 1 - int((y - y0) * scale)))
        return column, row

    def fill(box, colour, edge=None):
        (left, top), (right, bottom) = pixel(box[0], box[3]), pixel(box[2], box[1])
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                on_edge = row in (top, bottom) or column in (left, right)
                image[row][column] = edge if edge and on_edge else colour

    names = {name for name, *_ in cells}
    missing = sorted(set(added) - names) + sorted(resized - names)
    if missing:
        sys.exit(f"eco_picture: {len(missing)} changed cells are not in the DEF, first {missing[0]}")

    density = [[0] * width for _ in range(height)]
    marks = []
    for name, master, x, y, orient in cells:
        if master in MACRO_FILL:
            if master not in sizes:
                sys.exit(f"eco_picture: no LEF size for {master}")
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            fill((x, y, x + w * units, y + h * units), MACRO_FILL[master], MACRO_EDGE[master])
        elif name in added:
            marks.append((x, y, NEW_REGISTER if added[name].startswith("SDF") else NEW_CELL))
        elif name in resized:
            marks.append((x, y, RESIZED))
        elif not master.startswith(PHYSICAL):
            column, row = pixel(x, y)
            density[row][column] += 1

    peak = max(max(row) for row in density) or 1
    for row in range(height):
        for column in range(width):
            if density[row][column] and image[row][column] == BACKGROUND:
                shade = 230 - int(130 * min(1.0, density[row][column] / (0.6 * peak)))
                image[row][column] = (shade, shade, shade)
    # new cells over everything else, registers last so that they stay visible
    for x, y, colour in sorted(marks, key=lambda mark: mark[2] == NEW_REGISTER):
        column, row = pixel(x, y)
        for r in range(max(0, row - 1), min(height, row + 2)):
            for c in range(max(0, column - 1), min(width, column + 2)):
                image[r][c] = colour
    for column in range(width):
        image[0][column] = image[height - 1][column] = OUTLINE
    for row in range(height):
        image[row][0] = image[row][width - 1] = OUTLINE

    with open(args.ppm, "wb") as out:
        out.write(f"P6 {width} {height} 255\n".encode())
        out.write(bytes(value for row in image for rgb in row for value in rgb))
    counts = {"new registers": sum(1 for *_, c in marks if c == NEW_REGISTER),
              "other new cells": sum(1 for *_, c in marks if c == NEW_CELL),
              "resized cells": sum(1 for *_, c in marks if c == RESIZED)}
    if args.png:
        subprocess.run(["magick", args.ppm, "-strip", args.png], check=True)
    print("eco_picture: " + ", ".join(f"{count} {what}" for what, count in counts.items())
          + f", {width} x {height} pixels")


if __name__ == "__main__":
    main()
