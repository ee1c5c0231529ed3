#!/usr/bin/env python3
"""Counts the placed cells of a netlist written by the flow (fill left out) by kind, for the specification's cell
breakdown, and prints their total area from the standard-cell LEF.

Usage: count_cells.py NETLIST.v CELL.lef

Kinds are taken first by master (SRAMs apart, tie cells, antenna diodes, flops) and then by the name prefix that
each flow step gives its cells; what is left is logic, clock gates (sg13g2_slgcp_1, sg13g2_lgcp_1) and clamps among
it. The script fails on an instance line that it cannot read.
"""
import re
import sys

CLOCK_PREFIXES = ("clkbuf_", "clkroot", "clkpad", "clkport", "clksram_", "clksplit_", "clkgate_", "clkspan_", "clktrim",
                  "clktrunk")
REPAIR_PREFIXES = ("fanout", "wire", "load_slew", "max_length", "max_cap", "rebuffer", "split", "weak_")
KINDS = ["logic gates", "flops", "tie cells", "clock tree buffers", "repair buffers", "hold buffers", "port buffers",
         "antenna diodes at the SRAMs", "other antenna diodes"]


def kind_of(master, name):
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie cells"
    if master == "sg13g2_antennanp":
        return "antenna diodes at the SRAMs" if name.startswith("sram_diode_") else "other antenna diodes"
    if re.match(r"sg13g2_s?dfr", master):
        return "flops"
    if name.startswith(CLOCK_PREFIXES):
        return "clock tree buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    return "logic gates"


def main(netlist, lef):
    sizes = {}
    master = None
    for line in open(lef):
        match = re.match(r"MACRO (\S+)", line)
        if match:
            master = match.group(1)
        match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
        if match and master:
            sizes[master] = float(match.group(1)) * float(match.group(2))
    counts = {kind: 0 for kind in KINDS}
    area = 0.0
    gates = srams = 0
    for line in open(netlist):
        if not re.match(r"\s*(sg13g2_|RM_IHPSG13_)", line):
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\(", line)
        if not match:
            sys.exit(f"FAIL unread instance line: {line.strip()}")
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master.startswith("RM_IHPSG13_"):
            srams += 1
            continue
        if master not in sizes:
            sys.exit(f"FAIL {master} has no SIZE in {lef}")
        kind = kind_of(master, name)
        counts[kind] += 1
        area += sizes[master]
        gates += master in ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
    for kind in KINDS:
        print(f"{kind:32s} {counts[kind]:7,d}")
    print(f"{'total':32s} {sum(counts.values()):7,d}  ({area:,.0f} um2)")
    print(f"clock gates {gates}, SRAMs {srams} (not counted)")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: count_cells.py NETLIST.v CELL.lef")
    main(*sys.argv[1:])
