#!/usr/bin/env python3
"""Writes the released cells that an ECO moved or removed and the registers that it added,
from the ECO stage's change report, into the frozen table of its sign-off configuration, or
checks that the table lists exactly them. Those are the changes that the placement and clock
tree comparisons see. The other added and resized cells are counted by the configuration's
goals."""
import argparse
import re
import sys

BEGIN = "# begin changed cells: written by scripts/eco_frozen.py from the ECO stage's change report"
END = "# end changed cells"
KINDS = ("added", "removed", "resized", "moved")
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG")


def read_changes(path):
    changes = {kind: [] for kind in KINDS}
    counted = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in KINDS:
            changes[words[0]].append((words[1], words[2]))
        elif line.startswith("nets with changed pins"):
            counted = True
        else:
            sys.exit(f"eco_frozen: unread line in {path}: {line.strip()}")
    if not counted:
        sys.exit(f"eco_frozen: {path} has no count of changed nets, so it is cut short")
    return changes


def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def table(changes):
    groups = [
        ("moved or removed released cells", sorted({name for name, _ in changes["moved"] + changes["removed"]})),
        ("added registers, new clock sinks", sorted(name for name, cell in changes["added"]
                                                     if cell.startswith(SEQUENTIAL))),
    ]
    lines = [BEGIN, "except = ["]
    for label, names in groups:
        lines.append(f"  # {label}, {len(names)}")
        lines.extend(f"  {quoted(name)}," for name in names)
    lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true", help="fail unless the table is up to date")
    args = parser.parse_args()

    changes = read_changes(args.changes)
    text = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"eco_frozen: {args.config} needs exactly one table between the markers")
    updated = pattern.sub(lambda match: table(changes), text)
    counts = ", ".join(f"{len(changes[kind])} {kind}" for kind in KINDS)
    if args.check:
        if updated != text:
            sys.exit(f"eco_frozen: the frozen table of {args.config} does not list the changes ({counts})")
        print(f"eco_frozen: {args.config} lists the changes ({counts})")
        return
    with open(args.config, "w") as out:
        out.write(updated)
    print(f"eco_frozen: wrote {counts} into {args.config}")


if __name__ == "__main__":
    main()
