#!/usr/bin/env python3
"""Prints the RTL files that a top module needs, in the order found."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    defined = {}
    words = {}
    for path in args.files:
        text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
        text = re.sub(r"//.*", " ", text)
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            defined[name] = path
        words[path] = set(re.findall(r"\b[A-Za-z_]\w*\b", text))

    if args.top not in defined:
        sys.exit(f"rtl_files: no file defines module {args.top}")

    needed = []
    queue = [defined[args.top]]
    while queue:
        path = queue.pop(0)
        if path in needed:
            continue
        needed.append(path)
        for name in sorted(words[path] & defined.keys()):
            queue.append(defined[name])
    print(" ".join(sorted(needed)))


if __name__ == "__main__":
    main()
