#!/usr/bin/env python3
"""Print why a layout stage of the router stopped, as one line from its log.

Exit 0 with the line, 2 when the log can't be read or holds no error.
"""

import re
import sys

# the legalizer's shortfall, given just before it refuses the rows
SHORTFALL = re.compile(r"\[INFO LPN-0112\] The cells, with padding, take ([\d.]+) um\^2, "
                       r"and the rows have ([\d.]+) um\^2 .*?: (\d+) sites are lacking")
ERROR = re.compile(r"\[ERROR (\w+-\d+)\] (.*)")
# an error raised by one of the flow's own scripts
SCRIPT_ERROR = re.compile(r"^Error: (\S+), (\d+) (.*)$", re.M)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: stage_figure.py LOG")
    try:
        with open(sys.argv[1]) as handle:
            text = handle.read()
    except OSError as error:
        print(f"no figure: cannot read {sys.argv[1]}: {error.strerror}")
        return 2

    shortfall = SHORTFALL.search(text)
    error = ERROR.search(text)
    if shortfall:
        cells, rows, sites = float(shortfall.group(1)), float(shortfall.group(2)), int(shortfall.group(3))
        print(f"cells take {100 * cells / rows:.1f}% of the rows at placement ({cells:,.0f} um2 with padding "
              f"in {rows:,.0f} um2 of free rows, {sites:,} sites short)")
        return 0
    if error:
        print(f"stopped on {error.group(1)}: {error.group(2).strip()}")
        return 0
    script_error = SCRIPT_ERROR.search(text)
    if script_error:
        print(f"stopped in {script_error.group(1)} line {script_error.group(2)}: {script_error.group(3).strip()}")
        return 0
    print(f"no figure: {sys.argv[1]} holds no error")
    return 2


if __name__ == "__main__":
    sys.exit(main())
