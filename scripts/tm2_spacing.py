#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import os
import sys

import klayout.db as kdb

# The kit's rule TM2.bR
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0

# Reach of the search for the worst spacing
SEARCH_UM = 20.0
LISTED = 20


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def parallel_run(pair):
    first = pair.first
    second = pair.second
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
    elif first.dx() == 0 and second.dx() == 0:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
    else:
        return min(first.length(), second.length())
    return max(high - low, 0)


def main():
    parser = argparse.ArgumentParser(description="Check the spacing of wide TopMetal2 lines in a GDS or OASIS file.")
    parser.add_argument("layout", help="final GDS or OASIS file")
    parser.add_argument("--report", help="report file (default: beside the layout, ending in .tm2_spacing.txt)")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing layer as number/datatype")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    args = parser.parse_args()

    report_path = args.report or os.path.splitext(args.layout)[0] + ".tm2_spacing.txt"
    if not os.path.isfile(args.layout):
        fail(f"no file {args.layout}")

    # Read the layout
    print(f"TM2 spacing: reading {args.layout}")
    layout = kdb.Layout()
    try:
        layout.read(args.layout)
    except RuntimeError as error:
        fail(f"cannot read {args.layout}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top}")
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            fail(f"{len(tops)} top cells, name one with --top")
        top = tops[0]
    layer_number, datatype = (int(value) for value in args.layer.split("/"))
    layer = layout.find_layer(layer_number, datatype)
    if layer is None:
        fail(f"no layer {args.layer} in {args.layout}")
    dbu = layout.dbu

    # Merge every TopMetal2 shape of the hierarchy
    print(f"TM2 spacing: merging layer {args.layer} of {top.name}")
    metal = kdb.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        fail(f"layer {args.layer} of {top.name} holds no shapes")

    # Keep the parts wider than the limit. An opening by half the width
    # removes a line of exactly that width, so only wider ones remain.
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    wide.merge()
    print(f"TM2 spacing: {metal.count()} shapes, {wide.count()} of them with parts wider than {WIDE_UM} um")
    if wide.is_empty():
        fail(f"no TopMetal2 line is wider than {WIDE_UM} um, so the layer or the stream is wrong")

    # Measure the wide parts against each other and against the narrow rest,
    # where they run side by side for more than the run length. A check of
    # the wide parts against all TopMetal2 would be shielded by their own
    # coincident edges and find nothing.
    narrow = metal - wide
    run = int(round(RUN_UM / dbu)) + 1
    search = int(round(SEARCH_UM / dbu))
    pairs = wide.space_check(search, False, kdb.Region.Euclidian, None, run, None)
    pairs += wide.separation_check(narrow, search, False, kdb.Region.Euclidian, None, run, None)
    found = []
    for pair in pairs.each():
        distance = pair.distance() * dbu
        box = pair.bbox()
        found.append((distance, parallel_run(pair) * dbu, box.center().x * dbu, box.center().y * dbu))
    found.sort()
    violations = [item for item in found if item[0] < SPACE_UM]
    worst = found[0] if found else None

    # Write the report
    lines = [
        f"TopMetal2 spacing of {args.layout}, cell {top.name}, layer {args.layer}",
        f"Rule: lines {SPACE_UM} um apart where one is wider than {WIDE_UM} um and they run side by side "
        f"for more than {RUN_UM} um (TM2.bR)",
        f"Shapes: {metal.count()}, wide parts: {wide.count()}",
    ]
    if worst:
        lines.append(f"Worst spacing: {worst[0]:.3f} um over {worst[1]:.1f} um at ({worst[2]:.2f}, {worst[3]:.2f})")
    else:
        lines.append(f"Worst spacing: none closer than {SEARCH_UM} um")
    lines.append(f"Violations: {len(violations)}")
    if violations:
        lines.append("")
        lines.append(f"{'Spacing (um)':>12}  {'Run (um)':>9}  {'x (um)':>10}  {'y (um)':>10}")
        for distance, length, x, y in violations[:LISTED]:
            lines.append(f"{distance:12.3f}  {length:9.1f}  {x:10.2f}  {y:10.2f}")
        if len(violations) > LISTED:
            lines.append(f"and {len(violations) - LISTED} more")
    report_dir = os.path.dirname(os.path.abspath(report_path))
    os.makedirs(report_dir, exist_ok=True)
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")

    # Print the result
    print()
    print(f"{'Check':<34} {'Value':>12} {'Limit':>10}  Result")
    worst_text = f"{worst[0]:.3f} um" if worst else "none"
    result = "pass" if not violations else "FAIL"
    print(f"{'TM2.bR worst spacing':<34} {worst_text:>12} {SPACE_UM:>7.1f} um  {result}")
    print(f"{'TM2.bR violations':<34} {len(violations):>12} {0:>10}  {result}")
    for distance, length, x, y in violations[:LISTED]:
        print(f"  {distance:.3f} um apart over {length:.1f} um at ({x:.2f}, {y:.2f})")
    print(f"Report written to {report_path}")
    if violations:
        print(f"tm2_spacing: {len(violations)} violations")
        sys.exit(1)
    print("tm2_spacing: passed")


if __name__ == "__main__":
    main()
