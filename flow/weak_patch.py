"""Cells of a functional patch, taken from the patched synthesis for the routed database of the frozen design.

usage: weak_patch.py PATCHED_SYNTH_V BASE_FINAL_V LIBERTY OUT_TCL [ADDED_NETS]

The new registers are the patched netlist's flip-flops that the frozen design lacks. A net of the frozen design
changes where the patched netlist drives a net of that name from a new register through logic alone. The patch is
the new registers and the driver cone of every changed net and of every new register's data input, traced back to
nets that the frozen design keeps: outputs of its registers, ports, and named nets outside the changes. Changed
nets that match the pattern ADDED_NETS are not traced: the ECO adds a term to each of them instead. The result is
a Tcl file that flow/weak.tcl reads.
"""
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(sg13g2_s?df|sg13g2_dl|sg13g2_s?lgcp|RM_IHPSG13)")
AUTO = re.compile(r"^_\d+_$|^\$|\._\d+_$")
CONSTANT = re.compile(r"\d+'[bBhH][01]")


def liberty_outputs(path):
    outputs = defaultdict(set)
    cell = pin = None
    with open(path) as text:
        for line in text:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and cell and pin:
                if match.group(1) == "output":
                    outputs[cell].add(pin)
                pin = None
    return outputs


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S", text)


def name(token):
    return token[1:] if token.startswith("\\") else token


def parse(path):
    """Instances as name -> (master, {pin: [nets]}), and the ports by direction."""
    words = tokens(open(path).read())
    instances = {}
    ports = {"input": set(), "output": set()}
    widths = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("input", "output", "wire", "inout"):
            end = words.index(";", index)
            body = words[index + 1:end]
            width = None
            if body and body[0] == "[":
                high, low = int(body[1]), int(body[3])
                width = (high, low)
                body = body[5:]
            for item in body:
                if item == ",":
                    continue
                item = name(item)
                if width:
                    widths[item] = width
                if word in ports:
                    bits = [f"{item}[{bit}]" for bit in range(min(width), max(width) + 1)] if width else [item]
                    ports[word].update(bits)
            index = end + 1
            continue
        if word in ("module", "endmodule", "assign"):
            if word == "assign":
                raise SystemExit(f"{path}: assign statements are not expected in a mapped netlist")
            index = words.index(";", index) + 1 if word == "module" else index + 1
            continue
        if index + 2 < len(words) and words[index + 2] == "(":
            master, instance = word, name(words[index + 1])
            index += 3
            pins = {}
            while words[index] != ")":
                if words[index] == ".":
                    pin = words[index + 1]
                    assert words[index + 2] == "("
                    index += 3
                    nets = []
                    depth = 1
                    while depth:
                        token = words[index]
                        if token == "(":
                            depth += 1
                        elif token == ")":
                            depth -= 1
                            if not depth:
                                break
                        elif token not in ("{", "}", ","):
                            nets.append(name(token))
                        index += 1
                    pins[pin] = nets
                index += 1
            instances[instance] = (master, pins)
            index += 2
            continue
        index += 1
    return instances, ports, widths


def main():
    patched_path, base_path, liberty_path, out_path = sys.argv[1:5]
    added_pattern = re.compile(sys.argv[5]) if len(sys.argv) > 5 else None
    outputs = liberty_outputs(liberty_path)
    patched, patched_ports, _ = parse(patched_path)
    base, base_ports, _ = parse(base_path)
    base_nets = set(base_ports["input"]) | set(base_ports["output"])
    for master, pins in base.values():
        for nets in pins.values():
            base_nets.update(nets)

    # NETS OF THE PATCHED NETLIST
    driver = {}
    loads = defaultdict(list)
    for instance, (master, pins) in patched.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[master]:
                    driver[net] = (instance, pin)
                else:
                    loads[net].append((instance, pin))

    def sequential(instance):
        return bool(SEQUENTIAL.match(patched[instance][0]))

    # Registers that drive no named wire keep a synthesis number, which differs between the two netlists. They are
    # taken as the same registers where each unit has as many of them in both.
    def numbered(instances):
        count = defaultdict(int)
        for instance, (master, pins) in instances.items():
            if SEQUENTIAL.match(master) and AUTO.search(instance):
                count[instance.rsplit(".", 1)[0]] += 1
        return count
    if numbered(patched) != numbered(base):
        raise SystemExit("the registers without names differ in number between the netlists")
    new_flops = sorted(instance for instance in patched
                       if sequential(instance) and instance not in base and not AUTO.search(instance))
    if not new_flops:
        raise SystemExit("no new registers: the patched netlist has every register of the frozen design")
    missing = sorted(instance for instance in base if SEQUENTIAL.match(base[instance][0]) and not
                     base[instance][0].startswith("RM_") and instance not in patched and "$" in instance)
    if missing:
        raise SystemExit(f"registers of the frozen design missing from the patched netlist: {missing[:5]}")

    # CHANGED NETS
    # Logic that a new register reaches, up to the next register.
    reached = set()
    frontier = [patched[flop][1]["Q"][0] for flop in new_flops if "Q" in patched[flop][1]]
    while frontier:
        net = frontier.pop()
        if net in reached:
            continue
        reached.add(net)
        for instance, pin in loads[net]:
            if sequential(instance):
                continue
            master, pins = patched[instance]
            for output in outputs[master]:
                frontier.extend(pins.get(output, []))
    changed = sorted(net for net in reached if net in base_nets and not AUTO.search(net))
    kept = {net for net in base_nets if not AUTO.search(net)} - set(changed)
    added = [net for net in changed if added_pattern and added_pattern.fullmatch(net)]
    changed = [net for net in changed if net not in added]

    # CONES
    def boundary(net):
        """The frozen design's net that stands for a patched net, or None where the cone goes on."""
        if net in driver:
            instance, pin = driver[net]
            if sequential(instance) and instance in base:
                base_nets_of_pin = base[instance][1].get(pin)
                if not base_nets_of_pin:
                    raise SystemExit(f"{instance}/{pin} is unconnected in the frozen design")
                return base_nets_of_pin[0]
        if net in kept or net in patched_ports["input"]:
            return net
        return None

    cells = {}
    cone_roots = [patched[flop][1]["D"][0] for flop in new_flops] + changed
    frontier = list(cone_roots)
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in changed and boundary(net) is not None:
            continue
        if net not in driver:
            if CONSTANT.fullmatch(net):
                continue
            raise SystemExit(f"net {net} has no driver in the patched netlist")
        instance, pin = driver[net]
        if sequential(instance):
            if instance in new_flops:
                continue
            raise SystemExit(f"cone reaches register {instance} that the frozen design lacks")
        if instance in cells:
            continue
        cells[instance] = patched[instance]
        master, pins = patched[instance]
        for input_pin, nets in pins.items():
            if input_pin not in outputs[master]:
                frontier.extend(nets)

    # NET REFERENCES
    def reference(net):
        if CONSTANT.fullmatch(net):
            return ["const", net[-1]]
        if net in changed:
            return ["base", net]
        if net in driver and (driver[net][0] in cells or driver[net][0] in new_flops):
            if net in base_nets or AUTO.search(net):
                return ["new", "weak_net" + re.sub(r"\W", "_", net).strip("_")]
            return ["new", net]
        mapped = boundary(net)
        if mapped is None:
            raise SystemExit(f"net {net} is neither new nor in the frozen design")
        return ["base", mapped]

    def cell_name(instance):
        scope, _, leaf = instance.rpartition(".")
        return f"{scope}.weak{leaf.strip('_')}" if re.fullmatch(r"_\d+_", leaf) else instance + "_weak"

    # TEMPLATES
    # Each new register takes its reset and scan enable from a register of the frozen design with the same clock
    # and reset in the patched netlist, in the same unit where one exists.
    def template(flop):
        master, pins = patched[flop]
        key = (tuple(pins.get("CLK", [])), tuple(pins.get("RESET_B", [])))
        unit = flop.rsplit(".", 1)[0]
        candidates = sorted(instance for instance in patched
                            if instance in base and sequential(instance) and not patched[instance][0].startswith("RM_")
                            and (tuple(patched[instance][1].get("CLK", [])), tuple(patched[instance][1].get("RESET_B", []))) == key)
        if not candidates:
            raise SystemExit(f"no register of the frozen design shares the clock and reset of {flop}")
        same_unit = [instance for instance in candidates if instance.rsplit(".", 1)[0] == unit] or candidates

        def shared(instance):
            length = 0
            while length < min(len(instance), len(flop)) and instance[length] == flop[length]:
                length += 1
            return length
        return max(same_unit, key=lambda instance: (shared(instance), instance))

    def tcl(items):
        return "{" + " ".join(tcl(item) if isinstance(item, list) else "{" + item + "}" for item in items) + "}"

    lines = ["# Generated by flow/weak_patch.py from the patched synthesis and the frozen design's netlist."]
    lines.append(f"set patch_changed_nets {tcl(changed)}")
    lines.append(f"set patch_added_nets {tcl(added)}")
    lines.append("set patch_flops {")
    for flop in new_flops:
        master, pins = patched[flop]
        lines.append("  " + tcl([flop, master, template(flop), reference(pins["D"][0]), reference(pins["Q"][0])]))
    lines.append("}")
    lines.append("set patch_cells {")
    for instance in sorted(cells):
        master, pins = cells[instance]
        connections = []
        for pin, nets in sorted(pins.items()):
            if len(nets) != 1:
                raise SystemExit(f"{instance}/{pin} has {len(nets)} nets")
            connections += [pin, reference(nets[0])]
        lines.append("  " + tcl([cell_name(instance), master, connections]))
    lines.append("}")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"PATCH new registers {len(new_flops)}, logic cells {len(cells)}, changed nets {len(changed)}, "
          f"nets with an added term {len(added)}")
    for net in changed + added:
        print(f"PATCH {'changed' if net in changed else 'term added to'} net {net}")


if __name__ == "__main__":
    main()
