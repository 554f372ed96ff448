#!/usr/bin/env python3
"""Functional patch of a routed netlist from a netlist synthesized from changed RTL.

Every register input, clock-gate enable, macro input and output port (a root) is compared between the routed
netlist and the new one, by simulating both cones on the same random values of their leaves (register outputs,
macro outputs, input ports). Leaves go by their register's name, so both netlists must keep the RTL's register
names. The cones of the roots that differ are copied from the new netlist and written as a Tcl patch for the
layout database. A root whose cone is equal on every random value is kept, and the sign-off equivalence check
proves the patched layout against the new netlist as a whole.

usage: eco_cones.py ROUTED.v NEW.v PATCH.tcl REPORT.txt LIBERTY...
"""
import gzip
import random
import re
import sys

VECTORS = 4096
MASK = (1 << VECTORS) - 1


# LIBERTY
def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    with opener(path, "rt") as text:
        for line in text:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", line)
            if match:
                cell = {"pins": {}, "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", line)
            if match and cell is not None and pin is None:
                pin = {"direction": None, "function": None, "bus": match.group(1) == "bus"}
                cell["pins"][match.group(2)] = pin
                pin_depth = depth
            if cell is not None and re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                cell["sequential"] = True
            if cell is not None and "clock_gating_integrated_cell" in line:
                cell["sequential"] = True
            if pin is not None:
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if match and pin["direction"] is None:
                    pin["direction"] = match.group(1)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"\s*;", line)
                if match and pin["function"] is None:
                    pin["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(function):
    """Liberty function to a Python expression over integers holding one bit per vector."""
    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    expression = re.sub(r"(\w)\s+(?=[\w~(])", r"\1 & ", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return compile(f"({expression}) & MASK", function, "eval")


# NETLIST
def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    ports = {}
    instances = {}
    text = open(path).read()
    body = text[text.index(";") + 1:]
    statements = body.split(";")
    for statement in statements:
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        match = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if match:
            names = [clean(name) for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if statement.startswith("wire") or statement.startswith("assign"):
            if statement.startswith("assign"):
                raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", connections, re.S):
            value = value.strip()
            if value.startswith("{"):
                nets = [clean(net) for net in value[1:-1].split(",")]
                width = len(nets)
                for index, net in enumerate(nets):
                    pins[f"{pin}[{width - 1 - index}]"] = net
            elif value:
                pins[pin] = clean(value)
        instances[name] = (cell, pins)
    return ports, instances


def register_name(name):
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)


class Design:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads.setdefault(port, []).append(("", port))
        self.registers = {}
        for name, (cell, pins) in self.instances.items():
            if self.is_register(cell):
                self.registers[register_name(name)] = name

    def direction(self, cell, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        info = self.library.get(cell)
        if info is None or base not in info["pins"]:
            raise SystemExit(f"no Liberty pin {cell}/{base}")
        return info["pins"][base]["direction"]

    def is_logic(self, cell):
        info = self.library.get(cell)
        return info is not None and not info["sequential"] and not info.get("macro")

    def is_register(self, cell):
        return re.match(r"^(DFF|SDF)", cell) is not None

    def is_buffer(self, cell):
        info = self.library.get(cell)
        if not self.is_logic(cell):
            return False
        outputs = [pin for pin in info["pins"].values() if pin["direction"] == "output"]
        return len(outputs) == 1 and outputs[0]["function"] is not None and outputs[0]["function"].strip() == "A"

    def roots(self):
        """Register data inputs, clock-gate enables, macro inputs and output ports, by a name common to both."""
        found = {}
        for name, (cell, pins) in self.instances.items():
            if self.is_register(cell):
                found[("register", register_name(name))] = (name, "D")
            elif cell.startswith("ICG"):
                found[("gate", name)] = (name, "ENA")
            elif self.library.get(cell, {}).get("macro"):
                for pin, net in pins.items():
                    if self.direction(cell, pin) == "input" and pin != "clk":
                        found[("macro", f"{name}/{pin}")] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                found[("port", port)] = ("", port)
        return found

    def leaf_key(self, net):
        """The name by which a leaf net is matched across netlists, or None for logic."""
        source = self.driver.get(net)
        if source is None:
            raise SystemExit(f"net {net} has no driver")
        name, pin = source
        if name == "":
            return ("port", pin)
        cell = self.instances[name][0]
        if self.is_logic(cell):
            return None
        if self.is_register(cell):
            return ("register", register_name(name), pin)
        return ("macro", name, pin)


# SIMULATION
class Simulator:
    def __init__(self, design, seed_values, mask=MASK, values=None):
        self.design = design
        self.values = dict(values or {})
        self.seed_values = seed_values
        self.code = {}
        self.mask = mask

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.design.leaf_key(current)
            if key is not None:
                self.values[current] = self.seed_values(key)
                stack.pop()
                continue
            name, pin = self.design.driver[current]
            cell, pins = self.design.instances[name]
            info = self.design.library[cell]
            inputs = [p for p, data in info["pins"].items() if data["direction"] == "input"]
            missing = [pins[p] for p in inputs if p in pins and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = info["pins"][pin]["function"]
            if function is None:
                raise SystemExit(f"{cell}/{pin} has no function")
            code = self.code.get((cell, pin))
            if code is None:
                code = self.code[(cell, pin)] = compile_function(function)
            scope = {p: self.values[pins[p]] if p in pins else 0 for p in inputs}
            scope["MASK"] = self.mask
            self.values[current] = eval(code, {}, scope)
            stack.pop()
        return self.values[net]


def seed_values(key):
    generator = random.Random("|".join(key))
    return generator.getrandbits(VECTORS)


# PATCH
def cone(design, net, cells):
    """Logic cells of the new netlist between a net and its leaves."""
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if design.leaf_key(current) is not None:
            continue
        name, _ = design.driver[current]
        cells.add(name)
        cell, pins = design.instances[name]
        for pin, input_net in pins.items():
            if design.direction(cell, pin) == "input":
                stack.append(input_net)


def routed_leaf_net(routed, key):
    """The net of the routed layout that carries a leaf. An input port's own buffer is stepped over."""
    if key[0] == "register":
        instance = routed.registers.get(key[1])
        if instance is None:
            raise SystemExit(f"register {key[1]} is not in the routed netlist")
        return routed.instances[instance][1][key[2]]
    if key[0] == "macro":
        return routed.instances[key[1]][1][key[2]]
    net = key[1]
    loads = routed.loads.get(net, [])
    if len(loads) == 1 and loads[0][0] and routed.is_buffer(routed.instances[loads[0][0]][0]):
        return routed.instances[loads[0][0]][1]["Y"]
    return net


def routed_root_pin(routed, key, pin_of):
    """The pin of the routed layout that the new cone drives. Buffers that serve this root alone stay in front of
    it, so that repair buffers near the root are kept."""
    name, pin = pin_of
    if name == "":
        net = pin
    else:
        net = routed.instances[name][1][pin]
    while True:
        source = routed.driver.get(net)
        if source is None or source[0] == "":
            break
        buffer_name, _ = source
        cell, pins = routed.instances[buffer_name]
        if not routed.is_buffer(cell) or len(routed.loads.get(net, [])) != 1:
            break
        name, pin = buffer_name, "A"
        net = pins["A"]
    return name, pin


def leaf_cells(new, routed, name):
    """Cells of the routed layout that drive the register leaves of a new cell's cone."""
    cell, pins = new.instances[name]
    output = [net for pin, net in pins.items() if new.direction(cell, pin) == "output"][0]
    inside = set()
    cone(new, output, inside)
    places = set()
    for member in inside:
        cell, pins = new.instances[member]
        for pin, net in pins.items():
            if new.direction(cell, pin) != "input":
                continue
            key = new.leaf_key(net)
            if key is not None and key[0] != "port":
                driver = routed.driver.get(routed_leaf_net(routed, key))
                if driver and driver[0]:
                    places.add(driver[0])
    return places


def keep_input_side(routed, new, port, old_simulator, new_simulator):
    """Keep the routed gates between the input ports and an output port, and find for each net that enters them
    from the register side a net of the new netlist, or its complement, that gives the port its new function.
    Each greedy step takes the replacement that corrects the most cases, over every combination of the input
    ports and the random register values."""
    cells = set()
    cone(routed, port, cells)
    from_ports = {}

    def ports_of(name):
        if name not in from_ports:
            found = set()
            cell, pins = routed.instances[name]
            for pin, net in pins.items():
                if routed.direction(cell, pin) != "input":
                    continue
                key = routed.leaf_key(net)
                if key is None:
                    found |= ports_of(routed.driver[net][0])
                elif key[0] == "port":
                    found.add(key[1])
            from_ports[name] = found
        return from_ports[name]

    inside = {name for name in cells if ports_of(name)}
    frontier = {}
    inputs = set()
    for name in inside:
        cell, pins = routed.instances[name]
        for pin, net in pins.items():
            if routed.direction(cell, pin) != "input":
                continue
            key = routed.leaf_key(net)
            if key is not None and key[0] == "port":
                inputs.add(net)
            elif key is not None or routed.driver[net][0] not in inside:
                frontier.setdefault(net, []).append((name, pin))
    inputs = sorted(inputs)
    cases = range(1 << len(inputs))

    def port_values(case):
        return {net: (MASK if case >> index & 1 else 0) for index, net in enumerate(inputs)}

    wanted = [Simulator(new, seed_values, values=port_values(case)).value(port) for case in cases]

    def wrong(assignment):
        count = 0
        for case in cases:
            values = port_values(case)
            values.update(assignment)
            result = Simulator(routed, seed_values, values=values).value(port)
            count += bin(result ^ wanted[case]).count("1")
        return count

    # Candidates: nets of the port's new cone that depend on registers alone.
    extremes = [Simulator(new, seed_values, values=port_values(case)) for case in (0, cases[-1])]
    new_cells = set()
    cone(new, port, new_cells)
    new_nets = {net for name in new_cells for pin, net in new.instances[name][1].items()
                if new.direction(new.instances[name][0], pin) == "output"}
    candidates = {}
    for net in sorted(new_nets):
        value = new_simulator.value(net)
        if any(simulator.value(net) != value for simulator in extremes):
            continue
        candidates.setdefault(value, (net, False))
        candidates.setdefault(value ^ MASK, (net, True))

    assignment = {net: old_simulator.value(net) for net in frontier}
    chosen = {}
    misses = wrong(assignment)
    while misses:
        best = None
        for net in sorted(frontier):
            for value, choice in candidates.items():
                if value == assignment[net]:
                    continue
                trial = dict(assignment)
                trial[net] = value
                count = wrong(trial)
                if best is None or count < best[0]:
                    best = (count, net, value, choice)
        if best is None or best[0] >= misses:
            raise SystemExit(f"{port}: no replacement of the nets into its kept gates gives the new function")
        misses, net, value, choice = best
        assignment[net] = value
        chosen[net] = choice
    return [(frontier[net], new_net, invert) for net, (new_net, invert) in sorted(chosen.items())]


def main():
    arguments = sys.argv[1:]
    kept_ports = []
    while arguments[0] == "--keep":
        kept_ports.append(arguments[1])
        arguments = arguments[2:]
    routed_path, new_path, patch_path, report_path = arguments[:4]
    library = {}
    for path in arguments[4:]:
        cells = read_liberty(path)
        if path.endswith(".gz") or "asap7sc7p5t" in path:
            library.update(cells)
        else:
            for cell in cells.values():
                cell["macro"] = True
            library.update(cells)

    routed = Design(routed_path, library)
    new = Design(new_path, library)
    routed_roots = routed.roots()
    new_roots = new.roots()

    missing = sorted(set(new_roots) - set(routed_roots))
    extra = sorted(set(routed_roots) - set(new_roots))
    if missing or extra:
        raise SystemExit(f"roots differ: new only {missing[:10]}, routed only {extra[:10]}")

    old_simulator = Simulator(routed, seed_values)
    new_simulator = Simulator(new, seed_values)
    changed = []
    for key in sorted(new_roots):
        new_name, new_pin = new_roots[key]
        old_name, old_pin = routed_roots[key]
        new_net = new.instances[new_name][1].get(new_pin) if new_name else new_pin
        old_net = routed.instances[old_name][1].get(old_pin) if old_name else old_pin
        if new_net is None or old_net is None:
            if new_net != old_net:
                changed.append(key)
            continue
        if new_simulator.value(new_net) != old_simulator.value(old_net):
            changed.append(key)

    kept = [key for key in changed if key[0] == "port" and key[1] in kept_ports]
    copied = [key for key in changed if key not in kept]
    rewires = []
    kept_nets = {}
    for key in kept:
        for pins, net, invert in keep_input_side(routed, new, key[1], old_simulator, new_simulator):
            kept_nets[net] = invert
            rewires.extend((name, pin, net, invert, key) for name, pin in pins)

    cells = set()
    roots_of = {}
    old_cones = {}
    for net in kept_nets:
        cone(new, net, cells)
    for key in copied:
        new_name, new_pin = new_roots[key]
        net = new.instances[new_name][1][new_pin] if new_name else new_pin
        root_cells = set()
        cone(new, net, root_cells)
        cells |= root_cells
        for name in root_cells:
            roots_of.setdefault(name, []).append(key)
        old_name, old_pin = routed_roots[key]
        old_net = routed.instances[old_name][1][old_pin] if old_name else old_pin
        old_cells = set()
        cone(routed, old_net, old_cells)
        old_cones[key] = old_cells

    # Nets of the cones: each is either a new net or an existing net of the routed layout (a leaf).
    net_names = {}
    leaves = {}

    # The new cones read each input port through a buffer of their own, so that the released paths from the
    # port keep their load.
    input_buffers = {}

    def patch_net(net):
        key = new.leaf_key(net)
        if key is not None and key[0] == "port":
            leaves[net] = routed_leaf_net(routed, key)
            input_buffers[leaves[net]] = f"eco_input_{len(input_buffers)}" if leaves[net] not in input_buffers \
                else input_buffers[leaves[net]]
            return ("new", input_buffers[leaves[net]])
        if key is not None:
            leaves[net] = routed_leaf_net(routed, key)
            return ("old", leaves[net])
        if net not in net_names:
            net_names[net] = f"eco_net_{len(net_names)}"
        return ("new", net_names[net])

    def cell_name(name):
        prefix = re.match(r"^((?:[A-Za-z]\w*(?:\[\d+\])?\.)*)", name).group(1)
        return f"{prefix}eco_{sorted(cells).index(name)}"

    # Cells on a path from an input port to an output port stand between the ports' own buffers, since the
    # path's budget is a fraction of the period. Cells that feed kept gates stand by the registers of their cone.
    # The others stand where the smallest old cone among the roots that they feed stood.
    port_inputs = {}

    def inputs_from_ports(name):
        if name in port_inputs:
            return port_inputs[name]
        found = set()
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            if new.direction(cell, pin) != "input":
                continue
            key = new.leaf_key(net)
            if key is None:
                found |= inputs_from_ports(new.driver[net][0])
            elif key[0] == "port":
                found.add(key[1])
        port_inputs[name] = found
        return found

    port_sites = {}
    for key in copied:
        if key[0] != "port":
            continue
        new_name, new_pin = new_roots[key]
        root_cells = set()
        cone(new, new_pin, root_cells)
        output_buffer = routed_root_pin(routed, key, routed_roots[key])[0]
        for name in root_cells:
            inputs = inputs_from_ports(name)
            if not inputs:
                continue
            buffers = {routed.driver[routed_leaf_net(routed, ("port", port))][0] for port in inputs}
            port_sites.setdefault(name, set()).update(buffers - {""} | {output_buffer})

    def site(name):
        if name in port_sites:
            return port_sites[name]
        if name in roots_of:
            return min((old_cones[key] for key in roots_of[name] if old_cones[key]), key=len, default=set())
        return leaf_cells(new, routed, name)

    def braced(names):
        return " ".join("{" + name + "}" for name in sorted(names))

    lines = []
    lines.append("# Generated by scripts/eco_cones.py from the routed and the resynthesized netlists.")
    lines.append("set eco_cells {")
    for name in sorted(cells):
        cell, pins = new.instances[name]
        connections = []
        for pin in sorted(pins):
            kind, net = patch_net(pins[pin])
            connections.append(f"{{{pin} {kind} {{{net}}}}}")
        lines.append(f"  {{{{{cell_name(name)}}} {cell} {{{' '.join(connections)}}}}}")
    for leaf, name in sorted(input_buffers.items()):
        lines.append(f"  {{{{{name}_buffer}} BUFx4f_ASAP7_75t_SL {{{{A old {{{leaf}}}}} {{Y new {{{name}}}}}}}}}")
    inverters = {}
    for net, invert in sorted(kept_nets.items()):
        if invert:
            kind, patch = patch_net(net)
            inverters[net] = f"{patch}_inverted"
            lines.append(f"  {{{{{patch}_inverter}} INVx2_ASAP7_75t_SL {{{{A {kind} {{{patch}}}}} "
                         f"{{Y new {{{patch}_inverted}}}}}}}}")
    lines.append("}")
    lines.append("set eco_sites {")
    for name in sorted(cells):
        lines.append(f"  {{{{{cell_name(name)}}} {{{braced(site(name))}}}}}")
    for leaf, name in sorted(input_buffers.items()):
        lines.append(f"  {{{{{name}_buffer}} {{{braced({routed.driver[leaf][0]} - {''})}}}}}")
    for net, inverted in sorted(inverters.items()):
        driver = new.driver[net][0]
        places = site(driver) if driver in cells else set()
        lines.append(f"  {{{{{inverted[:-len('_inverted')]}_inverter}} {{{braced(places)}}}}}")
    lines.append("}")
    lines.append("set eco_roots {")
    for name, pin, net, invert, key in rewires:
        kind, patch = patch_net(net)
        if invert:
            kind, patch = "new", inverters[net]
        lines.append(f"  {{{{{name}}} {pin} {kind} {{{patch}}} {{{key[1]}}}}}")
    for key in copied:
        new_name, new_pin = new_roots[key]
        net = new.instances[new_name][1][new_pin] if new_name else new_pin
        kind, patch = patch_net(net)
        old_name, old_pin = routed_root_pin(routed, key, routed_roots[key])
        lines.append(f"  {{{{{old_name}}} {old_pin} {kind} {{{patch}}} {{{key[1]}}}}}")
    lines.append("}")
    open(patch_path, "w").write("\n".join(lines) + "\n")

    with open(report_path, "w") as report:
        report.write(f"roots compared {len(new_roots)} on {VECTORS} random leaf values\n")
        report.write(f"roots changed {len(changed)}\n")
        for key in changed:
            report.write(f"  {' '.join(key)}\n")
        report.write(f"cells copied {len(cells)}\n")
        counts = {}
        for name in cells:
            cell = new.instances[name][0]
            counts[cell] = counts.get(cell, 0) + 1
        for cell in sorted(counts):
            report.write(f"  {cell} {counts[cell]}\n")
        report.write(f"new nets {len(net_names)}\n")
        report.write(f"leaf nets {len(set(leaves.values()))}\n")
        for net in sorted(set(leaves.values())):
            report.write(f"  {net}\n")


if __name__ == "__main__":
    main()
