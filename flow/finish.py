#!/usr/bin/env python3
# Chip metal and front-end fill

import argparse
import collections
import multiprocessing
import sys
import time

import klayout.db as kdb

GRID_UM = 0.005
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
SLIT_DATATYPE = 24
PIN_DATATYPE = 2

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
VERTICAL = {"Metal2", "Metal4"}
ACTIV = 1
GATPOLY = 5
CONT = 6
PSD = 14
NSD_BLOCK = (7, 21)
PASSIV = 9
TRANS = 26
SALBLOCK = 28
NWELL = 31
NBULAY = 32
EDGESEAL = 39
PWELL_BLOCK = (46, 21)
NO_METAL_FILL = 160

# Metal fill stages: size across and along the layer's routing direction, pitch across and
# along, and whether each free polygon gets its own origin. The large squares keep the open pad
# band near half coverage. The bars and small squares reach into the routing channels of the
# core, where a fixed grid finds little room.
METAL_STAGES = [(3.5, 3.5, 5.0, 5.0, False), (2.0, 4.0, 2.45, 4.45, True), (1.0, 4.0, 1.45, 4.45, True),
                (1.0, 1.0, 1.45, 1.45, True)]
METAL_SPACE = 0.45

# Metal2 carries little routing but many short pieces and via pads, so squares leave it short
# of the kit's global minimum. It is filled with the free shapes themselves instead, cut by a
# grid of slits into pieces whose box stays under the kit's maximum fill width.
SHAPE_FILL = {"Metal2"}

# A tile that the stages leave under this share of metal gets the free shapes too
SPARSE_SHARE = 0.35
FILL_MIN_WIDTH = 1.0
SLIT_PITCH = 5.0
TRANS_SPACE = 1.0

# Front-end fill: Activ squares and GatPoly bars, each in its own squares of a grid so that no
# bar crosses an Activ square. GatPoly takes three squares in five, because its wider keep-outs
# leave it the smaller margin over the kit's minimum. The footprints' half spacing keeps the two
# apart.
ACTIV_TILE = (3.8, 3.8)
ACTIV_PITCH = (5.0, 5.0)
GATPOLY_TILE = (9.2, 1.4)
GATPOLY_PITCH = (10.0, 2.2)
CHECKER_UM = 20.0

# Keep-outs. The seal ring lies within 37 um of the die's edge, and nothing is filled outside it.
CELL_MARGIN = 1.5
SEAL_MARGIN = 5.0
SEAL_BAND_UM = 40.0
PASSIV_MARGIN = 5.0

# Cells taller than this are pads, pad fillers, bond pads or memories
BLOCK_HEIGHT_UM = 20.0

# Metal fill stays half the fill spacing inside each tile, so neighbouring tiles keep it too
TILE_UM = 200.0
TILE_GAP = METAL_SPACE

layout = None
top = None
patterns = {}


def to_dbu(value):
    return int(round(value / layout.dbu))


def layer_region(number, datatype, box):
    index = layout.find_layer(number, datatype)
    region = kdb.Region()
    if index is not None:
        region.insert(top.begin_shapes_rec_overlapping(index, box))
    return region & kdb.Region(box)


def drawn(number, box):
    return layer_region(number, 0, box) + layer_region(number, PIN_DATATYPE, box)


def edge_band(region, margin):
    return region.sized(to_dbu(margin)) - region.sized(-to_dbu(margin))


def load(path):
    global layout, top
    layout = kdb.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"finish: {path} has {len(layout.top_cells())} top cells, expected one")
    top = layout.top_cell()
    make_patterns()


def oriented(name, across, along):
    return (across, along) if name in VERTICAL else (along, across)


def make_patterns():
    for name, number in METALS.items():
        for stage, (across, along, _, _, _) in enumerate(METAL_STAGES):
            width, height = oriented(name, across, along)
            cell = layout.create_cell(f"acr_fill_{name}_{stage}")
            cell.shapes(layout.layer(number, FILL_DATATYPE)).insert(kdb.DBox(0, 0, width, height))
            patterns[(name, stage)] = cell
    for name, number, tile in (("Activ", ACTIV, ACTIV_TILE), ("GatPoly", GATPOLY, GATPOLY_TILE)):
        cell = layout.create_cell(f"acr_fill_{name}")
        cell.shapes(layout.layer(number, FILL_DATATYPE)).insert(kdb.DBox(0, 0, *tile))
        patterns[name] = cell


def outlines(box):
    """Outlines of the standard cells and of the larger cells, each with the layers that it draws."""
    cells = kdb.Region()
    blocks = collections.defaultdict(kdb.Region)
    for instance in top.each_overlapping_inst(box):
        cell = instance.cell
        if cell.name.startswith("acr_fill_") or cell.name == "sealring":
            continue
        outline = kdb.Region(instance.bbox())
        cells += outline
        if cell.dbbox().height() > BLOCK_HEIGHT_UM:
            for index in layout.layer_indexes():
                if not cell.bbox_per_layer(index).empty():
                    info = layout.get_info(index)
                    blocks[info.layer] += outline
    return cells, blocks


def place(target, region, kind, tile, pitch, origin, remaining=None):
    """Fill a region with a pattern. Each footprint carries half the spacing on every side, so
    footprints that touch, also those of another pattern, keep their shapes apart."""
    cell = patterns[kind]
    half_x = to_dbu(pitch[0] - tile[0]) // 2
    half_y = to_dbu(pitch[1] - tile[1]) // 2
    footprint = kdb.Box(-half_x, -half_y, to_dbu(tile[0]) + half_x, to_dbu(tile[1]) + half_y)
    row = kdb.Vector(to_dbu(pitch[0]), 0)
    column = kdb.Vector(0, to_dbu(pitch[1]))
    target.fill_region(region, cell.cell_index(), footprint, row, column, origin, remaining, kdb.Vector(0, 0), None)


def opened(region, width):
    half = to_dbu(width / 2)
    return region.sized(-half).sized(half) & region


def free_shapes(free, tile):
    """Pieces of the free region at least the minimum fill width wide and apart, cut by a grid of
    slits so that no piece's box exceeds the kit's maximum fill width."""
    slits = kdb.Region()
    step = to_dbu(SLIT_PITCH)
    half = to_dbu(METAL_SPACE / 2)
    for x in range(tile.left - tile.left % step, tile.right + step, step):
        slits.insert(kdb.Box(x - half, tile.bottom, x + half, tile.top))
    for y in range(tile.bottom - tile.bottom % step, tile.top + step, step):
        slits.insert(kdb.Box(tile.left, y - half, tile.right, y + half))
    pieces = opened(free - slits, FILL_MIN_WIDTH)

    # Drop the parts that opening left too close together, then any piece still too close or thin
    for _ in range(3):
        close = pieces.space_check(to_dbu(METAL_SPACE)).polygons()
        if close.is_empty():
            break
        pieces = opened(pieces - close.sized(to_dbu(0.05)), FILL_MIN_WIDTH)

    # Put the pieces on the manufacturing grid, since pad metal with slanted edges leaves some off it
    grid = to_dbu(GRID_UM)
    pieces = pieces.rectilinear().snapped(grid, grid)
    pieces -= pieces.interacting(pieces.space_check(to_dbu(METAL_SPACE) - grid).polygons())
    pieces -= pieces.interacting(pieces.width_check(to_dbu(FILL_MIN_WIDTH)).polygons())
    return pieces


def collect(target, found):
    grid = to_dbu(GRID_UM)
    for instance in target.each_inst():
        name = instance.cell.name
        for trans in instance.cell_inst.each_trans():
            found[name].append((round(trans.disp.x / grid) * grid, round(trans.disp.y / grid) * grid))
    target.clear_insts()


def fill_tile(box_values):
    """Fill one tile; returns the placements and the drawn and filled areas of each layer."""
    tile = kdb.Box(*box_values)
    inner = tile.enlarged(-to_dbu(TILE_GAP / 2), -to_dbu(TILE_GAP / 2))
    context = tile.enlarged(to_dbu(3.0), to_dbu(3.0))
    target = layout.create_cell("acr_fill_scratch")
    found = collections.defaultdict(list)
    areas = {}

    seal = layer_region(EDGESEAL, 0, context)
    within = kdb.Region(top.bbox()).sized(-to_dbu(SEAL_BAND_UM)) - seal.sized(to_dbu(SEAL_MARGIN))
    inside = within & kdb.Region(inner)
    cells, blocks = outlines(context)
    trans = layer_region(TRANS, 0, context)
    passiv = layer_region(PASSIV, 0, context)

    # Fill each metal in stages
    origin = kdb.Point(to_dbu(0.75), to_dbu(0.75))
    for name, number in METALS.items():
        metal = drawn(number, context) + layer_region(number, FILL_DATATYPE, context)
        keep_out = (metal.sized(to_dbu(METAL_SPACE)) + trans.sized(to_dbu(TRANS_SPACE))
                    + layer_region(number, NOFILL_DATATYPE, context) + layer_region(number, SLIT_DATATYPE, context)
                    + layer_region(NO_METAL_FILL, 0, context) + blocks[number] + passiv.sized(to_dbu(PASSIV_MARGIN)))
        free = inside - keep_out
        if name in SHAPE_FILL:
            pieces = free_shapes(free, tile)
            found[f"{name}/shapes"] = [str(polygon) for polygon in pieces.each()]
            areas[name] = ((metal & kdb.Region(tile)).area(), pieces.area())
            continue
        left = free
        for stage, (across, along, pitch_across, pitch_along, own_origin) in enumerate(METAL_STAGES):
            if left.is_empty():
                break
            remaining = kdb.Region()
            place(target, left, (name, stage), oriented(name, across, along),
                  oriented(name, pitch_across, pitch_along), None if own_origin else origin, remaining)
            left = remaining
        filled = kdb.Region(target.begin_shapes_rec(layout.layer(number, FILL_DATATYPE)))
        drawn_area = (metal & kdb.Region(tile)).area()
        if drawn_area + filled.area() < SPARSE_SHARE * tile.area():
            pieces = free_shapes(free - filled.sized(to_dbu(METAL_SPACE)), tile)
            found[f"{name}/shapes"] = [str(polygon) for polygon in pieces.each()]
            filled += pieces
        areas[name] = (drawn_area, filled.area())
        collect(target, found)

    # Share the free front end between Activ and GatPoly
    step = to_dbu(CHECKER_UM)
    squares = {"Activ": kdb.Region(), "GatPoly": kdb.Region()}
    for x in range(tile.left - tile.left % step, tile.right, step):
        for y in range(tile.bottom - tile.bottom % step, tile.top, step):
            kind = "Activ" if (x // step + 2 * (y // step)) % 5 < 2 else "GatPoly"
            squares[kind].insert(kdb.Box(x, y, x + step, y + step))
    activ = layer_region(ACTIV, 0, context) + layer_region(ACTIV, PIN_DATATYPE, context)
    gatpoly = layer_region(GATPOLY, 0, context) + layer_region(GATPOLY, PIN_DATATYPE, context)
    cont = layer_region(CONT, 0, context)
    wells = layer_region(NWELL, 0, context) + layer_region(NBULAY, 0, context)
    front = (within & kdb.Region(tile)) - cells.sized(to_dbu(CELL_MARGIN))

    # Keep the kit's spacings of Activ and GatPoly fill to the drawn layers
    activ_free = (front & squares["Activ"]) - (
        activ.sized(to_dbu(0.42)) + (cont + gatpoly).sized(to_dbu(1.1)) + edge_band(wells, 1.0)
        + trans.sized(to_dbu(1.0)) + edge_band(layer_region(*PWELL_BLOCK, context), 1.5)
        + layer_region(ACTIV, NOFILL_DATATYPE, context))
    place(target, activ_free, "Activ", ACTIV_TILE, ACTIV_PITCH, None)

    blocked = (activ + gatpoly + cont + layer_region(PSD, 0, context) + layer_region(*NSD_BLOCK, context)
               + layer_region(SALBLOCK, 0, context))
    gatpoly_free = (front & squares["GatPoly"]) - (
        blocked.sized(to_dbu(1.1)) + edge_band(wells, 1.1) + trans.sized(to_dbu(1.1))
        + layer_region(GATPOLY, NOFILL_DATATYPE, context))
    place(target, gatpoly_free, "GatPoly", GATPOLY_TILE, GATPOLY_PITCH, None)

    for name, number in (("Activ", ACTIV), ("GatPoly", GATPOLY)):
        filled = kdb.Region(target.begin_shapes_rec(layout.layer(number, FILL_DATATYPE)))
        areas[name] = ((layer_region(number, 0, tile) + layer_region(number, FILL_DATATYPE, tile)).area(), filled.area())
    collect(target, found)
    target.delete()
    return dict(found), areas


def tiles(box, size):
    step = int(round(size / layout.dbu))
    for x in range(box.left, box.right, step):
        for y in range(box.bottom, box.top, step):
            yield (x, y, min(x + step, box.right), min(y + step, box.top))


def main():
    parser = argparse.ArgumentParser(description="Add metal, Activ and GatPoly fill to a chip GDS inside its seal ring.")
    parser.add_argument("input", help="GDS with the seal ring")
    parser.add_argument("output", help="GDS to write")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Read the layout
    start = time.time()
    load(args.input)
    if layout.cell("sealring") is None:
        sys.exit(f"finish: {args.input} has no seal ring")
    die = top.bbox()
    work = list(tiles(die, TILE_UM))
    print(f"finish: {top.name}, die {die.width() * layout.dbu:.0f} x {die.height() * layout.dbu:.0f} um, "
          f"{len(work)} tiles on {args.threads} threads", flush=True)

    # Fill the tiles
    placements = collections.defaultdict(list)
    totals = collections.defaultdict(lambda: [0, 0])
    context = multiprocessing.get_context("fork")
    with context.Pool(args.threads) as pool:
        for done, (found, areas) in enumerate(pool.imap_unordered(fill_tile, work), 1):
            for name, points in found.items():
                placements[name] += points
            for name, (drawn_area, fill_area) in areas.items():
                totals[name][0] += drawn_area
                totals[name][1] += fill_area
            if done % 10 == 0 or done == len(work):
                print(f"finish: {done} of {len(work)} tiles filled ({time.time() - start:.0f} s)", flush=True)

    # Place the fill in the top cell
    for name, points in sorted(placements.items()):
        if name.endswith("/shapes"):
            shapes = top.shapes(layout.layer(METALS[name.split("/")[0]], FILL_DATATYPE))
            for text in points:
                shapes.insert(kdb.Polygon.from_s(text))
            continue
        index = layout.cell(name).cell_index()
        for x, y in points:
            top.insert(kdb.CellInstArray(index, kdb.Trans(x, y)))
    for cell in list(patterns.values()):
        if cell.parent_cells() == 0:
            cell.delete()
    options = kdb.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.output, options)

    # Report the coverage of each layer
    die_area = die.area()
    print(f"{'layer':10} {'drawn %':>8} {'fill %':>8} {'total %':>8}")
    for name in list(METALS) + ["Activ", "GatPoly"]:
        drawn_area, fill_area = totals[name]
        print(f"{name:10} {100 * drawn_area / die_area:8.2f} {100 * fill_area / die_area:8.2f} "
              f"{100 * (drawn_area + fill_area) / die_area:8.2f}")
    print(f"finish: wrote {args.output} ({time.time() - start:.0f} s)", flush=True)


if __name__ == "__main__":
    main()
