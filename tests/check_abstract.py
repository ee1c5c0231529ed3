#!/usr/bin/env python3
import re
import sys
import tomllib
import traceback
from pathlib import Path

SUPPLIES = {"VDD": "POWER", "VDD_SW": "POWER", "VSS": "GROUND"}
TAPS_PER_RAIL = 5
TAP_LAYER = "TopMetal1"
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"

# LEF STATEMENTS
# Only the statements that an abstract of this block holds. Anything else is a fault, not a pass.
HEADER = re.compile(r'(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+"|DATABASE MICRONS \d+|FOREIGN \S+ \S+ \S+'
                    r'|CLASS BLOCK|SYMMETRY( (X|Y|R90))+|ORIGIN \S+ \S+) ;')
SIZE = re.compile(r"SIZE (\S+) BY (\S+) ;")
DIRECTION = re.compile(r"DIRECTION (INPUT|OUTPUT|INOUT) ;")
USE = re.compile(r"USE (SIGNAL|CLOCK|POWER|GROUND) ;")
LAYER = re.compile(r"LAYER (\S+) ;")
RECT = re.compile(r"RECT (\S+) (\S+) (\S+) (\S+) ;")


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.ports = []         # each a list of (layer, x0, y0, x1, y1)


def read_lef(path):
    pins, obstructions, size, macro = {}, {}, None, None
    pin, shapes, layer, state = None, None, None, "library"
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = " ".join(raw.split())
        where = f"{path}:{number}"
        if not line or line.startswith("#"):
            continue
        if state == "library":
            if line == "UNITS":
                state = "units"
            elif line.startswith("MACRO ") and macro is None:
                macro = line.split(" ", 1)[1]
                state = "macro"
            elif line == "END LIBRARY":
                state = "done"
            elif not HEADER.fullmatch(line):
                raise ValueError(f"{where}: unread line {raw!r}")
        elif state == "units":
            if line == "END UNITS":
                state = "library"
            elif not HEADER.fullmatch(line):
                raise ValueError(f"{where}: unread line {raw!r}")
        elif state == "macro":
            if line.startswith("PIN "):
                pin = Pin(line.split(" ", 1)[1])
                if pin.name in pins:
                    raise ValueError(f"{where}: pin {pin.name} twice")
                pins[pin.name] = pin
                state = "pin"
            elif line == "OBS":
                state, layer = "obstruction", None
            elif line == f"END {macro}":
                state = "library"
            elif SIZE.fullmatch(line):
                size = tuple(float(value) for value in SIZE.fullmatch(line).groups())
            elif not HEADER.fullmatch(line):
                raise ValueError(f"{where}: unread line {raw!r}")
        elif state == "pin":
            if DIRECTION.fullmatch(line):
                pin.direction = DIRECTION.fullmatch(line).group(1)
            elif USE.fullmatch(line):
                pin.use = USE.fullmatch(line).group(1)
            elif line == "PORT":
                shapes, layer, state = [], None, "port"
            elif line == f"END {pin.name}":
                state = "macro"
            elif line != "SHAPE ABUTMENT ;":
                raise ValueError(f"{where}: unread line {raw!r}")
        elif state == "port":
            if LAYER.fullmatch(line):
                layer = LAYER.fullmatch(line).group(1)
            elif RECT.fullmatch(line) and layer:
                shapes.append((layer, *(float(value) for value in RECT.fullmatch(line).groups())))
            elif line == "END":
                pin.ports.append(shapes)
                state = "pin"
            else:
                raise ValueError(f"{where}: unread line {raw!r}")
        elif state == "obstruction":
            if LAYER.fullmatch(line):
                layer = LAYER.fullmatch(line).group(1)
                obstructions.setdefault(layer, [])
            elif RECT.fullmatch(line) and layer:
                obstructions[layer].append(tuple(float(value) for value in RECT.fullmatch(line).groups()))
            elif line == "END":
                state = "macro"
            else:
                raise ValueError(f"{where}: unread line {raw!r}")
        else:
            raise ValueError(f"{where}: text after END LIBRARY")
    if state != "done":
        raise ValueError(f"{path}: ends inside {state}, without END LIBRARY")
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return macro, pins, obstructions, size


def read_ports(path):
    # Port bits of the netlist's first module, from its declarations.
    text = Path(path).read_text()
    module = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path}: no module")
    listed = [name.strip() for name in module.group(2).split(",")]
    ports = {}
    declared = set()
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)\s*;"
    for direction, msb, lsb, name in re.findall(pattern, module.group(3), re.M):
        declared.add(name)
        if msb == "":
            ports[name] = direction.upper()
            continue
        low, high = sorted((int(msb), int(lsb)))
        for bit in range(low, high + 1):
            ports[f"{name}[{bit}]"] = direction.upper()
    if set(listed) != declared:
        raise ValueError(f"{path}: ports without a declaration: {sorted(set(listed) - declared)}")
    return module.group(1), ports


def read_pin_order(path):
    rows = Path(path).read_text().splitlines()
    if not rows or rows[0] != "edge,interface,pin":
        raise ValueError(f"{path}: first line is not edge,interface,pin")
    order = []
    for number, row in enumerate(rows[1:], 2):
        fields = row.split(",")
        if len(fields) != 3 or fields[0] not in ("south", "west", "north", "east") or not fields[2]:
            raise ValueError(f"{path}:{number}: unread line {row!r}")
        order.append((fields[0], fields[2]))
    return order


def read_taps(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    taps = {}
    for rail in SUPPLIES:
        taps[rail] = []
        for tap in sources[rail]:
            layer, x, y = tap
            taps[rail].append((layer, float(x), float(y)))
    return taps


def pin_layers():
    text = SETTINGS.read_text()
    layers = {}
    for edge in ("south", "west"):
        match = re.search(rf"^set pin_layer_{edge} (\w+)", text, re.M)
        if not match:
            raise ValueError(f"{SETTINGS}: no pin_layer_{edge}")
        layers[edge] = match.group(1)
    return layers


def on_edge(shape, edge, size):
    layer, x0, y0, x1, y1 = shape
    return {"south": y0 == 0, "west": x0 == 0, "north": y1 == size[1], "east": x1 == size[0]}[edge]


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: check_abstract.py LEF NETLIST PIN_ORDER [TOML]")
    lef, netlist, pin_order = sys.argv[1:4]
    config = sys.argv[4] if len(sys.argv) == 5 else "signoff/bte.common.toml"
    macro, pins, obstructions, size = read_lef(lef)
    module, ports = read_ports(netlist)
    order = read_pin_order(pin_order)
    taps = read_taps(config)
    layers = pin_layers()
    faults = [] if macro == module else [f"macro {macro}: the netlist's module is {module}"]

    # SUPPLY PINS
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"supply pin {name}: missing")
            continue
        if pin.use != use:
            faults.append(f"supply pin {name}: USE {pin.use}, not {use}")
        if len(taps[name]) != TAPS_PER_RAIL:
            faults.append(f"supply pin {name}: {len(taps[name])} taps in {config}, not {TAPS_PER_RAIL}")
        shapes = [shape for port in pin.ports for shape in port]
        for layer, x, y in taps[name]:
            if layer != TAP_LAYER or not any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                                             for shape in shapes):
                faults.append(f"supply pin {name}: no {layer} shape at the tap {x:.3f} {y:.3f}")
        for shape in shapes:
            if not any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                       for layer, x, y in taps[name]):
                faults.append(f"supply pin {name}: {shape[0]} shape {shape[1:]} holds no tap")
    for name, pin in pins.items():
        if pin.use in ("POWER", "GROUND") and name not in SUPPLIES:
            faults.append(f"supply pin {name}: not one of {', '.join(SUPPLIES)}")

    # SIGNAL PINS
    signals = {name: pin for name, pin in pins.items() if name not in SUPPLIES and pin.use not in ("POWER", "GROUND")}
    netlist_signals = {name: direction for name, direction in ports.items() if name not in SUPPLIES}
    for name in sorted(set(netlist_signals) - set(signals)):
        faults.append(f"signal pin {name}: in {netlist} but not in the abstract")
    for name in sorted(set(signals) - set(netlist_signals)):
        faults.append(f"signal pin {name}: in the abstract but not in {netlist}")
    ordered = [name for _, name in order]
    for name in sorted(set(netlist_signals) - set(ordered)):
        faults.append(f"signal pin {name}: not in {pin_order}")
    for name in sorted(set(ordered) - set(netlist_signals)):
        faults.append(f"signal pin {name}: in {pin_order} but not in {netlist}")

    # EDGES, LAYERS AND ORDER
    # South and north run west to east, west and east run south to north, as the pin-order file lists them.
    positions = {}
    for edge, name in order:
        pin = signals.get(name)
        if pin is None:
            continue
        if pin.direction != netlist_signals.get(name, pin.direction):
            faults.append(f"signal pin {name}: DIRECTION {pin.direction}, netlist {netlist_signals[name]}")
        shapes = [shape for port in pin.ports for shape in port]
        placed = [shape for shape in shapes if on_edge(shape, edge, size) and shape[0] == layers.get(edge, shape[0])]
        if len(shapes) != 1 or not placed:
            faults.append(f"signal pin {name}: {len(shapes)} shapes, {len(placed)} of them on the {edge} edge on "
                          f"{layers.get(edge)}, where it must have one")
            continue
        _, x0, y0, x1, y1 = placed[0]
        positions.setdefault(edge, []).append((name, (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2))
    for edge, placed in positions.items():
        for (before, first), (after, second) in zip(placed, placed[1:]):
            if second <= first:
                faults.append(f"pin order on the {edge} edge: {after} at {second:.3f} comes before {before} at {first:.3f}")

    # OBSTRUCTIONS
    for layer in OBSTRUCTED:
        if not obstructions.get(layer):
            faults.append(f"obstruction: none on {layer}")

    for fault in faults:
        print(f"FAIL {fault}")
    supply_count = sum(1 for name in SUPPLIES if name in pins)
    summary = (f"{supply_count} supply pins with {sum(len(rail) for rail in taps.values())} taps, {len(signals)} signal pins "
               f"against {len(netlist_signals)} ports of {module}, {len(ordered)} in the pin order")
    print(f"{'PASS' if not faults else 'FAIL'} abstract: {len(faults)} faults, {summary} ({lef})")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print(f"FAIL abstract: the check could not run on {sys.argv[1:] or 'no abstract'}")
        sys.exit(1)
