#!/usr/bin/env python3
# Strict antenna summary

import argparse
import re
import sys
import xml.etree.ElementTree as ET

import klayout.db as kdb

# Ratio that each cumulative rule compares, by the deck's names
RATIO_OF = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
EXPECTED = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [
    f"Ant.{rule}_{layer}" for rule in "be" for layer in
    ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")] + [
    f"Ant.{rule}_{layer}" for rule in "df" for layer in
    ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")]

parser = argparse.ArgumentParser(description="Summarize the strict antenna deck's report")
parser.add_argument("lyrdb")
parser.add_argument("--gds", required=True, help="the layout that the deck read, to name the cells")
parser.add_argument("--top", required=True)
parser.add_argument("--ratio", type=float, default=220.0,
                    help="metal ratio that may stand against the limit of 200")
parser.add_argument("--report", required=True)
args = parser.parse_args()

# Read the markers
print(f"Reading {args.lyrdb}")
try:
    root = ET.parse(args.lyrdb).getroot()
except (OSError, ET.ParseError) as error:
    sys.exit(f"Strict antenna: no readable report ({error})")
categories = {c.findtext("name").strip("'"): [] for c in root.find("categories").findall("category")}
missing = [name for name in EXPECTED if name not in categories]
if missing:
    sys.exit(f"Strict antenna: the report lacks rules {', '.join(missing)}, so the deck did not finish")

markers = []
for item in root.find("items").iter("item"):
    category = item.findtext("category").strip("'")
    polygon = None
    values = {}
    for value in item.find("values").iter("value"):
        text = value.text or ""
        match = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if match:
            values[match.group(1)] = float(match.group(2))
        elif text.startswith("polygon: "):
            polygon = kdb.DPolygon.from_s(text[len("polygon: "):])
        elif text.startswith("edge-pair: "):
            polygon = kdb.DEdgePair.from_s(text[len("edge-pair: "):]).polygon(0)
        else:
            sys.exit(f"Strict antenna: unparsed value '{text[:80]}' under {category}")
    if polygon is None:
        sys.exit(f"Strict antenna: a marker under {category} has no shape")
    markers.append((category, polygon, values))
print(f"{len(markers)} markers in {len(categories)} rules")

# Name the instance under each marker
print(f"Reading {args.gds}")
layout = kdb.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"Strict antenna: no cell {args.top} in {args.gds}")


def instance_at(box):
    for inst in top.each_overlapping_inst(box.to_itype(layout.dbu)):
        name = layout.properties(inst.prop_id) if inst.has_prop_id() else []
        label = dict((key, value) for key, value in name).get(1, "")
        return f"{label or '(unnamed)'} ({inst.cell.name})"
    return "(top level)"


# Sort the markers against the limits. Gates of one net share their ratios
# layer by layer, so markers with equal ones make one net.
nets = {}
for category, polygon, values in markers:
    rule = re.match(r"Ant\.([a-z])(?:_(\w+))?", category)
    ratio = values.get(RATIO_OF.get(rule.group(2) or "", ""), None)
    fails = not (rule.group(1) == "b" and ratio is not None and ratio <= args.ratio)
    layer_ratios = tuple(sorted((name, value) for name, value in values.items() if name.endswith("_ratio")))
    key = layer_ratios or (category, polygon.to_s())
    net = nets.setdefault(key, {"rules": [], "ratio": 0.0, "fails": False, "gates": set(), "box": polygon.bbox()})
    net["rules"].append(category)
    net["ratio"] = max(net["ratio"], ratio or 0.0)
    net["fails"] = net["fails"] or fails
    net["gates"].add(polygon.to_s())

rows = []
for net in nets.values():
    box = net["box"]
    rows.append((net["rules"][0] + ("" if len(net["rules"]) == 1 else f" (+{len(net['rules']) - 1})"),
                 f"{net['ratio']:.1f}" if net["ratio"] else "-", "FAILS" if net["fails"] else "stands",
                 len(net["gates"]), f"({box.center().x:.2f}, {box.center().y:.2f})", instance_at(box)))
failed = sum(1 for net in nets.values() if net["fails"])

with open(args.report, "w") as report:
    report.write(f"Strict antenna deck on {args.gds}\n")
    report.write(f"{len(markers)} markers on {len(nets)} nets: {failed} fail, {len(nets) - failed} stand "
                 f"(metal ratio up to {args.ratio:g})\n")
    if rows:
        report.write(f"\n{'first rule':<22} {'ratio':>8} {'verdict':<7} {'gates':>5} {'gate at (um)':<22} instance\n")
        for row in sorted(rows):
            report.write(f"{row[0]:<22} {row[1]:>8} {row[2]:<7} {row[3]:>5} {row[4]:<22} {row[5]}\n")
with open(args.report) as report:
    print(report.read(), end="")
if failed:
    sys.exit(f"Strict antenna: {failed} nets over the limits")
print("Strict antenna: passed")
