#!/usr/bin/env python3
import re
import sys
import traceback
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

CLAMP_CELLS = {"sg13g2_and2_1": 0, "sg13g2_or2_1": 1}    # value while clamped
ISOLATE_REGISTER = re.compile(r"u_aon\.u_seq\.isolate(\$.*|_reg)?$")
SHOWN = 10


def switched(instance):
    return instance is not None and instance.name.startswith("u_sw.")


def clamp(instance):
    return instance is not None and instance.name.startswith("u_aon.u_clamp_") and instance.cell.name in CLAMP_CELLS


def outputs(instance):
    return [pin for pin in instance.cell.pins if instance.cell.direction(pin) == "output"]


def flow_buffer(instance):
    # Buffers and inverters that the flow adds carry no module prefix, so the net is followed
    # through them to the cells that it finally reaches.
    inputs = [pin for pin in instance.cell.pins if instance.cell.direction(pin) == "input"]
    return (not instance.name.startswith(("u_sw.", "u_aon.")) and len(inputs) == 1
            and len(outputs(instance)) == 1 and not instance.cell.state)


def reached(net):
    # Loads outside u_sw that a switched net reaches, other than clamp inputs and cells that pass nothing on.
    found, stack, seen, followed = [], [net], set(), 0
    while stack:
        current = stack.pop()
        if current.name in seen:
            continue
        seen.add(current.name)
        for load, pin in current.loads:
            if switched(load) or clamp(load) and pin == "A" or load is not None and not outputs(load):
                continue
            if load is not None and flow_buffer(load):
                followed += 1
                stack.append(load.pins[outputs(load)[0]])
            else:
                found.append((load, pin))
    return found, followed


def constant(design, net):
    source, pin = design.driver(net)
    if source is None:
        return pin is not None and pin.startswith("1'b")
    return len(source.cell.pins) == 1


def describe(instance, pin):
    return f"port {pin}" if instance is None else f"{instance.name}/{pin}"


def enable_cone(design, net):
    # Walk back from a clamp enable through combinational cells to registers, ports and constants.
    cells, sources, stack, seen = [], set(), [net], set()
    while stack:
        current = stack.pop()
        if current.name in seen:
            continue
        seen.add(current.name)
        instance, pin = design.driver(current)
        if instance is None or instance.cell.state or instance.cell.memory:
            sources.add((instance, pin, current.name))
            continue
        cells.append((instance, pin))
        for input_pin, input_net in instance.pins.items():
            if instance.cell.direction(input_pin) == "input":
                stack.append(input_net)
    return cells, sources


def enable_value(design, net, stored, test_mode, memo):
    # stored is the isolate register's state bit, whatever polarity synthesis gave it.
    instance, pin = design.driver(net)
    if net.name in memo:
        return memo[net.name]
    if instance is None:
        value = {"test_mode": test_mode, "1'b0": 0, "1'b1": 1}[pin]
    elif instance.cell.state:
        value = 1 - stored if pin.endswith("_N") else stored
    else:
        inputs = {name: enable_value(design, input_net, stored, test_mode, memo)
                  for name, input_net in instance.pins.items() if instance.cell.direction(name) == "input"}
        value = netlist.evaluate(instance.cell.functions[pin], inputs)
    memo[net.name] = value
    return value


def read_supplies(path, design):
    # One line per instance of the layout: its name and the net on its power pin.
    supplies = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or fields[1] not in ("VDD", "VDD_SW", "none"):
            raise ValueError(f"{path}:{number}: unread line {line!r}")
        supplies[fields[0]] = fields[1]
    missing = [instance.name for instance in design.instances if instance.name not in supplies]
    if missing:
        raise ValueError(f"{len(missing)} instances have no supply in {path}, such as {missing[0]}")
    return supplies


def supply_faults(design, supplies):
    # Every input that a VDD_SW cell drives must sit on a VDD_SW cell or a clamp's data input, since an
    # always-on input would float while the domain is off. Clamps themselves must be always-on.
    faults = []
    for net in design.nets.values():
        instance, pin = design.driver(net)
        if instance is None or supplies[instance.name] != "VDD_SW":
            continue
        for load, load_pin in net.loads:
            if load is None:
                faults.append(f"{net.name} from {instance.name}/{pin} to port {load_pin}")
            elif supplies[load.name] != "VDD_SW" and not (clamp(load) and load_pin == "A") and outputs(load):
                faults.append(f"{net.name} from {instance.name}/{pin} to {load.name}/{load_pin} on "
                              f"{supplies[load.name]}")
    for instance in design.instances:
        if clamp(instance) and supplies[instance.name] != "VDD":
            faults.append(f"clamp {instance.name} on {supplies[instance.name]}")
    return faults


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: check_isolation.py NETLIST [SUPPLIES]")
    design = netlist.Netlist(sys.argv[1])
    supplies = read_supplies(sys.argv[2], design) if len(sys.argv) == 3 else None

    # NETS LEAVING THE SWITCHED DOMAIN
    offenders = []
    leaving = 0
    buffers = 0
    for net in design.nets.values():
        instance, pin = design.driver(net)
        if not switched(instance):
            continue
        if any(not switched(load) for load, _ in net.loads):
            leaving += 1
        bad, followed = reached(net)
        buffers += followed
        if bad:
            offenders.append((net, instance, pin, bad))

    # CLAMP ENABLES
    clamps = [instance for instance in design.instances if clamp(instance)]
    enable_faults = []
    idle = 0
    for instance in clamps:
        if "A" not in instance.pins:
            enable_faults.append(f"{instance.name}: input A unconnected")
            continue
        idle += constant(design, instance.pins["A"])
        enable = instance.pins.get("B")
        if enable is None:
            enable_faults.append(f"{instance.name}: enable B unconnected")
            continue
        cells, sources = enable_cone(design, enable)
        names = set()
        for source, pin, _ in sources:
            if source is None and pin == "test_mode":
                names.add("test_mode")
            elif source is not None and ISOLATE_REGISTER.match(source.name):
                names.add("isolate")
            else:
                names.add(pin if source is None else describe(source, pin))
        if names != {"isolate", "test_mode"} or any(switched(cell) for cell, _ in cells):
            enable_faults.append(f"{instance.name}: enable comes from {', '.join(sorted(names))}")
            continue
        # The isolate register resets to 1 (clamps asserted), so its reset state must clamp in
        # functional mode, and test mode must open the clamp.
        register = next(source for source, _, _ in sources if source is not None)
        reset_state = 0 if "RESET_B" in register.cell.pins else 1
        clamped = CLAMP_CELLS[instance.cell.name]
        if (enable_value(design, enable, reset_state, 0, {}) != clamped
                or enable_value(design, enable, reset_state, 1, {}) != 1 - clamped
                or enable_value(design, enable, 1 - reset_state, 1, {}) != 1 - clamped):
            enable_faults.append(f"{instance.name}: enable does not clamp while isolate is set or does not open "
                                 "in test mode")

    # REPORT
    if not clamps:
        enable_faults.append("no clamp cell found under u_aon.u_clamp_*")
    print(f"switched-domain nets leaving u_sw: {leaving}, clamp cells: {len(clamps)} ({idle} on a constant), "
          f"flow buffers followed: {buffers}")
    for net, instance, pin, bad in offenders[:SHOWN]:
        loads = ", ".join(describe(load, load_pin) for load, load_pin in bad[:4])
        print(f"  unclamped net {net.name} from {instance.name}/{pin} to {loads}")
    for fault in enable_faults[:SHOWN]:
        print(f"  clamp {fault}")
    powered = []
    if supplies is not None:
        powered = supply_faults(design, supplies)
        switched_cells = sum(1 for instance in design.instances if supplies[instance.name] == "VDD_SW")
        print(f"cells on VDD_SW: {switched_cells}, inputs driven from VDD_SW outside it and its clamps: "
              f"{len(powered)} ({sys.argv[2]})")
        for fault in powered[:SHOWN]:
            print(f"  supply {fault}")
    ok = not offenders and not enable_faults and not powered
    supply_text = "" if supplies is None else f", {len(powered)} switched-supply outputs reach other supplies"
    print(f"{'PASS' if ok else 'FAIL'} isolation: {len(offenders)} unclamped nets leave u_sw, "
          f"{len(enable_faults)} clamp enables not from the sequencer's isolate register{supply_text} ({sys.argv[1]})")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print(f"FAIL isolation: the check could not run on {sys.argv[1:] or 'no netlist'}")
        sys.exit(1)
