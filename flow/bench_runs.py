"""Bench runs, judged against the pending list.

Reads the lines that tb/run.sh prints (NAME: LAST LINE (SECONDS s)) and
judges each run under PREFIX + NAME, with the commas and equals signs of a
run's arguments as underscores. A named run without a line fails.
"""

import argparse
import re
import sys

from pending import Gate, Unreadable


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--runs", nargs="+", required=True, help="every run that must have a result")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()
    try:
        gate = Gate(args.pending, prefix="bench runs: ")
    except Unreadable as error:
        print(f"bench runs: FAIL {error}")
        return 2
    try:
        with open(args.results) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"bench runs: FAIL cannot read {args.results}: {error.strerror}")
        return 2

    seen = {}
    for line in lines:
        match = re.fullmatch(r"(\S+): (.*) \(([0-9.]+) s\)", line.strip())
        if not match:
            print(f"bench runs: FAIL unparsed line in {args.results}: {line}")
            return 2
        seen[match.group(1)] = match.group(2)
    for run in args.runs:
        key = args.prefix + re.sub(r"[,=]", "_", run)
        if run not in seen:
            gate.add(key, None, "no result")
        else:
            gate.add(key, seen[run] == "BENCH PASS", seen[run])
    return 1 if gate.judge() else 0


if __name__ == "__main__":
    sys.exit(main())
