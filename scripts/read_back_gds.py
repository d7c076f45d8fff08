#!/usr/bin/env python3
# Hand-off GDS read back

import argparse
import os
import re
import sys

import klayout.db as db

SEAL_CELL = "sealring"
SEAL_LAYER = "EdgeSeal.drawing"
FILL_PURPOSE = "filler"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def layer_names(properties_file):
    with open(properties_file) as handle:
        text = handle.read()
    pairs = re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)", text)
    return {source.strip(): name.strip() for name, source in pairs}


def count_shapes(cell, layer_index):
    count = 0
    shapes = cell.begin_shapes_rec(layer_index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if not os.path.exists(args.gds):
        fail(f"no file {args.gds}")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    names = layer_names(kit)

    # Read the stream
    print(f"Read-back, GDS: reading {os.path.basename(args.gds)}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"KLayout could not read {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells: {', '.join(cell.name for cell in tops)}")
    top = tops[0]
    box = top.dbbox()
    print(f"Read-back, GDS: top cell {top.name}, {box.width():.3f} x {box.height():.3f} um,"
          f" {layout.cells()} cells")

    # Name the layers from the kit's layer table
    layers = []
    unnamed = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        source = f"{info.layer}/{info.datatype}"
        name = names.get(source)
        if name is None:
            unnamed.append(source)
            name = "not in the kit's table"
        layers.append((info.layer, info.datatype, source, name, index))
    layers.sort()

    # Find the seal ring and the fill
    seal_instances = sum(1 for instance in top.each_inst() if instance.cell.name == SEAL_CELL)
    seal_index = next((index for _, _, _, name, index in layers if name == SEAL_LAYER), None)
    seal_shapes = count_shapes(top, seal_index) if seal_index is not None else 0
    fill = []
    for _, _, source, name, index in layers:
        if name.endswith("." + FILL_PURPOSE):
            fill.append((name, source, count_shapes(top, index)))
    fill_shapes = sum(count for _, _, count in fill)

    with open(args.report, "w") as report:
        report.write(f"top\t{top.name}\n")
        report.write(f"size_um\t{box.width():.3f} {box.height():.3f}\n")
        report.write(f"origin_um\t{box.left:.3f} {box.bottom:.3f}\n")
        report.write(f"cells\t{layout.cells()}\n")
        for _, _, source, name, _ in layers:
            report.write(f"layer\t{source}\t{name}\n")
        report.write(f"seal_instances\t{seal_instances}\n")
        report.write(f"seal_shapes\t{seal_shapes}\n")
        for name, source, count in fill:
            report.write(f"fill\t{name}\t{source}\t{count}\n")
        report.write(f"fill_shapes\t{fill_shapes}\n")

    print(f"Read-back, GDS: {len(layers)} layers, {len(unnamed)} not in the kit's layer table")
    print(f"Read-back, GDS: seal ring {SEAL_CELL} placed: {seal_instances}, {seal_shapes} {SEAL_LAYER} shapes")
    print(f"Read-back, GDS: {fill_shapes} fill shapes on {len(fill)} layers")
    if unnamed:
        fail(f"layers not in the kit's layer table: {', '.join(unnamed)}")
    if seal_instances != 1 or seal_shapes == 0:
        fail("no seal ring")
    if fill_shapes == 0:
        fail("no fill")
    print("Read-back, GDS: done")


if __name__ == "__main__":
    main()
