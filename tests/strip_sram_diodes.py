#!/usr/bin/env python3
"""Writes a copy of the block's GDS without the diodes that the flow puts at the SRAMs, as the bad input of the
self-test of check-antenna-gds (Makefile).

Usage: strip_sram_diodes.py FINAL.def FINAL.gds OUT.gds

The diodes are the DEF's components named sram_diode_*. Each is found in the GDS as the instance of its master in
the top cell whose placed outline (the cell's prBoundary box, 189/4) has the component's placement point as its
lower left corner. The script fails when the DEF names none,
or when any of them has no instance in the GDS.
"""
import re
import sys

import klayout.db as db


def diodes_of(def_path):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"FAIL {def_path}: no UNITS line or COMPONENTS section")
    found = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(sram_diode_\d+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, master, x, y = match.groups()
            found[(master, int(x) / int(units.group(1)), int(y) / int(units.group(1)))] = name
    return found


def main(def_path, gds_path, out_path):
    diodes = diodes_of(def_path)
    if not diodes:
        sys.exit(f"FAIL {def_path} names no sram_diode_* component")
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    boundary = layout.find_layer(189, 4)
    if boundary is None:
        sys.exit(f"FAIL {gds_path} has no prBoundary layer")
    masters = {master for master, _, _ in diodes}
    outlines = {}
    for cell in layout.each_cell():
        if cell.name in masters:
            outlines[cell.name] = cell.dbbox_per_layer(boundary)
            if outlines[cell.name].empty():
                sys.exit(f"FAIL cell {cell.name} has no prBoundary box")
    doomed = []
    for inst in top.each_inst():
        if inst.cell.name not in outlines:
            continue
        box = outlines[inst.cell.name].transformed(inst.dcplx_trans)
        key = (inst.cell.name, round(box.left, 3), round(box.bottom, 3))
        if key in diodes:
            doomed.append(inst)
            del diodes[key]
    if diodes:
        sys.exit(f"FAIL {len(diodes)} SRAM diodes of the DEF have no instance in {gds_path}, such as {next(iter(diodes.values()))}")
    for inst in doomed:
        inst.delete()
    layout.write(out_path)
    print(f"{out_path}: {len(doomed)} SRAM diodes removed from {gds_path}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: strip_sram_diodes.py FINAL.def FINAL.gds OUT.gds")
    main(*sys.argv[1:])
