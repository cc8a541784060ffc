#!/usr/bin/env python3
# Checksums of the built views

import argparse
import hashlib
import pathlib
import sys

parser = argparse.ArgumentParser(description="Print the SHA-256 checksums of the views that are built, not committed.")
parser.add_argument("views", nargs="?", default="build/views", help="folder written by make views")
arguments = parser.parse_args()

folder = pathlib.Path(arguments.views)
missing = 0
print(f"view_checksums: {folder}")
for name in ("pasilla_chz.gds", "pasilla_chz.v", "pasilla_chz.spef"):
    path = folder / name
    if not path.is_file() or path.stat().st_size == 0:
        print(f"FAIL: {path} is missing or empty")
        missing += 1
        continue
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    print(f"{digest.hexdigest()}  {path.stat().st_size:>11}  {name}")
sys.exit(1 if missing else 0)
