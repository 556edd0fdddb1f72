#!/usr/bin/env python3
"""Print the RTL files of a design description, in its order, with globs expanded."""

import glob
import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design_files.py designs/NAME.json")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    files = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(pattern)) if any(c in pattern for c in "*?[") else [pattern]
        files.extend(path for path in matches if path not in files)
    print(" ".join(files))


if __name__ == "__main__":
    main()
