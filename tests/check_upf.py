#!/usr/bin/env python3
"""Reads a UPF against the flat netlist that it is delivered with.

usage: check_upf.py UPF NETLIST SUPPLIES

Every command and option must be one that this reader knows, every element, signal and isolation instance must
match the netlist, PD_SW must hold exactly the instances that the layout powers from VDD_SW, and every net that
leaves PD_SW must pass one of the strategy's instances, so that no tool inserts isolation of its own.
"""
import re
import sys
import traceback
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

CLAMP_CELLS = {"sg13g2_and2_1": "0", "sg13g2_or2_1": "1"}
FLAGS = {"-include_scope", "-update"}
OPTIONS = {
    "upf_version": set(),
    "create_supply_port": set(),
    "create_supply_net": set(),
    "connect_supply_net": {"-ports"},
    "create_supply_set": {"-function"},
    "create_power_domain": {"-elements", "-supply", "-include_scope", "-update"},
    "add_power_state": {"-state"},
    "set_isolation": {"-domain", "-applies_to", "-clamp_value", "-isolation_supply", "-isolation_signal",
                      "-isolation_sense", "-location", "-instance", "-update"},
    "use_interface_cell": {"-strategy", "-domain", "-lib_cells"},
}
SHOWN = 10


class UpfError(Exception):
    pass


# READER
def words(text, line):
    # Tcl words: braces nest and keep their text, quotes group, backslash-newline joins lines.
    result, position = [], 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth, start = 0, position
            while position < len(text):
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
                if depth == 0:
                    break
            if depth:
                raise UpfError(f"line {line}: unbalanced braces")
            result.append(text[start + 1:position - 1])
        elif text[position] == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise UpfError(f"line {line}: unbalanced quotes")
            result.append(text[position + 1:end])
            position = end + 1
        else:
            match = re.compile(r"\S+").match(text, position)
            if "[" in match.group() or "$" in match.group():
                raise UpfError(f"line {line}: command substitution or variable in {match.group()!r} is not read")
            result.append(match.group())
            position = match.end()
    return result


def commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    result, pending, depth, start = [], [], 0, 0
    for number, line in enumerate(text.split("\n"), 1):
        if not pending and line.strip().startswith("#"):
            continue
        if not pending:
            start = number
        pending.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            command = "\n".join(pending)
            if command.strip():
                result.append((start, words(command, start)))
            pending = []
    if pending:
        raise UpfError(f"line {start}: command not closed at the end of the file")
    return result


def options(line, name, arguments):
    known = OPTIONS.get(name)
    if known is None:
        raise UpfError(f"line {line}: command {name} is not read")
    values, positional, index = {}, [], 0
    while index < len(arguments):
        word = arguments[index]
        if re.fullmatch(r"-[a-z_]+", word):
            if word not in known:
                raise UpfError(f"line {line}: {name} option {word} is not read")
            if word in FLAGS:
                values[word] = True
                index += 1
                continue
            if index + 1 >= len(arguments):
                raise UpfError(f"line {line}: {name} {word} has no value")
            values.setdefault(word, []).append(arguments[index + 1])
            index += 2
        else:
            positional.append(word)
            index += 1
    return values, positional


def listed(value):
    return words(value, 0)


# CHECK
def enable_source(design, net, signal):
    # Follows a clamp's enable back through buffers and inverters; returns the inversions to the signal, or None.
    inversions, seen = 0, set()
    while net.name != signal:
        if net.name in seen:
            return None
        seen.add(net.name)
        instance, pin = design.driver(net)
        if instance is None or instance.cell.state or instance.cell.memory:
            return None
        inputs = [name for name in instance.cell.pins if instance.cell.direction(name) == "input"]
        if len(inputs) != 1:
            return None
        function = instance.cell.functions.get(pin, "")
        inversions += function.strip().startswith("!")
        net = instance.pins[inputs[0]]
    return inversions


def check(upf, design, supplies):
    faults = []
    domains, strategies, supply_ports = {}, {}, set()
    for line, command in commands(upf):
        name, arguments = command[0], command[1:]
        values, positional = options(line, name, arguments)
        if name == "create_supply_port":
            supply_ports.update(positional)
        elif name == "create_power_domain":
            domain = domains.setdefault(positional[0], {"elements": [], "include_scope": False})
            domain["include_scope"] |= values.get("-include_scope", False)
            for value in values.get("-elements", []):
                domain["elements"] += listed(value)
        elif name == "set_isolation":
            strategy = strategies.setdefault(positional[0], {"instances": [], "signal": None, "line": line})
            for key in ("-domain", "-clamp_value", "-isolation_sense", "-applies_to", "-location"):
                if key in values:
                    strategy[key] = values[key][-1]
            if "-isolation_signal" in values:
                strategy["signal"] = values["-isolation_signal"][-1]
            for value in values.get("-instance", []):
                for pair in listed(value):
                    strategy["instances"].append(listed(pair))
        elif name == "use_interface_cell":
            faults.append(f"line {line}: use_interface_cell {' '.join(positional)} asks for new isolation cells "
                          f"of {' '.join(values.get('-lib_cells', ['?']))}")

    # ELEMENTS
    instances = {instance.name: instance for instance in design.instances}
    for domain_name, domain in domains.items():
        unknown = [element for element in domain["elements"] if element not in instances]
        for element in unknown[:SHOWN]:
            faults.append(f"{domain_name}: element {element} matches no instance of the netlist")
        if len(unknown) > SHOWN:
            faults.append(f"{domain_name}: {len(unknown) - SHOWN} more elements match nothing")
    switched = {name for name, instance in instances.items() if supplies.get(name) == "VDD_SW"}
    if "PD_SW" not in domains:
        faults.append("no power domain PD_SW")
        elements = set()
    else:
        elements = set(domains["PD_SW"]["elements"])
        left_out = sorted(switched - elements)
        extra = sorted(elements & set(instances) - switched)
        if left_out:
            faults.append(f"PD_SW: {len(left_out)} instances on VDD_SW are not elements, such as {left_out[0]}")
        if extra:
            faults.append(f"PD_SW: {len(extra)} elements are not on VDD_SW, such as {extra[0]}")
    if not any(domain["include_scope"] for domain in domains.values()):
        faults.append("no domain includes the top scope")

    # ISOLATION
    covered = set()
    if not strategies:
        faults.append("no isolation strategy")
    for strategy_name, strategy in strategies.items():
        where = f"set_isolation {strategy_name} (line {strategy['line']})"
        signal = strategy["signal"]
        if strategy.get("-domain") != "PD_SW":
            faults.append(f"{where}: domain {strategy.get('-domain')}, not PD_SW")
        if strategy.get("-applies_to") != "outputs":
            faults.append(f"{where}: applies to {strategy.get('-applies_to')}, not outputs")
        if signal is None or signal not in design.nets:
            faults.append(f"{where}: isolation signal {signal} matches no net of the netlist")
            signal = None
        if not strategy["instances"]:
            faults.append(f"{where}: no -instance, so a tool would insert isolation cells of its own")
        sense = strategy.get("-isolation_sense", "high")
        for pair in strategy["instances"]:
            if len(pair) != 2:
                faults.append(f"{where}: instance entry {pair} is not an instance and a net")
                continue
            instance_name, net_name = pair
            instance = instances.get(instance_name)
            if instance is None:
                faults.append(f"{where}: isolation instance {instance_name} matches no instance of the netlist")
                continue
            if instance.cell.name not in CLAMP_CELLS or CLAMP_CELLS[instance.cell.name] != strategy.get("-clamp_value"):
                faults.append(f"{where}: {instance_name} is a {instance.cell.name}, which does not clamp to "
                              f"{strategy.get('-clamp_value')}")
                continue
            data, enable = instance.pins.get("A"), instance.pins.get("B")
            if data is None or data.name != net_name:
                faults.append(f"{where}: {instance_name} does not isolate {net_name} (its A is "
                              f"{data.name if data else 'unconnected'})")
                continue
            covered.add((instance_name, "A"))
            if signal is None or enable is None:
                continue
            inversions = enable_source(design, enable, signal)
            # An AND clamp closes on a low B, an OR clamp on a high B.
            closes_high = (inversions % 2 == 1) == (instance.cell.name == "sg13g2_and2_1") if inversions is not None else None
            if inversions is None:
                faults.append(f"{where}: the enable of {instance_name} does not come from {signal}")
            elif closes_high != (sense == "high"):
                faults.append(f"{where}: {instance_name} closes with {signal} {'high' if closes_high else 'low'}, "
                              f"not {sense}")

    # CROSSINGS
    # A net from a PD_SW element to an input outside PD_SW must end on a listed isolation instance.
    crossings, uncovered = 0, []
    for net in design.nets.values():
        driver, pin = design.driver(net)
        if driver is None or driver.name not in elements:
            continue
        for load, load_pin in net.loads:
            # Antenna diodes and other cells without an output pass nothing on.
            if load is not None and (load.name in elements or load.cell.direction(load_pin) != "input"
                                     or not any(load.cell.direction(pin) == "output" for pin in load.cell.pins)):
                continue
            crossings += 1
            if load is None or (load.name, load_pin) not in covered:
                uncovered.append(f"{net.name} from {driver.name}/{pin} to "
                                 f"{'port ' + load_pin if load is None else load.name + '/' + load_pin}")
    for text in uncovered[:SHOWN]:
        faults.append(f"net {text} leaves PD_SW without a listed isolation instance")
    if len(uncovered) > SHOWN:
        faults.append(f"{len(uncovered) - SHOWN} more nets leave PD_SW without a listed isolation instance")
    if not crossings and elements:
        faults.append("no net leaves PD_SW, so the netlist or the element list is not the layout's")
    return faults, len(elements), crossings, len(covered)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_upf.py UPF NETLIST SUPPLIES")
    upf, netlist_path, supplies_path = sys.argv[1:]
    try:
        design = netlist.Netlist(netlist_path)
        supplies = {}
        for number, line in enumerate(Path(supplies_path).read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 2:
                raise UpfError(f"{supplies_path}:{number}: unread line {line!r}")
            supplies[fields[0]] = fields[1]
        faults, elements, crossings, clamps = check(upf, design, supplies)
    except (UpfError, netlist.NetlistError, OSError) as error:
        print(f"FAIL {upf}: {error}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print(f"FAIL {upf}: the check crashed")
        sys.exit(1)
    print(f"{upf}: PD_SW {elements} elements, {crossings} inputs reached from PD_SW outside it, {clamps} isolation "
          "instances")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS {upf} fits {netlist_path}")


if __name__ == "__main__":
    main()
