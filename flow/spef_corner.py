#!/usr/bin/env python3
"""Write one corner's SPEF from the flow's extraction, with every capacitance
(net totals, ground and coupling) multiplied by the corner's factor.

Exits 1 when the input is missing or is not a SPEF file that it can follow.
"""

import argparse
import re
import sys

NUMBER = re.compile(r"^(.*\s)(\S+)$")


def scale_line(line, factor, where):
    match = NUMBER.match(line)
    if not match:
        raise ValueError(f"no value at the end of {where}")
    value = float(match.group(2))
    return f"{match.group(1)}{value * factor:.6g}\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = 0
    section = None
    try:
        with open(args.spef) as source, open(args.out, "w") as target:
            first = source.readline()
            if not first.startswith("*SPEF"):
                raise ValueError("the first line is not *SPEF")
            target.write(first)
            for number, line in enumerate(source, 2):
                where = f"{args.spef}:{number}"
                if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                    raise ValueError(f"capacitance unit {line.strip()}, not 1 PF")
                if line.startswith("*D_NET"):
                    nets += 1
                    section = None
                    line = scale_line(line, args.factor, where)
                elif line.startswith("*"):
                    section = line.split()[0]
                elif section == "*CAP" and line.strip():
                    line = scale_line(line.rstrip("\n"), args.factor, where)
                target.write(line)
    except (OSError, ValueError) as error:
        print(f"spef corner: {error}")
        return 1

    if nets == 0:
        print(f"spef corner: {args.spef} holds no net")
        return 1
    print(f"spef corner: {nets} nets, capacitance times {args.factor}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
