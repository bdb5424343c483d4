#!/usr/bin/env python3
"""Copies the released sources, applies an ECO's patches to the copy and points the copy's
design file at it."""
import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "tests/model", "tests/cases", "designs"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project")
    parser.add_argument("--design", required=True, help="released design file, such as designs/creekbed.json")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    if os.path.isabs(args.out):
        sys.exit("eco_copy: give the copy's folder relative to the project's root")
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    for folder in COPIED:
        shutil.copytree(folder, os.path.join(args.out, folder))

    for patch in args.patches:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", args.out],
                                    stdin=stream, capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            sys.stderr.write(result.stderr)
            sys.exit(f"eco_copy: {patch} does not apply")
        if "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"eco_copy: {patch} applies only with offset or fuzz")

    # the copy's design file names the copy's sources
    # Paths in a design file count from the project's root.
    design_path = os.path.join(args.out, args.design)
    with open(design_path) as stream:
        design = json.load(stream)

    def moved(path):
        copied = os.path.join(args.out, path)
        return copied if any(path == f or path.startswith(f + "/") for f in COPIED) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
    design["model"] = moved(design["model"])
    for path in design["files"] + design["bench"]["files"] + design["bench"]["data"]:
        if not os.path.exists(path):
            sys.exit(f"eco_copy: {path} is missing from the copy")
    with open(design_path, "w") as stream:
        json.dump(design, stream, indent=1)
        stream.write("\n")
    print(f"eco_copy: {len(args.patches)} patches applied in {args.out}")


if __name__ == "__main__":
    main()
