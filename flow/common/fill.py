# Activ, GatPoly and metal fill of a level's GDS, one tile at a time

import klayout.db as db

TILE_UM = 150.0

# The kit's own fill works on the whole die at once, which ran past 20 GB
# and twelve minutes on the chip without ending. We take its squares,
# distances and keep-outs instead, one 150 um tile at a time, and each of
# several runs (part of parts) fills every parts-th tile into a file of its
# own. A last run merges these into the level's top cell.

# Metal layer, square, distance between squares, keep-out from the layer's
# own metal and from TRANS. A large square of two small ones and a gap goes
# first, TopMetal gets 5 x 10 um bars. TopMetal's distance is 3.05, since
# fill at the rule's 3.0 was seen to break it.
METALS = {
    "Metal1": (8, (1.0, 1.0), 1.5, 0.42, 1.0),
    "Metal2": (10, (1.0, 1.0), 1.5, 0.42, 1.0),
    "Metal3": (30, (1.0, 1.0), 2.0, 0.42, 1.0),
    "Metal4": (50, (1.0, 1.0), 2.0, 0.42, 1.0),
    "Metal5": (67, (1.0, 1.0), 2.0, 0.42, 1.0),
    "TopMetal1": (126, (5.0, 10.0), 3.05, 3.0, 4.9),
    "TopMetal2": (134, (5.0, 10.0), 3.05, 3.0, 4.9),
}
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
SRAM_MARK = (25, 0)
NO_METAL_FILL = (160, 0)
DRAWING, PIN, FILL, NO_FILL, SLIT = 0, 2, 22, 23, 24

# Metals and cuts, the only layers of a via cell
ROUTING = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}

# Between routed wires the squares rarely fit, so what they leave is cut
# into pieces of at most 4 um on a 4.5 um grid, and parts narrower than the
# rules' 1 um are dropped. Each tile keeps its pieces one gap inside its
# edges, since a square of the next tile may touch the edge.
PIECE, PIECE_GAP, PIECE_WIDTH = 4.0, 0.5, 1.0

# Pieces stop where a tile reaches this coverage, so that they lift the
# windows that need it and leave the global maximum of 60% alone
PIECE_TARGET = 0.40

# Activ and GatPoly fill goes only where no cell lies, since inside the
# outlines the wells and implants leave no room for it. Each fill cell holds
# a 4 um Activ square with a 4.6 x 2.4 um GatPoly bar across it, the way the
# kit's own fill pairs them, so the bar's ends stay 0.3 um past the square.
ACTIV, GATPOLY = 1, 5
FEOL_PITCH = (5.6, 5.0)
FEOL_ACTIV = (0.8, 0.5, 4.8, 4.5)
FEOL_GATPOLY = (0.5, 1.3, 5.1, 3.7)
FEOL_KEEP = 1.2
FEOL_LAYERS = [(1, 0), (1, 2), (1, 20), (1, 22), (5, 0), (5, 2), (5, 22), (6, 0), (7, 0), (7, 21),
               (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (39, 0), (44, 0)]
PWELL_BLOCK, PWELL_BLOCK_KEEP = (46, 21), 1.6
FEOL_NO_FILL = [(1, NO_FILL), (5, NO_FILL)]

# A level without a seal ring is a block that its parent places. Its fill
# stays this far inside its outline, clear of the parent's wires that end
# on its pins and of the parent's cells beside it.
EDGE_KEEP = 2.0

GDS = db.SaveLayoutOptions()
GDS.format = "GDS2"

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(source, cell, layers, box):
    """The shapes of several layers in a box, in one walk through the cells"""
    indexes = [source.find_layer(*layer) for layer in layers]
    indexes = [index for index in indexes if index is not None]
    if not indexes:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(source, cell, indexes, box))


drawn_layers = {}


def drawn(cell_index):
    """The layers that a cell or its children draw"""
    if cell_index not in drawn_layers:
        cell = layout.cell(cell_index)
        infos = [layout.get_info(index) for index in layout.layer_indexes()
                 if not cell.bbox(index).empty()]
        drawn_layers[cell_index] = set((info.layer, info.datatype) for info in infos)
    return drawn_layers[cell_index]


def chosen_layers():
    names = globals().get("layers", "").split() or ["Activ", "GatPoly"] + list(METALS)
    unknown = [name for name in names if name not in METALS and name not in ("Activ", "GatPoly")]
    if unknown:
        raise RuntimeError("unknown fill layers: %s" % " ".join(unknown))
    return names


def keep_outs(names):
    """Outlines that each metal's fill stays out of

    A block that brings its own fill on a layer keeps that layer's fill of
    this level out of its outline. A memory, known by the kit's SRAM marker
    and by having no fill, keeps fill out on every layer that it draws. The
    partition holds memories too, but closes only the layers it fills.
    """
    blocked = {name: db.Region() for name in names if name in METALS}
    closed = {}
    for instance in top.each_inst():
        index = instance.cell_index
        if index not in closed:
            layers = drawn(index)
            filled = any(datatype == FILL for _, datatype in layers)
            memory = SRAM_MARK in layers and not filled
            closed[index] = [name for name in blocked if (METALS[name][0], DRAWING) in layers
                             and (memory or (METALS[name][0], FILL) in layers)]
        for name in closed[index]:
            blocked[name].insert(instance.bbox())
    for region in blocked.values():
        region.merge()
    return blocked


def outlines(box):
    """Boxes of the placed cells, without vias, fill and the seal ring"""
    region = db.Region()
    for instance in top.each_overlapping_inst(box):
        layers = drawn(instance.cell_index)
        if any(layer not in ROUTING and datatype != FILL for layer, datatype in layers) \
                and instance.bbox() != top.bbox():
            region.insert(instance.bbox())
    return region


def count(fill_top, cells):
    """Fill cells placed, with each array counted by its members"""
    indexes = set(cell.cell_index() for cell in cells)
    return sum(instance.cell_inst.size() for instance in fill_top.each_inst()
               if instance.cell_index in indexes)


def fill_feol(result, fill_top, inside, tiles, part, parts):
    cell = result.create_cell("%s_FILL_ACTIV_GATPOLY_%d" % (top.name, part))
    cell.shapes(result.layer(ACTIV, FILL)).insert(db.DBox(*FEOL_ACTIV).to_itype(dbu))
    cell.shapes(result.layer(GATPOLY, FILL)).insert(db.DBox(*FEOL_GATPOLY).to_itype(dbu))
    footprint = db.Box(0, 0, um(FEOL_PITCH[0]), um(FEOL_PITCH[1]))

    for tile in tiles[part::parts]:
        area = (inside & db.Region(tile)) - outlines(tile)
        if area.is_empty():
            continue

        # Layers near the free area only, to avoid walking the rows
        near = area.sized(um(PWELL_BLOCK_KEEP + 0.1))
        blocked = shapes(layout, top, FEOL_LAYERS, near).sized(um(FEOL_KEEP)) \
            + shapes(layout, top, [PWELL_BLOCK], near).sized(um(PWELL_BLOCK_KEEP)) \
            + shapes(layout, top, FEOL_NO_FILL, near)
        free = area - blocked
        if free.is_empty():
            continue
        fill_top.fill_region(free, cell.cell_index(), footprint, db.Point(0, 0), None,
                             db.Vector(0, 0), None)
    print("Fill part %d of %d, Activ and GatPoly: %d squares" % (part, parts, count(fill_top, [cell])))


def largest_box(polygon):
    """The largest slab of a polygon cut either way, if it has the minimum width"""
    boxes = [part.bbox() for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids)
             for part in polygon.decompose_trapezoids(mode)]
    boxes = [box for box in boxes if min(box.width(), box.height()) >= um(PIECE_WIDTH)]
    return max(boxes, key=lambda box: box.area()) if boxes else None


def pieces(free, tile):
    """Rectangles cut from the free area on the piece grid, a gap apart

    Each rectangle is the largest slab of a free part, and a second round
    takes what the first one left. Opening the free area to the minimum
    width instead left steps whose necks and corners broke the width and
    space rules.
    """
    inner = tile.enlarged(-um(PIECE_GAP), -um(PIECE_GAP))
    pitch = um(PIECE + PIECE_GAP)
    gap = um(PIECE_GAP)
    grid = db.Region()
    for x in range(inner.left, inner.right - um(PIECE_WIDTH) + 1, pitch):
        for y in range(inner.bottom, inner.top - um(PIECE_WIDTH) + 1, pitch):
            grid.insert(db.Box(x, y, min(x + um(PIECE), inner.right), min(y + um(PIECE), inner.top)))

    def too_close(box, other):
        dx = max(0, max(box.left, other.left) - min(box.right, other.right))
        dy = max(0, max(box.bottom, other.bottom) - min(box.top, other.top))
        return dx * dx + dy * dy < gap * gap

    placed = {}
    cells = free & grid
    for _ in range(2):
        for polygon in cells.each():
            box = largest_box(polygon)
            if box is None:
                continue
            key = ((box.left - inner.left) // pitch, (box.bottom - inner.bottom) // pitch)
            near = [other for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                    for other in placed.get((key[0] + dx, key[1] + dy), [])]
            if not any(too_close(box, other) for other in near):
                placed.setdefault(key, []).append(box)
        taken = db.Region([box for boxes in placed.values() for box in boxes])
        cells = cells - taken.sized(gap)
    return db.Region([box for boxes in placed.values() for box in boxes])


def fill_metal(result, fill_top, name, inside, blocked_outlines, tiles, part, parts):
    layer, (width, height), distance, keep, trans_keep = METALS[name]
    target = result.layer(layer, FILL)
    lower = layer < 126

    sizes = [(2 * width + distance, 2 * height + distance)] if lower else [(width, height)]
    cells = []
    for size_x, size_y in sizes:
        cell = result.create_cell("%s_FILL_%d_%g_%d" % (top.name, layer, size_x, part))
        cell.shapes(target).insert(db.Box(0, 0, um(size_x), um(size_y)))
        cells.append((cell, db.Box(0, 0, um(size_x + distance), um(size_y + distance))))
    scratch = result.create_cell("%s_FILL_TILE_%d" % (top.name, part))

    grow = um(keep + trans_keep + 1.0)
    squares = placed = 0
    for tile in tiles[part::parts]:
        within = inside & db.Region(tile)
        area = within - blocked_outlines
        if area.is_empty():
            continue
        near = tile.enlarged(grow, grow)
        metal = shapes(layout, top, [(layer, DRAWING), (layer, PIN), (layer, FILL)], near)
        trans = shapes(layout, top, [TRANS], near)
        blocked = metal.sized(um(keep)) + trans.sized(um(trans_keep)) \
            + shapes(layout, top, [(layer, NO_FILL), (layer, SLIT), NO_METAL_FILL], near)
        free = area - blocked

        # Squares go into a scratch cell first, to count them for the tile
        covered = (metal & within).area()
        scratch.clear_insts()
        for cell, footprint in cells:
            if free.is_empty():
                break

            # Polygons that take no square at all come back apart from the
            # rest of those that do, and both are left for the pieces
            left, untouched = db.Region(), db.Region()
            margin = um(PIECE_GAP)
            scratch.fill_region(free, cell.cell_index(), footprint, db.Point(0, 0), left,
                                db.Vector(margin, margin), untouched)
            free = left + untouched
        for instance in scratch.each_inst():
            covered += instance.cell_inst.size() * instance.cell.bbox().area()
            squares += instance.cell_inst.size()
            fill_top.insert(instance.cell_inst)

        # Pieces, largest first, until the tile reaches the target
        if lower and not free.is_empty():
            goal = PIECE_TARGET * within.area()
            for box in sorted(pieces(free, tile).each(), key=lambda piece: -piece.area()):
                if covered >= goal:
                    break
                fill_top.shapes(target).insert(box)
                covered += box.area()
                placed += 1
    result.delete_cell(scratch.cell_index())
    print("Fill part %d of %d, %s: %d squares, %d pieces" % (part, parts, name, squares, placed))


def fill_part(part, parts):
    names = chosen_layers()
    result = db.Layout()
    result.dbu = dbu
    fill_top = result.create_cell(top.name)

    # Inside the seal ring on the chip, inside the outline on a block
    seal = shapes(layout, top, [EDGE_SEAL], top.bbox())
    if seal.is_empty():
        inside = db.Region(top.bbox().enlarged(-um(EDGE_KEEP), -um(EDGE_KEEP)))
    else:
        inside = seal.holes()
        inside.merge()
    bounds = inside.bbox()
    step = um(TILE_UM)
    tiles = [db.Box(x, y, min(x + step, bounds.right), min(y + step, bounds.top))
             for y in range(bounds.bottom, bounds.top, step)
             for x in range(bounds.left, bounds.right, step)]

    if "Activ" in names or "GatPoly" in names:
        fill_feol(result, fill_top, inside, tiles, part, parts)

    blocked = keep_outs(names)
    for name in names:
        if name in METALS:
            fill_metal(result, fill_top, name, inside, blocked[name], tiles, part, parts)

    # Fill cells that this part's tiles never placed
    for cell in list(result.top_cells()):
        if cell.cell_index() != fill_top.cell_index():
            result.delete_cell(cell.cell_index())
    result.write(output, GDS)


if "merge" in globals():
    for name in merge.split():
        layout.read(name)
    if len(layout.top_cells()) != 1:
        raise RuntimeError("fill parts add top cells: %s" % [cell.name for cell in layout.top_cells()])
    layout.write(output, GDS)
    print("Fill merged from %d parts" % len(merge.split()))
else:
    fill_part(int(part), int(parts))
