#!/usr/bin/env python3
import argparse
import multiprocessing
import re
import sys
import time

import klayout.db as db

# LAYERS
ACTIV, GATPOLY, CONT, PSD, NSD_BLOCK, SALBLOCK = 1, 5, 6, 14, (7, 21), (28, 0)
NWELL, NBULAY, PWELL_BLOCK, TRANS, EDGE_SEAL = 31, 32, (46, 21), (26, 0), (39, 0)
NO_METAL_FILL, BOND_PAD = (160, 0), (41, 0)
FILL, NO_FILL = 22, 23
DIE_AREA = (189, 4)

# CELL GROUPS
PAD_RING = re.compile(r"sg13g2_(IOPad|Filler\d|Corner)|bondpad_")
MEMORY = re.compile(r"RM_IHPSG13_")


class Pattern:
    """A fill shape (or a stack of shapes), its pitch, and what keeps it away."""

    def __init__(self, name, shapes, pitch, keep_out, blocked_by, small=None, offset=(0.0, 0.0),
                 shifted=False):
        self.name = name
        self.shapes = shapes            # [(layer, datatype, box in um)]
        self.pitch = pitch              # (x, y) in um
        self.offset = offset            # of the pattern from the die's corner, in um
        self.keep_out = keep_out        # [(layer, datatypes or None for all, distance in um, ring)]
        self.blocked_by = blocked_by    # cells whose outlines take no fill
        self.small = None
        self.shifted = None
        if small:
            # What the pattern leaves is filled again with a smaller shape.
            name, shapes, pitch, offset = small
            self.small = Pattern(name, shapes, pitch, keep_out, blocked_by, offset=offset)
            if shifted:
                # What the smaller shape leaves is filled once more with the same shape on a grid
                # moved by half its pitch, since a gap between wires seldom lines up with one grid.
                moved = (offset[0] + pitch[0] / 2, offset[1] + pitch[1] / 2)
                self.small.shifted = Pattern(f"{name}_shifted", shapes, pitch, keep_out, blocked_by,
                                             offset=moved)


def metal(number, name, size, blocked_by):
    keep_out = [(number, None, 0.43, False), (TRANS[0], [TRANS[1]], 1.1, False), (NO_METAL_FILL[0], [NO_METAL_FILL[1]], 0.0, False)]
    if number == 8:
        # On Metal1 the small squares step by half a row (1.89 um) from 0.945 um above a
        # row's edge, so that one row of them fits between the rails of every row of fill cells.
        small = (f"{name}_small", [(number, FILL, (0, 0, 1.2, 1.2))], (1.89, 1.89), (0.0, 0.945))
    else:
        # Above it the smallest square that MFil.a1 allows fills the gaps between wires.
        small = (f"{name}_small", [(number, FILL, (0, 0, 1.0, 1.0))], (1.43, 1.43), (0.0, 0.0))
    return Pattern(name, [(number, FILL, (0, 0, size, size))], (5.0, 5.0), keep_out, blocked_by, small,
                   shifted=number != 8)


def top_metal(number, name):
    keep_out = [(number, None, 3.2, False), (TRANS[0], [TRANS[1]], 5.0, False), (NO_METAL_FILL[0], [NO_METAL_FILL[1]], 0.0, False)]
    return Pattern(name, [(number, FILL, (0, 0, 8.0, 8.0))], (11.2, 11.2), keep_out, "pads")


# PATTERNS
# Distances are the kit's minimum plus a margin, because fill drawn at exactly the
# minimum space gave random markers in the kit's own fill scripts.
# The dummy GatPoly crosses each Activ block with 0.2 um end caps (GFil.j asks for
# 0.18), so the two layers share their area and GatPoly reaches its global minimum.
# The blocks are as tall as AFil.b allows (0.5 um apart), since Activ is the layer
# closest to its global minimum.
# The GatPoly runs to the unit's side, so the unit keeps GFil.d's 1.1 um from Activ too.
# Activ keeps the recommended 11.2 um from the bond pads (Pad.d1R), which sign-off runs.
FRONT_END = Pattern(
    "activ_gatpoly",
    [(ACTIV, FILL, (0.2, 0.0, 4.1, 4.7)), (GATPOLY, FILL, (0.0, 1.65, 4.3, 3.05))],
    (5.2, 5.2),
    [(ACTIV, None, 1.2, False), (GATPOLY, None, 1.2, False), (CONT, [0], 1.2, False), (PSD, [0], 1.2, False),
     (NSD_BLOCK[0], [NSD_BLOCK[1]], 1.2, False), (SALBLOCK[0], [SALBLOCK[1]], 1.2, False),
     (NWELL, [0], 1.2, True), (NBULAY, [0], 1.2, True), (PWELL_BLOCK[0], [PWELL_BLOCK[1]], 1.6, False),
     (TRANS[0], [TRANS[1]], 1.2, False), (BOND_PAD[0], [BOND_PAD[1]], 11.5, False)],
    "all",
    ("activ_small", [(ACTIV, FILL, (0, 0, 1.6, 1.6))], (2.2, 2.2), (0.0, 0.0)))

# The memories' own Metal1 to Metal4 already lie between 38% and 49%, and the kit's
# memories are black boxes at sign-off, so they take fill from Metal5 up only.
# Metal1 to Metal3 get larger squares, since the pad cells hold little of Metal1 and
# Metal2, and the routed logic band leaves Metal2 and Metal3 least room.
PATTERNS = [
    FRONT_END,
    metal(8, "metal1", 3.6, "pads memories"),
    metal(10, "metal2", 4.0, "pads memories"),
    metal(30, "metal3", 4.0, "pads memories"),
    metal(50, "metal4", 3.2, "pads memories"),
    metal(67, "metal5", 3.2, "pads"),
    top_metal(126, "topmetal1"),
    top_metal(134, "topmetal2"),
]

SEAL_CLEARANCE = 5.0  # Seal.b keeps Activ 4.9 um off the ring
# Fill stays clear of the pad cells and bond pads by more than the 3 um within which
# sign-off holds a marker of a kit's cell against the shapes around it.
PAD_CLEARANCE = 3.5
# More than the 1 um that a neighbouring tile's smaller shapes reach into a tile, plus the
# 0.43 um between fill shapes.
SHIFTED_MARGIN = 1.5

# SHARED WITH THE WORKERS
LAYOUT, TOP, INSIDE, CELLS, SEAL, ORIGIN = None, None, None, None, None, None
# The workers fill into a small layout of their own, because each edit of the chip's
# layout makes the next query rebuild its whole hierarchy.
FILL_LAYOUT, SCRATCH, FILL_CELLS = None, None, None


def um(value):
    return round(value / LAYOUT.dbu)


def keep_out(pattern, search):
    """The shapes that this pattern must stay off, within the search box."""
    region = db.Region()
    for number, datatypes, distance, ring in pattern.keep_out:
        shapes = db.Region()
        for index, info in zip(LAYOUT.layer_indexes(), LAYOUT.layer_infos()):
            if info.layer != number or info.datatype == FILL or (datatypes is not None and info.datatype not in datatypes):
                continue
            shapes.insert(TOP.begin_shapes_rec_touching(index, search))
        if shapes.is_empty():
            continue
        shapes.merge()
        if ring:
            region += shapes.sized(um(distance)) - shapes.sized(-um(distance))
        else:
            region += shapes.sized(um(distance)) if distance else shapes
    for number, datatype in {(n, NO_FILL) for n, _, _ in pattern.shapes}:
        index = LAYOUT.find_layer(number, datatype)
        if index is not None:
            region.insert(TOP.begin_shapes_rec_touching(index, search))
    return region


def outlines(box):
    """The outlines of the cells that touch the box, by group."""
    groups = {"all": db.Region(), "pads": db.Region(), "pads memories": db.Region()}
    for instance in TOP.each_touching_inst(box):
        if instance.cell_index == SEAL:
            continue
        name, outline = instance.cell.name, instance.bbox()
        if PAD_RING.match(name):
            outline = outline.enlarged(um(PAD_CLEARANCE), um(PAD_CLEARANCE))
            groups["pads"].insert(outline)
            groups["pads memories"].insert(outline)
        groups["all"].insert(outline)
        if MEMORY.match(name):
            groups["pads memories"].insert(outline)
    return groups


def box_of(pattern):
    outline = db.Box()
    for _, _, shape in pattern.shapes:
        outline += db.Box(*(um(value) for value in shape))
    return outline


def fill(region, pattern, margin):
    """Fill the region on the global grid: (origins, what is left, less a margin round each shape)."""
    SCRATCH.clear()
    remaining, unfilled = db.Region(), db.Region()
    if not region.is_empty():
        SCRATCH.fill_region(region, FILL_CELLS[pattern.name], box_of(pattern), db.Vector(um(pattern.pitch[0]), 0),
                            db.Vector(0, um(pattern.pitch[1])), ORIGIN + db.Vector(um(pattern.offset[0]), um(pattern.offset[1])),
                            remaining, margin, unfilled)
    origins = [(trans.disp.x, trans.disp.y) for instance in SCRATCH.each_inst() for trans in instance.cell_inst.each_trans()]
    return origins, remaining + unfilled


def fill_tile(tile):
    """The fill of one tile: {pattern name: [(x, y)]}.

    Every pattern starts at the die's corner, since a pattern placed freely in each polygon
    lands off the 5 nm grid. A tile keeps the shapes whose lower left corner lies in it, so
    the larger shapes are worked out over a margin round the tile, as its neighbours see them,
    and the smaller ones fill only what the larger leave.
    """
    box = db.Box(*tile)
    cells = outlines(box.enlarged(um(40), um(40)))
    found = {}
    for pattern in PATTERNS:
        outline = box_of(pattern)
        grow = um(max(pattern.pitch)) + max(outline.width(), outline.height())
        allowed = (db.Region(box.enlarged(grow, grow)) & INSIDE) - cells[pattern.blocked_by]
        if not allowed.is_empty():
            reach = um(max(distance for _, _, distance, _ in pattern.keep_out)) + 1
            allowed -= keep_out(pattern, allowed.bbox().enlarged(reach, reach))
        small = pattern.small
        margin = db.Vector(um(pattern.pitch[0]) - outline.width(), um(pattern.pitch[1]) - outline.height())
        if small is not None:
            small_box = box_of(small)
            space = max(um(small.pitch[0]) - small_box.width(), um(small.pitch[1]) - small_box.height())
            margin = db.Vector(space, space)
        origins, remaining = fill(allowed, pattern, margin)
        found[pattern.name] = [(x, y) for x, y in origins if box.left <= x < box.right and box.bottom <= y < box.top]
        if small is not None:
            owned = db.Box(box.left, box.bottom, box.right + small_box.width() - 1, box.top + small_box.height() - 1)
            origins, remaining = fill(remaining & db.Region(owned), small, margin)
            found[small.name] = [(x, y) for x, y in origins if box.left <= x < box.right and box.bottom <= y < box.top]
            if small.shifted is not None:
                # The moved grid keeps SHIFTED_MARGIN inside the tile, so that it never meets the
                # smaller shapes of a neighbouring tile, which reach 1 um into this one.
                inner = db.Region(box.enlarged(-um(SHIFTED_MARGIN), -um(SHIFTED_MARGIN)))
                origins, _ = fill(remaining & inner, small.shifted, margin)
                found[small.shifted.name] = origins
    return found


def stages(pattern):
    """The pattern and the smaller shapes that fill after it, in order."""
    found = [pattern]
    if pattern.small is not None:
        found.append(pattern.small)
        if pattern.small.shifted is not None:
            found.append(pattern.small.shifted)
    return found


def make_fill_cells(layout):
    cells = {}
    for pattern in PATTERNS:
        for stage in stages(pattern):
            name = f"laoag_dp_fill_{stage.name}"
            if layout.has_cell(name):
                sys.exit(f"metal_fill: the input already holds {name}; it must be the flow's GDS without fill")
            cell = layout.create_cell(name)
            for number, datatype, shape in stage.shapes:
                cell.shapes(layout.layer(number, datatype)).insert(db.DBox(*shape))
            cells[stage.name] = name
    return cells


def merge_seal_ring(layout, top, path, die):
    """Copy the kit's seal ring under the top cell; its outer boundary must be the die."""
    seal = db.Layout()
    seal.read(path)
    source = seal.top_cell()
    ring = layout.create_cell(f"{top.name}_seal_ring")
    ring.copy_tree(source)
    top.insert(db.CellInstArray(ring.cell_index(), db.Trans()))
    global SEAL
    SEAL = ring.cell_index()
    outline = db.Region(ring.begin_shapes_rec(layout.layer(39, 4)))
    if outline.bbox() != die:
        sys.exit(f"metal_fill: the seal ring's boundary {outline.bbox()} is not the die {die}")
    edge = db.Region(ring.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
    inside = edge.holes()
    if inside.is_empty():
        sys.exit("metal_fill: the seal ring has no inner edge")
    return inside.sized(-round(SEAL_CLEARANCE / layout.dbu))


def prepare(path, seal_ring, top):
    """Read the chip, merge the seal ring and set up what the workers share. Returns the die."""
    global LAYOUT, TOP, INSIDE, CELLS, ORIGIN, FILL_LAYOUT, SCRATCH, FILL_CELLS
    LAYOUT = db.Layout()
    LAYOUT.read(path)
    tops = [cell.name for cell in LAYOUT.top_cells()]
    if tops != [top]:
        sys.exit(f"metal_fill: the input's top cells are {tops}, not {top} alone")
    TOP = LAYOUT.cell(top)
    seal_index = LAYOUT.find_layer(*EDGE_SEAL)
    if seal_index is not None and not TOP.bbox(seal_index).empty():
        sys.exit("metal_fill: the input already has a seal ring")
    die_index = LAYOUT.find_layer(*DIE_AREA)
    if die_index is None or TOP.shapes(die_index).is_empty():
        sys.exit("metal_fill: the top cell has no die area on 189/4")
    die = next(TOP.shapes(die_index).each()).bbox()
    if not die.contains(TOP.bbox().p1) or not die.contains(TOP.bbox().p2):
        sys.exit(f"metal_fill: shapes reach beyond the die {die}")

    ORIGIN = die.p1
    INSIDE = merge_seal_ring(LAYOUT, TOP, seal_ring, die)
    CELLS = make_fill_cells(LAYOUT)
    FILL_LAYOUT = db.Layout()
    FILL_LAYOUT.dbu = LAYOUT.dbu
    FILL_CELLS = {name: FILL_LAYOUT.create_cell(name).cell_index() for name in CELLS}
    SCRATCH = FILL_LAYOUT.create_cell("scratch")
    return die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--seal-ring", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0)
    args = parser.parse_args()
    start = time.time()

    # READ
    die = prepare(args.input, args.seal_ring, args.top)
    print(f"metal_fill: read {args.input} in {time.time() - start:.0f} s, die {die.to_dtype(LAYOUT.dbu)}", flush=True)

    # FILL
    step = round(args.tile / LAYOUT.dbu)
    tiles = [(x, y, min(x + step, die.right), min(y + step, die.top))
             for x in range(die.left, die.right, step) for y in range(die.bottom, die.top, step)]
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        results = pool.map(fill_tile, tiles, chunksize=1)
    print(f"metal_fill: filled {len(tiles)} tiles in {time.time() - start:.0f} s", flush=True)

    # INSERT
    # Each run of shapes along a row goes in as one array.
    for pattern in (stage for pattern in PATTERNS for stage in stages(pattern)):
        cell = LAYOUT.cell(CELLS[pattern.name]).cell_index()
        pitch = um(pattern.pitch[0])
        origins = sorted((y, x) for found in results for x, y in found[pattern.name])
        count, first = 0, 0
        for at in range(1, len(origins) + 1):
            if at < len(origins) and origins[at][0] == origins[at - 1][0] and origins[at][1] - origins[at - 1][1] == pitch:
                continue
            y, x = origins[first]
            length = at - first
            if length == 1:
                TOP.insert(db.CellInstArray(cell, db.Trans(x, y)))
            else:
                TOP.insert(db.CellInstArray(cell, db.Trans(x, y), db.Vector(pitch, 0), db.Vector(0, 0), length, 1))
            count, first = count + length, at
        print(f"metal_fill: {pattern.name:16s} {count:9d} shapes", flush=True)

    # WRITE
    if TOP.bbox() != die:
        sys.exit(f"metal_fill: the filled chip {TOP.bbox()} is not the die {die}")
    options = db.SaveLayoutOptions()
    options.format, options.write_context_info = "GDS2", False
    LAYOUT.write(args.output, options)
    print(f"metal_fill: wrote {args.output} in {time.time() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
