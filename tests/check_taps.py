#!/usr/bin/env python3
"""Holds each supply tap to the TopVia2 cuts that its port admits.

usage: check_taps.py ABSTRACT.lef TECH.lef CONFIG.toml LIMITS.toml SIGNOFF_REPORT_FOLDER

A tap's current is what sign-off's IR-drop step feeds in at that source. The cuts are counted from the tap's port in
the abstract by the kit's TopVia2 width, spacing and enclosure. The check fails when a cut would carry more than the
kit's limit at 1.25 times the workload's current, or when sign-off's drop on a rail plus the drop across the cuts of
its worst tap exceeds the IR-drop limit.
"""
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

SUPPLIES = ("VDD", "VDD_SW", "VSS")
CUT = "TopVia2"
LANDING = "TopMetal1"
FULL_LOAD = 1.25             # the specification's margin over full-load power
NEAR_UM = 3.0                # from a tap to the node that sign-off feeds
EDGE_UM = 0.01


class TapError(Exception):
    pass


# KIT RULES
def cut_rules(tech):
    text = Path(tech).read_text()
    match = re.search(rf"^LAYER {CUT}\s*$(.*?)^END {CUT}\s*$", text, re.S | re.M)
    if match is None:
        raise TapError(f"no layer {CUT} in {tech}")
    body = match.group(1)
    rules = {}
    for key, pattern in (("width", r"WIDTH\s+([\d.]+)"), ("spacing", r"SPACING\s+([\d.]+)"),
                         ("enclosure", r"ENCLOSURE BELOW\s+([\d.]+)\s+([\d.]+)"),
                         ("ohms", r"RESISTANCE\s+([\d.]+)"), ("density", r"DCCURRENTDENSITY AVERAGE\s+([\d.]+)")):
        found = re.search(pattern, body)
        if found is None:
            raise TapError(f"{CUT} in {tech} has no {key}")
        rules[key] = max(float(value) for value in found.groups())
    # The limit is read as mA per square micron of cut and, where that gives more, as mA per cut; the lower holds.
    area = rules["width"] ** 2
    rules["cut_ma"] = min(rules["density"] * area, rules["density"])
    return rules


def cuts_along(length, rules):
    room = length - 2 * rules["enclosure"] - rules["width"]
    if room < -1e-9:
        return 0
    return int(math.floor(room / (rules["width"] + rules["spacing"]) + 1e-9)) + 1


# ABSTRACT
def tap_ports(lef):
    text = Path(lef).read_text()
    ports = {}
    for name in SUPPLIES:
        match = re.search(rf"^  PIN {name}\s*$(.*?)^  END {name}\s*$", text, re.S | re.M)
        if match is None:
            raise TapError(f"no pin {name} in {lef}")
        shapes = []
        layer = None
        for line in match.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == LANDING:
                shapes.append(tuple(float(value) for value in words[1:5]))
        ports[name] = shapes
    return ports


# SIGN-OFF REPORTS
def sources(config):
    with open(config, "rb") as handle:
        found = tomllib.load(handle).get("power", {}).get("sources", {})
    result = {}
    for name in SUPPLIES:
        if name not in found:
            raise TapError(f"no sources for {name} in {config}")
        result[name] = [(float(x), float(y)) for layer, x, y in found[name]]
    return result


def limit(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    value = limits.get("limits", {}).get("ir_drop_pct", limits.get("ir_drop_pct"))
    if value is None:
        raise TapError(f"no ir_drop_pct in {path}")
    return float(value)


def tap_currents(folder, name, taps, ports):
    # Sign-off feeds each source into the nodes of the landing layer within the tap's port, or where the port holds
    # none, into the node nearest the tap. No cell draws current on that layer, so the tap's current is the sum over
    # the segments that leave those nodes.
    path = Path(folder) / "ir" / f"{name}.current.csv"
    header = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
              "Node1 Y location", "Current"]
    segments = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != header:
            raise TapError(f"{path}: header is not {','.join(header)}")
        for number, row in enumerate(rows, 2):
            if len(row) != 7:
                raise TapError(f"{path}:{number}: unread line {','.join(row)!r}")
            segments.append(((row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5])),
                             abs(float(row[6])) * 1000.0))
    nodes = {node for segment in segments for node in segment[:2] if node[0] == LANDING}
    currents = []
    for (x, y), (left, bottom, right, top) in zip(taps, ports):
        fed = {node for node in nodes if left - EDGE_UM <= node[1] <= right + EDGE_UM
               and bottom - EDGE_UM <= node[2] <= top + EDGE_UM}
        if not fed:
            near = min(nodes, key=lambda node: math.hypot(node[1] - x, node[2] - y), default=None)
            if near is None or math.hypot(near[1] - x, near[2] - y) > NEAR_UM:
                raise TapError(f"{path}: no {LANDING} node within {NEAR_UM} um of the tap at {x:.3f} {y:.3f}")
            fed = {near}
        currents.append(sum(current for first, second, current in segments if (first in fed) != (second in fed)))
    return currents


def rail_drop(folder, name):
    # Worst drop and supply from the IR-drop step's own report.
    path = Path(folder) / "ir" / f"{name}.log"
    text = path.read_text()
    drop = re.search(r"^Worstcase IR drop\s*:\s*([\d.eE+-]+) V", text, re.M)
    supply = re.search(r"^Supply voltage\s*:\s*([\d.eE+-]+) V", text, re.M)
    power = re.search(r"^Total power\s*:\s*([\d.eE+-]+) W", text, re.M)
    if drop is None or supply is None or power is None:
        raise TapError(f"{path}: no IR report")
    return float(drop.group(1)) * 1000.0, float(supply.group(1)), float(power.group(1)) * 1000.0


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    lef, tech, config, limits, folder = sys.argv[1:]
    failures = 0
    try:
        rules = cut_rules(tech)
        ports = tap_ports(lef)
        taps = sources(config)
        ir_limit = limit(limits)
        print(f"{CUT}: {rules['width']} um cut, {rules['spacing']} um spacing, {rules['enclosure']} um enclosure on "
              f"{LANDING}, {rules['ohms']} ohm, {rules['cut_ma']:.2f} mA a cut; IR-drop limit {ir_limit}%")
        drops = {name: rail_drop(folder, name) for name in SUPPLIES}
        volts = max(supply for _, supply, _ in drops.values())
        if volts <= 0:
            raise TapError("no rail has a supply voltage in the IR reports")
        for name in SUPPLIES:
            drop_mv, _, power_mw = drops[name]
            held = []
            for x, y in taps[name]:
                port = [shape for shape in ports[name] if shape[0] <= x <= shape[2] and shape[1] <= y <= shape[3]]
                if len(port) != 1:
                    raise TapError(f"{name} tap at {x:.3f} {y:.3f}: {len(port)} {LANDING} ports in the abstract hold it")
                held.append(port[0])
            currents = tap_currents(folder, name, taps[name], held)
            # The taps must carry the rail's whole current, or the report was not read as it was meant.
            expected_ma = power_mw / volts
            if abs(sum(currents) - expected_ma) > 0.05 * expected_ma:
                raise TapError(f"{name}: {sum(currents):.2f} mA through the taps, but {power_mw:.2f} mW at {volts:g} V "
                               f"is {expected_ma:.2f} mA")
            print(f"{name}: {power_mw:.2f} mW, {sum(currents):.2f} mA through the taps")
            worst_cut_mv = 0.0
            for (x, y), current_ma, (x0, y0, x1, y1) in zip(taps[name], currents, held):
                cuts = cuts_along(x1 - x0, rules) * cuts_along(y1 - y0, rules)
                per_cut = FULL_LOAD * current_ma / cuts if cuts else math.inf
                cut_mv = current_ma * rules["ohms"] / cuts if cuts else math.inf
                worst_cut_mv = max(worst_cut_mv, cut_mv)
                verdict = "PASS" if per_cut <= rules["cut_ma"] else "FAIL"
                failures += verdict == "FAIL"
                print(f"{verdict} {name} tap at {x:.3f} {y:.3f}: {current_ma:.2f} mA on the workload, {cuts} {CUT} "
                      f"on {x1 - x0:.2f} x {y1 - y0:.2f} um, {per_cut:.2f} mA a cut at {FULL_LOAD} times, "
                      f"{cut_mv:.2f} mV across the cuts")
            total_pct = 100.0 * (drop_mv + worst_cut_mv) / (volts * 1000.0)
            verdict = "PASS" if total_pct <= ir_limit else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {name} drop: {drop_mv:.2f} mV in the block and {worst_cut_mv:.2f} mV across the worst "
                  f"tap's cuts, {total_pct:.2f}% of {volts:g} V against {ir_limit}%")
    except (TapError, OSError, ValueError, KeyError) as error:
        print(f"FAIL taps: {error}")
        return 1
    except Exception as error:
        print(f"FAIL taps: the check crashed ({error!r})")
        return 1
    if failures:
        print(f"FAIL taps: {failures} misses")
        return 1
    print("PASS taps: every tap's cuts carry its current, and the drop across them fits the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
