#!/usr/bin/env python3
# ============================================================================
# tm2_wide_space.py  TopMetal2 space beside wide lines (TM2.bR)
# ============================================================================
#
# The kit's recommended rule TM2.bR: the space between TopMetal2 lines, where
# at least one of them is wider than 5.0 um and the two run side by side for
# more than 50.0 um, is at least 5.0 um; IND regions are exempt. Sign-off's
# DRC runs with the recommended rules off, and the kit's KLayout deck, run
# with them on, reports no marker even for two 10 um lines 4 um apart: its
# two-layer separation between TopMetal2 and its own wide part skips shapes
# that the two inputs share. This check therefore states the rule itself.
#
# Lines wider than 5.0 um are the TopMetal2 that survives shrinking by
# 2.5 um and growing back. A space of less than 5.0 um between two TopMetal2
# edges with a projection of more than 50.0 um is a marker when the part of
# one of the two edges that lies on a wide line still faces the other edge
# for more than 50.0 um.
#
# A layout that cannot be read, a missing top cell or an edge pair that is
# not axis-parallel fails the check, as does any marker.

import argparse
import sys

import klayout.db as db

# Layers of the kit's map (TopMetal2 drawing, IND drawing) and the rule's
# values from the kit's rule table
TOPMETAL2 = (134, 0)
IND = (27, 0)
SPACE = 5.0
WIDTH = 5.0
RUN = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
args = parser.parse_args()


def fail(message):
    print(f"TM2 WIDE SPACE CHECK FAIL: {message}")
    sys.exit(2)


layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} in {args.gds}")
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


def region(layer_datatype):
    index = layout.find_layer(*layer_datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


tm2 = (region(TOPMETAL2) - region(IND)).merged()
wide = tm2.sized(-units(WIDTH / 2)).sized(units(WIDTH / 2)) & tm2
wide_edges = wide.edges()
print(f"TopMetal2 outside IND: {tm2.count()} polygons, of them wide in part: "
      f"{tm2.interacting(wide).count()}")

pairs = tm2.space_check(units(SPACE), False, db.Metrics.Euclidian, None,
                        units(RUN) + 1, None)


def interval(edge):
    """Axis of an edge and its span along the axis; fails on a slanted edge."""
    if edge.p1.y == edge.p2.y:
        return "x", sorted((edge.p1.x, edge.p2.x))
    if edge.p1.x == edge.p2.x:
        return "y", sorted((edge.p1.y, edge.p2.y))
    fail(f"slanted TopMetal2 edge {edge} at a space below {SPACE} um")


def facing_run(part, other):
    """Length over which part and other overlap along their common axis."""
    axis_a, (a0, a1) = interval(part)
    axis_b, (b0, b1) = interval(other)
    if axis_a != axis_b:
        return 0
    return max(0, min(a1, b1) - max(a0, b0))


markers = []
for pair in pairs.each():
    hit = False
    for edge, other in ((pair.first, pair.second), (pair.second, pair.first)):
        for part in (db.Edges([edge]) & wide_edges).each():
            if facing_run(part, other) > units(RUN):
                hit = True
    if hit:
        box = pair.bbox()
        markers.append((pair.distance() * dbu,
                        box.center().x * dbu, box.center().y * dbu,
                        facing_run(pair.first, pair.second) * dbu))

print(f"edge pairs closer than {SPACE} um over more than {RUN} um: {pairs.count()}")
for space, x, y, run in sorted(markers, key=lambda m: (m[1], m[2])):
    print(f"MARKER TM2.bR space {space:.3f} um, run {run:.2f} um at ({x:.2f}, {y:.2f})")
if markers:
    print(f"TM2 WIDE SPACE CHECK FAIL: {len(markers)} markers "
          f"(space below {SPACE} um beside a line wider than {WIDTH} um "
          f"over a run of more than {RUN} um)")
    sys.exit(1)
print("TM2 WIDE SPACE CHECK PASS: 0 markers")
