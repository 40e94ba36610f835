#!/usr/bin/env python3
# ============================================================================
# fill.py  Density fill for the chip's GDS
# ============================================================================

import argparse
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--in", dest="input", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--keepouts", required=True)
parser.add_argument("--margin", type=float, default=50.0)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.cell(args.top)


def um(value):
    return int(round(value / layout.dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def flat(number, datatype):
    region = db.Region(top.begin_shapes_rec(layer(number, datatype)))
    region.merge()
    return region


# ----------------------------------------------------------------------------
# Fill area
# ----------------------------------------------------------------------------

# Fill stays 50 um inside the die edge, clear of the seal ring, which is
# added after it and reaches 36.4 um in along the edges and 45 um at its
# chamfered corners (fill from 40 um broke TM1Fil.c, AFil.c and GFil.d
# there). Activ and GatPoly need the band up to the ring to stay over their
# global minimums (35% and 15%). It also stays out of the keep-outs (the DCO
# with its halo). The kit's pads, bond pads and macros keep their own
# layouts, so nothing is filled over them on any layer.
die = top.bbox()
inner = db.Region(die.enlarged(-um(args.margin), -um(args.margin)))

keepouts = db.Region()
with open(args.keepouts) as handle:
    for line in handle:
        if line.strip():
            x0, y0, x1, y1 = (um(float(value)) for value in line.split())
            keepouts.insert(db.Box(x0, y0, x1, y1))

# Pads and bond pads keep every layer. The ring's filler and corner cells
# draw no Metal2, and take Metal2 fill only, which the global Metal2 density
# needs (M2.j, 31% without it). The SRAMs keep Activ to Metal4 and have
# nothing above, so Metal5 and the top metals are filled over them.
pads = db.Region()
ring_fillers = db.Region()
macros = db.Region()
outlines = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    box = instance.bbox()
    if box.empty():
        continue
    outlines.insert(box)
    if name.startswith(("sg13g2_IOPad", "bondpad")):
        pads.insert(box)
    elif name.startswith(("sg13g2_Corner", "sg13g2_Filler")):
        ring_fillers.insert(box)
    elif not name.startswith("sg13g2_"):
        macros.insert(box)
outlines.merge()
pads.merge()
ring_fillers.merge()
macros.merge()
blocks = pads + ring_fillers + macros

space = inner - keepouts
print(f"fill: {space.area() * layout.dbu ** 2 / 1e6:.3f} mm2 inside the seal ring and out of keep-outs")


# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

def fill_cell(name, shapes, pitch_x, pitch_y):
    """A tile of pitch_x by pitch_y um holding (layer, datatype, x0, y0, x1, y1) boxes."""
    cell = layout.create_cell(f"{args.top}_fill_{name}")
    for number, datatype, x0, y0, x1, y1 in shapes:
        cell.shapes(layer(number, datatype)).insert(db.Box(um(x0), um(y0), um(x1), um(y1)))
    return cell, db.Box(0, 0, um(pitch_x), um(pitch_y))


def fill(region, passes, left=None):
    """Fill the region with each tile in turn, the later ones in what is left."""
    arrays = 0
    for cell, box in passes:
        remaining = db.Region()
        before = top.child_instances()
        top.fill_region(region, cell.cell_index(), box, None, remaining, db.Vector(), None)
        arrays += top.child_instances() - before
        region = remaining
    if left is not None:
        left.insert(region)
    return arrays


# ----------------------------------------------------------------------------
# Activ and GatPoly
# ----------------------------------------------------------------------------

# A 6 um tile holds a 3.6 um Activ square and an L of GatPoly 1.2 um wide
# around it, 0.4 um apart. Tiles abut, which keeps GatPoly 0.8 um (GFil.c)
# and Activ 2.4 um from the next tile. What is left takes a 3.6 um tile of
# the same form, with a 1.6 um square and an L 0.8 um wide, and then 1.2 um
# squares of Activ alone, 0.8 um apart. The tiles keep 1.1 um from every
# cell (AFil.c, GFil.d and the wells), and stay off the rows entirely, where
# the filler cells carry their own Activ and GatPoly.
front = space - blocks - outlines.sized(um(1.1))
front_tiles = [
    fill_cell("activ_6", [
        (1, 22, 0.0, 0.0, 3.6, 3.6),
        (5, 22, 4.0, 0.0, 5.2, 5.2),
        (5, 22, 0.0, 4.0, 4.0, 5.2),
    ], 6.0, 6.0),
    fill_cell("activ_3.6", [
        (1, 22, 0.0, 0.0, 1.6, 1.6),
        (5, 22, 2.0, 0.0, 2.8, 2.8),
        (5, 22, 0.0, 2.0, 2.0, 2.8),
    ], 3.6, 3.6),
    fill_cell("activ_2", [(1, 22, 0.0, 0.0, 1.2, 1.2)], 2.0, 2.0),
]
start = time.time()
tiles = fill(front, front_tiles)
print(f"fill: Activ and GatPoly, {tiles} arrays, {time.time() - start:.0f} s")

# ----------------------------------------------------------------------------
# Metals
# ----------------------------------------------------------------------------

# Squares of 5 um (the largest, MFil.a2) go in first, and then 1 um squares
# (the smallest, MFil.a1) in the gaps between routes. Every square keeps
# 0.5 um from drawn metal of its layer (MFil.c asks 0.42 um) and from other
# squares (MFil.b asks 0.42 um). Metal3 to Metal5 carry most routes and must
# stay under 60% (Mn.k), so their large squares are 4 um, 1.5 um apart. Top
# metals take 8 um and then 5 um squares, 3 um from their layer (TM1Fil.c)
# and from each other. Each square sits in the middle of its tile, so the
# region is widened by half the gap for the fit.
# Metal2 carries little routing between the cells, so it takes 0.45 um
# clearances and an extra pass of 2 um squares to reach 25% in every
# 800 um window (MFil.h).
#
# Widening the region by half a gap closes any keep-out narrower than the
# gap. A minimum-width wire with its clearances on both sides must therefore
# stay wider than every gap of its layer: 0.2 + 2 x 0.5 = 1.2 um against
# gaps of 1.0 um on Metal3 and Metal4, and 1.6 um against 1.5 um on Metal5,
# which keeps its global density under 60%. With 0.5 um clearances and
# 1.5 um gaps, the first layout's fill lay across 77,799 Metal3 wires, and
# LVS found 1,716 shorts.
metals = [
    ("Metal1", 8, 0.5, macros + ring_fillers, [(5.0, 0.6), (1.0, 0.5)]),
    ("Metal2", 10, 0.45, macros, [(5.0, 0.45), (2.0, 0.45), (1.0, 0.45)]),
    ("Metal3", 30, 0.5, macros + ring_fillers, [(4.0, 1.0), (1.0, 0.5)]),
    ("Metal4", 50, 0.5, macros + ring_fillers, [(4.0, 1.0), (1.0, 0.5)]),
    ("Metal5", 67, 0.7, ring_fillers, [(4.0, 1.5), (1.0, 0.5)]),
    ("TopMetal1", 126, 3.0, ring_fillers, [(8.0, 3.0), (5.0, 3.0)]),
    ("TopMetal2", 134, 3.0, ring_fillers, [(8.0, 3.0), (5.0, 3.0)]),
]

# Metal2 between the cells is mostly pin access and short routes, and the
# squares reach 23.3% in the 800 um window over rows B and C (first full
# pass, corrected GDS), against 25% (M2Fil.h). The gaps that the squares
# leave take strips: every part of the remaining area at least 1 um wide
# (MnFil.a1) and the layer's clearance from the squares, cut into pieces of
# at most 5 um (MnFil.a2) by a grid of 0.5 um lanes; pieces closer than
# 0.42 um (MnFil.b) go. The strips are drawn flat in one cell of their own.
# On that GDS they raised the window's Metal2 to 31.2%. Metal3, at 25.0%
# in the same window, takes them too.
STRIP_MIN = 1.0
STRIP_MAX = 5.0
STRIP_LANE = 0.5


def strips(name, number, clearance, allowed):
    squares = flat(number, 22)
    room = allowed - squares.sized(um(clearance))
    room = room.sized(-um(STRIP_MIN / 2)).sized(um(STRIP_MIN / 2)) & room
    lanes = db.Region()
    box = room.bbox()
    pitch = STRIP_MAX + STRIP_LANE
    x = box.left
    while x < box.right:
        lanes.insert(db.Box(x + um(STRIP_MAX), box.bottom, x + um(pitch), box.top))
        x += um(pitch)
    y = box.bottom
    while y < box.top:
        lanes.insert(db.Box(box.left, y + um(STRIP_MAX), box.right, y + um(pitch)))
        y += um(pitch)
    pieces = room - lanes
    pieces = pieces.sized(-um(STRIP_MIN / 2)).sized(um(STRIP_MIN / 2)) & pieces
    pieces.merge()
    # Where the opening split a piece at a neck, the two halves can stand
    # closer than the fill space: such pieces, and any under the width, go.
    close = pieces.space_check(um(0.42)).polygons(1) + pieces.width_check(um(STRIP_MIN)).polygons(1)
    dropped = pieces.interacting(close).count()
    pieces = pieces.not_interacting(close)
    cell = layout.create_cell(f"{args.top}_fill_{name}_strips")
    cell.shapes(layer(number, 22)).insert(pieces)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    print(f"fill: {name} strips, {pieces.count()} shapes ({dropped} dropped), "
          f"{pieces.area() * layout.dbu ** 2 / 1e6:.3f} mm2")
    return 1


for name, number, clearance, kept, squares in metals:
    start = time.time()
    drawn = flat(number, 0) + flat(number, 2)
    allowed = space - pads - kept - drawn.sized(um(clearance))
    region = allowed
    tiles = 0
    for size, gap in squares:
        tile = fill_cell(f"{name}_{size:g}", [(number, 22, gap / 2, gap / 2, gap / 2 + size, gap / 2 + size)],
                         size + gap, size + gap)
        left = db.Region()
        tiles += fill(region.sized(um(gap / 2)), [tile], left)
        region = left.sized(-um(gap / 2)) & allowed
    if name in ("Metal2", "Metal3"):
        tiles += strips(name, number, clearance, allowed)
    print(f"fill: {name}, {tiles} arrays, {time.time() - start:.0f} s")

layout.write(args.out)
print(f"fill: {args.out} written")
