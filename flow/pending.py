"""The project's pending list, tb/pending, as the flow's gates read it.

A row is a key and its reason. A key with colons is a sign-off item
(NAME:CHECK or NAME:CHECK:ITEM, with * in NAME and ITEM); a key without one
is the project's own (such as ure_top_place) and may hold *. A failure
under a row is printed as pending, any other failure fails, and a row that
covers something the gate judges but no failure fails too, so that the
list stays true.
"""

import fnmatch

DEFAULT = "tb/pending"


class Unreadable(Exception):
    pass


def read_rows(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read the pending list {path}: {error.strerror}")
    rows = []
    for line in lines:
        line = line.strip()
        if line and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            rows.append((key, reason.strip()))
    return rows


def covers(row, key):
    """Whether the row's key covers an item's key."""
    if (":" in row) != (":" in key):
        return False
    if ":" not in row:
        return fnmatch.fnmatchcase(key, row)
    name, _, rest = key.partition(":")
    check, _, item = rest.partition(":")
    parts = row.split(":")
    if not fnmatch.fnmatchcase(name, parts[0]) or len(parts) < 2 or parts[1] != check:
        return False
    return len(parts) == 2 or fnmatch.fnmatchcase(item, ":".join(parts[2:]))


class Gate:
    """Collects a gate's results and judges them against the pending list."""

    def __init__(self, path, prefix=""):
        self.rows = read_rows(path) if path else []
        self.path = path
        self.prefix = prefix
        self.results = []

    def listed(self, key):
        return any(covers(row, key) for row, _ in self.rows)

    def add(self, key, ok, text, cover=None, label=None):
        """One item; an item that could not be judged gives cover, the key of
        the row that explains why (ok is then None). A label is printed in
        place of the key, which then follows the text."""
        if label:
            text = f"{text} ({key})" if text else f"({key})"
        self.results.append((key, ok, text, cover, label))

    def judge(self):
        """Print each result and each stale row; return the number of failures."""
        failures = 0
        self.open = 0
        for key, ok, text, cover, label in self.results:
            if ok:
                word = "PASS"
            elif ok is None and cover and self.listed(cover):
                word = f"not judged, as {cover} is pending,"
                self.open += 1
            elif ok is None:
                word = "FAIL not judged"
                failures += 1
            elif self.listed(key):
                word = "pending"
                self.open += 1
            else:
                word = "FAIL"
                failures += 1
            print(f"{self.prefix}{word} {label or key}: {text}")

        failing = [result[0] for result in self.results if result[1] is False]
        for row, _ in self.rows:
            mine = list(dict.fromkeys(result[0] for result in self.results if covers(row, result[0])))
            if mine and not any(covers(row, key) for key in failing):
                print(f"{self.prefix}FAIL stale row {row} in {self.path}: nothing fails under it "
                      f"({', '.join(mine[:3])}); the row must be removed")
                failures += 1
        return failures


def main():
    """Judge the project's checks from a file of KEY EXIT LOG lines, or hold
    every row's key to the keys that some check judges."""
    import argparse
    import sys

    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default=DEFAULT)
    parser.add_argument("--results")
    parser.add_argument("--known", nargs="+", help="patterns of every key that a check judges")
    args = parser.parse_args()
    try:
        rows = read_rows(args.pending)
    except Unreadable as error:
        print(f"pending list: FAIL {error}")
        return 2

    if args.known:
        unknown = [row for row, _ in rows if not any(fnmatch.fnmatchcase(row, known) or
                                                    fnmatch.fnmatchcase(known, row) for known in args.known)]
        for row in unknown:
            print(f"pending list: FAIL row {row} in {args.pending}: no check judges this key")
        print(f"pending list: {len(rows)} rows, {len(unknown)} with a key that no check judges")
        return 1 if unknown or not rows else 0

    gate = Gate(args.pending, prefix="project checks: ")
    try:
        with open(args.results) as handle:
            lines = handle.read().splitlines()
    except (OSError, TypeError) as error:
        print(f"project checks: FAIL cannot read the results {args.results}: {error}")
        return 2
    for line in lines:
        key, status, log = line.split()
        try:
            with open(log) as handle:
                last = [text.strip() for text in handle.read().splitlines() if text.strip()][-1:]
        except OSError:
            last = []
        text = f"exit {status}" + (f", last line: {last[0]}" if last else ", no output")
        gate.add(key, status == "0", text)
    if not lines:
        print("project checks: FAIL no check ran")
        return 1
    return 1 if gate.judge() else 0


if __name__ == "__main__":
    raise SystemExit(main())
