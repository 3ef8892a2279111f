#!/usr/bin/env python3
# ==============================================================
#  check_digests.py   Hand-off views against a documented table
# ==============================================================

import argparse
import hashlib
import os
import re
import sys


def table(path, heading):
    """The file and sha256 rows of the first table below a heading."""
    lines = open(path).read().splitlines()
    start = next((i for i, line in enumerate(lines) if line.strip() == heading), None)
    if start is None:
        sys.exit(f"FAIL check-digests: no heading '{heading}' in {path}")
    rows = {}
    for line in lines[start + 1:]:
        if rows and re.match(r"^\S", line) and not line.startswith(".."):
            break
        match = re.match(r"^\s+(\S+)(?:\s+\([^)]*\))?\s+([0-9a-f]{64})\s*$", line)
        if match:
            rows[match.group(1)] = match.group(2)
    if not rows:
        sys.exit(f"FAIL check-digests: no digests below '{heading}' in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True)
    parser.add_argument("--heading", required=True)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--skip", nargs="*", default=[], help="patterns of dated files, left out")
    args = parser.parse_args()

    rows = table(args.doc, args.heading)
    compared = failed = 0
    for name, digest in rows.items():
        if any(re.fullmatch(pattern, name) for pattern in args.skip):
            print(f"note: {name} carries a date and is not compared")
            continue
        if "/" in name and name.startswith("doc/"):
            path = name
        else:
            path = os.path.join(args.dir, name)
        if not os.path.isfile(path):
            print(f"FAIL check-digests: {path} missing")
            failed += 1
            continue
        actual = hashlib.sha256(open(path, "rb").read()).hexdigest()
        compared += 1
        if actual != digest:
            print(f"FAIL check-digests: {name} is {actual[:16]}..., the table gives {digest[:16]}...")
            failed += 1
    if failed or not compared:
        print(f"FAIL check-digests: {failed} of {len(rows)} files differ or are missing")
        sys.exit(1)
    print(f"PASS check-digests: {compared} files equal to the table, {len(rows) - compared} dated files left out")


if __name__ == "__main__":
    main()
