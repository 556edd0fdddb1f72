#!/usr/bin/env python3
"""Run one flow stage unless its inputs are unchanged since its last good run.

The stamp holds a SHA-256 over the command, the named environment variables
and the content of every input file, so a touched but unchanged file does not
redo a stage, and a changed one redoes it and every stage that reads its
outputs.
"""

import argparse
import glob
import hashlib
import os
import subprocess
import sys
import time


def expand(patterns):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern))
        if not matches:
            sys.exit(f"stage: input {pattern} does not exist")
        files.extend(matches)
    return files


def digest(command, variables, files):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for name in variables:
        hasher.update(f"\0{name}={os.environ.get(name, '')}".encode())
    for path in files:
        hasher.update(f"\0{path}\0".encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--dir", required=True, help="stage folder, holds the stamp and the log")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--vars", nargs="*", default=[], help="environment variables that the stage reads")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage: no command")

    os.makedirs(args.dir, exist_ok=True)
    stamp = os.path.join(args.dir, f"{args.name}.stamp")
    log = os.path.join(args.dir, f"{args.name}.log")
    key = digest(command, args.vars, expand(args.inputs))

    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if outputs_present and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == key:
                print(f"{args.name}: inputs unchanged, kept {args.dir}")
                return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"{args.name}: running, log in {log}")
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
        status = process.wait()
    elapsed = time.time() - start
    if status != 0:
        with open(log) as handle:
            tail = handle.readlines()[-25:]
        sys.stdout.write("".join(tail))
        print(f"{args.name}: failed with exit code {status} after {elapsed:.0f} s")
        return status

    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"{args.name}: finished but did not write {' '.join(missing)}")
        return 1
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"{args.name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
