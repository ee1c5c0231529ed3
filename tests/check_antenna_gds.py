#!/usr/bin/env python3
"""Reads the marker database of the strict antenna deck (Makefile, check-antenna-gds) and fails on any marker.

Usage: check_antenna_gds.py REPORT.lyrdb KLAYOUT.log [CENTRES.txt]

Exit status 1 means markers, 2 a report or log that can't be read. With CENTRES.txt, the centre of each marker is
written there in um, one "x y" line each, for the flow's antenna stage (flow/antenna.tcl).

The deck is the kit's antenna deck, changed at run time so that a diffusion or a diode protects a gate only on the
layers on which it is already joined to that gate. Every rule of the deck must appear as a category of the report,
so that a deck that stopped early or a report of another deck fails. With the layout's DEF, each marker is named by
the instances whose outline holds its centre (an SRAM for a gate inside it).
"""
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS]
         + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS])
SHOWN = 40
NUMBER = r"-?\d+(?:\.\d+)?"


def fail(message, status=2):
    print(f"FAIL {message}")
    sys.exit(status)


def marker_box(text):
    # Markers are polygons, boxes or edge pairs: their bounding box from every coordinate pair in the value.
    pairs = [(float(x), float(y)) for x, y in re.findall(rf"({NUMBER}),({NUMBER})", text)]
    if not pairs:
        return None
    xs = [x for x, _ in pairs]
    ys = [y for _, y in pairs]
    return min(xs), min(ys), max(xs), max(ys)


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: check_antenna_gds.py REPORT.lyrdb KLAYOUT.log [CENTRES.txt]")
    report_path, log_path = sys.argv[1:3]
    try:
        log = open(log_path).read()
    except OSError as error:
        fail(f"no deck log: {error}")
    if re.search(r"^ERROR|^\S*Error|Traceback", log, re.M):
        fail(f"the deck reported an error in {log_path}")
    try:
        root = ET.parse(report_path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report {report_path} can't be read: {error}")

    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            categories[name.strip("'")] = category.findtext("description") or ""
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"report lacks {len(missing)} of the deck's {len(RULES)} rules ({', '.join(missing[:6])}): the deck did not finish")

    markers = []
    items = root.find("items")
    if items is None:
        fail("report has no items section")
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = [value.text or "" for value in item.iter("value")]
        if rule not in categories:
            fail(f"marker of an unknown rule '{rule}'")
        box = None
        for value in values:
            box = box or marker_box(value)
        markers.append((rule, cell, box, values))

    counts = {}
    for rule, *_ in markers:
        counts[rule] = counts.get(rule, 0) + 1
    print(f"strict antenna deck: {len(RULES)} rules read, {len(markers)} markers")
    for rule in RULES:
        if counts.get(rule):
            print(f"  {rule}: {counts[rule]}")
    for rule, cell, box, values in markers[:SHOWN]:
        where = "no coordinates" if box is None else "x %.2f-%.2f y %.2f-%.2f um" % (box[0], box[2], box[1], box[3])
        extra = [value for value in values if not marker_box(value)]
        print(f"MARKER {rule} in {cell}: {where} {' '.join(extra)}".rstrip())
    if len(markers) > SHOWN:
        print(f"... and {len(markers) - SHOWN} more")
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as file:
            for rule, cell, box, values in markers:
                if box is None or cell != root.findtext("top-cell"):
                    fail(f"marker of {rule} in {cell} has no coordinates in the top cell")
                file.write("%.3f %.3f\n" % ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    if markers:
        fail(f"{len(markers)} antenna markers in the GDS", 1)
    print("PASS no antenna marker in the GDS")


if __name__ == "__main__":
    main()
