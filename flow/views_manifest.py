#!/usr/bin/env python3
"""List the hand-off views of each level with their sizes and SHA-256, the
commit they were built from and the stage keys of the runs behind them.

Exits 1 when a level's folder, a view or a stage stamp is missing.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys

STAGES = ("final", "abstract", "views")


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_key(path):
    with open(path) as handle:
        key = handle.read().strip()
    if not key:
        raise OSError(f"{path} is empty")
    return key


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder with one folder of views a level")
    parser.add_argument("--build", required=True, help="folder of the levels' stages")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    describe = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True)
    if describe.returncode != 0 or not describe.stdout.strip():
        print(f"views manifest: git describe failed: {describe.stderr.strip()}")
        return 1
    manifest = {"commit": describe.stdout.strip(), "levels": {}}

    try:
        for level in args.levels:
            folder = os.path.join(args.views, level)
            names = sorted(os.listdir(folder))
            if not names:
                raise OSError(f"{folder} is empty")
            stages = {stage: read_key(os.path.join(args.build, level, stage, f"{stage}.stamp")) for stage in STAGES}
            files = []
            for name in names:
                path = os.path.join(folder, name)
                files.append({"path": os.path.relpath(path, args.views), "bytes": os.path.getsize(path),
                              "sha256": sha256(path)})
            manifest["levels"][level] = {"stage_keys": stages, "files": files}
    except OSError as error:
        print(f"views manifest: {error}")
        return 1

    with open(args.out, "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    count = sum(len(level["files"]) for level in manifest["levels"].values())
    print(f"views manifest: {count} files of {len(args.levels)} levels at {manifest['commit']}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
