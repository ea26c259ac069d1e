#!/usr/bin/env python3
# ===========================================================================
# wide_space.py    Space beside wide lines over long runs (TM2.bR)
# ===========================================================================
#
# Usage: wide_space.py GDS TOPCELL LAYER/DATATYPE WIDTH SPACE RUN REPORT
#
# The kit's recommended rule TM2.bR: beside a TopMetal2 line wider than
# 5.0 um, over a parallel run of more than 50.0 um, the space is at least
# 5.0 um. The sign-off deck leaves the kit's recommended rules out, and
# the kit's own coding of this rule reports nothing on two 6 um lines 4 um
# apart over 200 um (a two-layer separation between the layer and its own
# wide part), so the rule is coded here: every pair of facing edges of the
# merged layer less than SPACE apart whose projection onto each other is
# more than RUN, where at least one of the two edges bounds a part of the
# layer wider than WIDTH. Each such pair is a marker in REPORT, with its
# centre, space and run in um. Exit 0 only if the layer has shapes and no
# marker is found; an unreadable file or cell exits 1 as well.

import sys

import klayout.db as db


def fail(message):
    print(f"wide_space: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 8:
        fail("usage: wide_space.py GDS TOPCELL LAYER/DATATYPE WIDTH SPACE RUN REPORT")
    gds, top_name, layer_spec, width, space, run, report = sys.argv[1:]
    try:
        layer, datatype = (int(part) for part in layer_spec.split("/"))
        width, space, run = float(width), float(space), float(run)
    except ValueError:
        fail(f"unreadable layer or figure in {sys.argv[3:7]}")

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds} has no cell {top_name}")
    dbu = layout.dbu

    def units(value):
        return int(round(value / dbu))

    shapes = db.Region(top.begin_shapes_rec(layout.layer(layer, datatype))).merged()
    if shapes.is_empty():
        fail(f"{top_name} has no shape on {layer}/{datatype}")
    # Parts wider than WIDTH survive shrinking by half of it and growing back.
    half = units(width / 2)
    wide = shapes.sized(-half).sized(half)

    pairs = shapes.space_check(units(space), False, db.Metrics.Projection, None,
                               units(run) + 1, None)
    markers = []
    for pair in pairs.each():
        edges = db.Edges([pair.first, pair.second])
        if edges.interacting(wide).is_empty():
            continue
        box = pair.bbox()
        gap = pair.distance() * dbu
        length = min(pair.first.length(), pair.second.length()) * dbu
        markers.append((box.center().x * dbu, box.center().y * dbu, gap, length))

    with open(report, "w") as file:
        file.write(f"# {gds} {top_name} layer {layer}/{datatype}: space under {space} um beside "
                   f"lines wider than {width} um over runs of more than {run} um\n")
        file.write(f"# {shapes.count()} merged shapes, {wide.count()} wide parts, "
                   f"{len(markers)} markers\n")
        for x, y, gap, length in sorted(markers, key=lambda m: (m[1], m[0])):
            file.write(f"({x:.2f}, {y:.2f})  space {gap:.2f} um  edge {length:.2f} um\n")
    print(f"wide_space: {shapes.count()} merged shapes, {wide.count()} wide parts, "
          f"{len(markers)} markers ({report})")
    if markers:
        for x, y, gap, length in sorted(markers, key=lambda m: (m[1], m[0]))[:5]:
            print(f"  ({x:.2f}, {y:.2f})  space {gap:.2f} um  edge {length:.2f} um")
        print(f"wide_space: FAIL: {len(markers)} markers")
        sys.exit(1)
    print("wide_space: PASS: no marker")


if __name__ == "__main__":
    main()
