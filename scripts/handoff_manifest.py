#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

MANIFEST = "manifest.txt"


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest_lines(folder):
    lines = []
    for path in sorted(folder.iterdir()):
        if path.name == MANIFEST:
            continue
        if not path.is_file():
            raise ValueError(f"{path} is not a plain file")
        lines.append(f"{path.name} {path.stat().st_size} {file_digest(path)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="List a hand-off folder's files with size and sha256.")
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    try:
        lines = manifest_lines(args.folder)
    except (OSError, ValueError) as error:
        sys.exit(f"handoff_manifest: {error}")
    if not lines:
        sys.exit(f"handoff_manifest: {args.folder} holds no files")

    manifest = args.folder / MANIFEST
    manifest.write_text("".join(line + "\n" for line in lines))
    print(f"handoff_manifest: {len(lines)} files in {manifest}")


if __name__ == "__main__":
    main()
