#!/usr/bin/env python3
"""Write the TopMetal2 spacing cases: close.gds breaks the rule in two
places, clear.gds keeps it, and truncated.gds can't be read."""

import os
import sys

import klayout.db as db

# (x, y, width, height) in um on TopMetal2; each group stands apart
CLEAR = [
    (0, 0, 10, 100), (16, 0, 10, 100),        # wide pair, 6 um apart
    (100, 0, 4, 100), (107, 0, 4, 100),       # narrow pair, 3 um apart
    (200, 0, 10, 100), (213, 30, 2, 40),      # wide beside narrow, 3 um apart over 40 um
]
CLOSE = CLEAR + [
    (300, 0, 10, 100), (313, 0, 10, 100),     # wide pair, 3 um apart over 100 um
    (400, 0, 10, 100), (413, 10, 3, 80),      # wide beside narrow, 3 um apart over 80 um
]


def write(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_case")
    layer = layout.layer(134, 0)
    for x, y, width, height in boxes:
        cell.shapes(layer).insert(db.DBox(x, y, x + width, y + height))
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "clear.gds"), CLEAR)
    write(os.path.join(out, "close.gds"), CLOSE)
    with open(os.path.join(out, "close.gds"), "rb") as handle:
        data = handle.read()
    with open(os.path.join(out, "truncated.gds"), "wb") as handle:
        handle.write(data[: len(data) // 2])


if __name__ == "__main__":
    main()
