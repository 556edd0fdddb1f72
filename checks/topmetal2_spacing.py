#!/usr/bin/env python3
"""Measure TopMetal2 spacing on a GDS: lines wider than the width limit keep
the spacing limit to every other TopMetal2 shape they run beside for over the
parallel length. Exits 1 on a violation and 2 when the GDS can't be read.
"""

import argparse
import sys
import tomllib

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default the GDS's only top cell")
    parser.add_argument("--targets", default="checks/targets.toml")
    parser.add_argument("--markers", help="write the violations as edge pairs to this GDS")
    args = parser.parse_args()

    try:
        with open(args.targets, "rb") as handle:
            targets = tomllib.load(handle)["topmetal2"]
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL input: {error}")
        return 2
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"FAIL input: {args.gds} has no cell {args.top}")
            return 2
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"FAIL input: {args.gds} has {len(tops)} top cells, name one with --top")
            return 2
        top = tops[0]

    # drawn shapes and fill, flattened through every cell
    number, datatype = targets["layer"]
    metal = db.Region()
    for kind in (datatype, 22):
        index = layout.find_layer(number, kind)
        if index is not None:
            metal += db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print(f"FAIL input: {top.name} has no TopMetal2 ({number}/{datatype})")
        return 2

    dbu = layout.dbu
    half_width = round(targets["wide_um"] / 2 / dbu)
    space = round(targets["space_um"] / dbu)
    parallel = round(targets["parallel_um"] / dbu)

    # An opening by half the width keeps the parts wider than it, and drops a
    # line of exactly that width.
    wide = metal.sized(-half_width).sized(half_width)
    wide_edges = wide.sized(1)

    pairs = metal.space_check(space, False, db.Metrics.Projection, None, parallel + 1, None)
    violations = []
    for pair in pairs.each():
        if not (db.Edges([pair.first]).inside(wide_edges).is_empty() and
                db.Edges([pair.second]).inside(wide_edges).is_empty()):
            violations.append(pair)

    polygons = metal.count()
    print(f"topmetal2 {top.name}: {polygons} merged shapes, {wide.count()} wider than {targets['wide_um']} um")
    for pair in violations[:20]:
        box = pair.bbox()
        print(f"  {pair.distance() * dbu:.2f} um apart over {max(box.width(), box.height()) * dbu:.1f} um "
              f"at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if args.markers and violations:
        marks = db.Layout()
        marks.dbu = dbu
        cell = marks.create_cell(top.name)
        layer = marks.layer(number, 90)
        for pair in violations:
            cell.shapes(layer).insert(pair.polygon(0))
        marks.write(args.markers)
    ok = not violations
    print(f"{'PASS' if ok else 'FAIL'} topmetal2 spacing: {len(violations)} places under {targets['space_um']} um "
          f"beside a line wider than {targets['wide_um']} um over more than {targets['parallel_um']} um")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
