#!/usr/bin/env python3
"""Maps a functional change onto the spare cells of a routed netlist and writes it as layout edits."""

import argparse
import collections
import importlib.util
import itertools
import json
import math
import random
import re
import sys

# LIBERTY FUNCTIONS
LIBRARY = "sky130_fd_sc_hd__"


def read_functions(liberty):
    text = open(liberty).read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell \("?(\w+)"?\)\s*\{', text)]
    starts.append((len(text), None))
    functions = {}
    for (start, cell), (end, _) in zip(starts, starts[1:]):
        body = text[start:end]
        pins = list(re.finditer(r'\n\s*pin \("?(\w+)"?\)\s*\{', body))
        for index, pin in enumerate(pins):
            stop = pins[index + 1].start() if index + 1 < len(pins) else len(body)
            segment = body[pin.end():stop]
            function = re.search(r'\bfunction : "([^"]*)"', segment)
            direction = re.search(r'direction : "?(\w+)', segment)
            if function and direction and direction.group(1) == "output":
                functions.setdefault(cell, {})[pin.group(1)] = function.group(1)
    if not functions:
        sys.exit(f"metal_patch: no cell functions in {liberty}")
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("&", " & ").replace("|", " | ").replace("^", " ^ ")
    return re.sub(r"\b1\b", "ONES", expression)


# NETLIST
class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        self.functions = functions
        self.cells = {}
        for match in re.finditer(r"^\s*(sky130\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
            master, name, body = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", body):
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
            self.cells[name.lstrip("\\")] = (master, pins)
        if len(self.cells) < 1000:
            sys.exit(f"metal_patch: only {len(self.cells)} cells read from {path}")
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            outputs = self.output_pins(master)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.leaf_cache = {}

    def output_pins(self, master):
        if master.startswith("sky130_sram"):
            return {pin for pin in ("dout0", "dout1")}
        outputs = set(self.functions.get(master, {}))
        if self.sequential(master):
            outputs |= {"Q", "Q_N", "GCLK"}
        return outputs

    def sequential(self, master):
        return bool(re.search(r"__(s?e?df|dl|sdlclkp|dlclkp)", master)) or master.startswith("sky130_sram")

    def is_leaf(self, net):
        if net not in self.driver:
            return True
        name, _ = self.driver[net]
        master = self.cells[name][0]
        return self.sequential(master) or master.startswith(LIBRARY + "conb")

    def leaves(self, net):
        if net in self.leaf_cache:
            return self.leaf_cache[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.leaf_cache:
                continue
            if self.is_leaf(current):
                self.leaf_cache[current] = frozenset([current])
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = [pins[p] for p in pins if p not in self.output_pins(master)]
            if not expanded:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs if n not in self.leaf_cache)
            else:
                self.leaf_cache[current] = frozenset().union(*(self.leaf_cache[n] for n in inputs))
        return self.leaf_cache[net]

    def forward(self, nets):
        seen = set(nets)
        stack = list(nets)
        while stack:
            net = stack.pop()
            for name, pin in self.loads.get(net, []):
                master, pins = self.cells[name]
                if self.sequential(master):
                    continue
                for output in self.output_pins(master):
                    if output in pins and pins[output] not in seen:
                        seen.add(pins[output])
                        stack.append(pins[output])
        return seen

    def evaluate(self, values, nets, ones):
        values = dict(values)
        for net in nets:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in self.driver or self.is_leaf(current):
                    raise KeyError(f"leaf {current} has no value")
                name, pin = self.driver[current]
                master, pins = self.cells[name]
                function = self.functions[master][pin]
                inputs = {p: pins[p] for p in set(re.findall(r"[A-Za-z_]\w*", function))}
                missing = [n for n in inputs.values() if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                environment = {p: values[n] for p, n in inputs.items()}
                environment["ONES"] = ones
                values[current] = eval(python_expression(function), {}, environment) & ones
                stack.pop()
        return values

    def register_net(self, prefix, pin="Q"):
        nets = []
        for name, (master, pins) in self.cells.items():
            if self.sequential(master) and (name == prefix or name.startswith(prefix + "$")) and pin in pins:
                nets.append(pins[pin])
        if len(nets) != 1:
            sys.exit(f"metal_patch: register {prefix} has {len(nets)} matches for pin {pin}")
        return nets[0]

    def registers(self, prefix):
        return sorted(pins["Q"] for name, (master, pins) in self.cells.items()
                      if self.sequential(master) and name.startswith(prefix) and "Q" in pins)

    def endpoints(self, sources, cut):
        seen = set()
        stack = list(sources)
        ends = set()
        while stack:
            net = stack.pop()
            if net in seen or net in cut:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                master, pins = self.cells[name]
                if self.sequential(master):
                    if pin != "SCD":
                        ends.add((name, pin))
                    continue
                for output in self.output_pins(master):
                    if output in pins:
                        stack.append(pins[output])
        return ends


# PLACES
def read_places(def_path):
    places = {}
    in_components = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (match.group(2), int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    if not places:
        sys.exit(f"metal_patch: no placed components in {def_path}")
    return places


# ANCHORS
def truth_inputs(variables, count):
    """Exhaustive patterns up to 16 variables, random ones beyond."""
    if len(variables) <= 16:
        width = 1 << len(variables)
        patterns = {}
        for index, variable in enumerate(variables):
            block = (1 << (1 << index)) - 1
            period = 1 << (index + 1)
            value = 0
            for start in range(1 << index, width, period):
                value |= block << start
            patterns[variable] = value
        return patterns, width
    generator = random.Random(13)
    return {variable: generator.getrandbits(count) for variable in variables}, count


class Anchors:
    def __init__(self, netlist, change):
        self.netlist = netlist
        self.change = change
        self.found = {}

    def leaf_net(self, spec):
        kind, _, name = spec.partition(":")
        if kind == "port":
            if name not in self.netlist.loads:
                sys.exit(f"metal_patch: no port net {name}")
            return name
        if kind == "reg":
            return self.netlist.register_net(name)
        if kind == "dpin":
            return self.netlist.register_net(name, "D")
        sys.exit(f"metal_patch: leaf {spec} not understood")

    def candidates(self, name):
        """Nets equal to the anchor's function, and nets equal to its complement."""
        leaves, function = self.change.ANCHORS[name]
        variables = {variable: self.leaf_net(spec) for variable, spec in leaves.items()}
        if any(spec.startswith("dpin:") for spec in leaves.values()):
            (net,) = variables.values()
            return [net], []
        nets = set(variables.values())
        patterns, width = truth_inputs(sorted(nets), 8192)
        ones = (1 << width) - 1
        target = function({variable: patterns[net] for variable, net in variables.items()}, ones) & ones
        cone = [net for net in self.netlist.forward(nets) if self.netlist.leaves(net) <= nets]
        values = self.netlist.evaluate(patterns, cone, ones)
        positive = sorted(net for net in values if values[net] == target)
        negative = sorted(net for net in values if values[net] == (~target & ones))
        return positive, negative


# CHANGE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    spec = importlib.util.spec_from_file_location("change", arguments.change)
    change = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(change)

    functions = read_functions(arguments.liberty)
    netlist = Netlist(arguments.netlist, functions)
    places = read_places(arguments.def_path)
    anchors = Anchors(netlist, change)
    log = []

    # CUT
    # The changed logic enters the old cone through one net per cut anchor. Of the nets that compute an
    # anchor, in either polarity, the set is taken that leaves no path from the sources to a register
    # besides the scan data pins.
    cut_choice = {}
    for group in change.CUTS:
        sources = netlist.registers(group["sources"])
        if not sources:
            sys.exit(f"metal_patch: no source registers {group['sources']}")
        options = []
        for name in group["anchors"]:
            positive, negative = anchors.candidates(name)
            options.append([(net, True) for net in positive] + [(net, False) for net in negative])
            log.append(f"cut anchor {name}: {len(positive)} nets, {len(negative)} complements")
            if not options[-1]:
                sys.exit(f"metal_patch: no net computes cut anchor {name}")
        chosen = None
        for combination in itertools.product(*options):
            if not group.get("separate", True) or not netlist.endpoints(sources, {net for net, _ in combination}):
                chosen = combination
                break
        if chosen is None:
            sys.exit(f"metal_patch: no set of anchor nets cuts {group['sources']} from the registers")
        for name, (net, positive) in zip(group["anchors"], chosen):
            cut_choice[name] = (net, positive)
            log.append(f"cut {name}: {net} ({'as is' if positive else 'complement'})")

    # ISLANDS
    spares = collections.defaultdict(list)
    island_cells = collections.defaultdict(list)
    for name, (master, x, y) in places.items():
        match = re.fullmatch(r"spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)", name)
        if match:
            island, kind, _ = match.groups()
            spares[(island, kind)].append(name)
            island_cells[island].append((x, y))
    if not spares:
        sys.exit("metal_patch: no spare cells in the layout")
    centres = {island: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for island, cells in island_cells.items()}
    for key in spares:
        spares[key].sort(key=lambda name: int(name.rsplit("_", 1)[1]))
    used = {}

    def take_spare(kind, point, island):
        """A free spare of a kind in the named island, else the one nearest to the point."""
        free = [name for name in spares.get((island, kind), []) if name not in used]
        if not free:
            free = [name for (other, other_kind), names in spares.items() if other_kind == kind for name in names
                    if name not in used]
        if not free:
            sys.exit(f"metal_patch: no spare {kind} left")
        x0, y0 = point
        return min(free, key=lambda name: (abs(places[name][1] - x0) + abs(places[name][2] - y0), name))

    # NETS OF REFERENCES
    gates = {gate[0]: gate for gate in change.GATES}
    pins_of = {"inv": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "xor2": ["A", "B"], "xnor2": ["A", "B"],
               "a21oi": ["A1", "A2", "B1"], "o21ai": ["A1", "A2", "B1"], "a22oi": ["A1", "A2", "B1", "B2"],
               "o22ai": ["A1", "A2", "B1", "B2"], "mux2": ["A0", "A1", "S"], "sdfrtp": ["D", "RESET_B"],
               "sedfxtp": ["D", "DE"], "sdfxtp": ["D"]}
    instance_of = {}
    net_of_gate = {}
    edits = []          # (instance, pin, net)
    new_nets = []
    inverters = {}
    anchor_nets = {}
    leaf_added = collections.Counter()

    def allocate(name, point):
        _, kind, _, island = gates[name]
        instance = take_spare(kind, point, island)
        used[instance] = name
        instance_of[name] = instance
        if kind in ("sdfrtp", "sedfxtp", "sdfxtp"):
            net_of_gate[name] = netlist.cells[instance][1]["Q"]
        else:
            net = f"metal_{name}"
            net_of_gate[name] = net
            new_nets.append(net)
            (output,) = functions[netlist.cells[instance][0]]
            edits.append((instance, output, net))
        position_of_net[net_of_gate[name]] = places[instance][1:]

    def net_position(net):
        if net in position_of_net:
            return position_of_net[net]
        driver = netlist.driver.get(net)
        if driver and driver[0] in places:
            return places[driver[0]][1:]
        return None

    def gate_net(name, island):
        if name not in net_of_gate:
            connect_gate(name)
        return net_of_gate[name]

    def inverter(net, island, label):
        if net not in inverters:
            name = f"{label}_n"
            gates[name] = (name, "inv", {"A": net}, island)
            inverters[net] = name
            connect_gate(name)
        return gate_net(inverters[net], island)

    def resolve(reference, island):
        name = reference.lstrip("!")
        negate = (len(reference) - len(name)) % 2 == 1
        if name in gates:
            net = gate_net(name, island)
            return inverter(net, island, name) if negate else net
        if name in change.ANCHORS:
            if name in cut_choice:
                net, positive = cut_choice[name]
            else:
                if name not in anchor_nets:
                    positive_nets, negative_nets = anchors.candidates(name)
                    x0, y0 = centres[island]

                    # Distance over drive strength, so that a strong driver a little farther away wins
                    # over a weak one beside the island.
                    def distance(candidate):
                        driver = netlist.driver.get(candidate)
                        if driver is None or driver[0] not in places:
                            return math.inf
                        master, x, y = places[driver[0]]
                        strength = re.search(r"_(\d+)$", master)
                        return (abs(x - x0) + abs(y - y0) + 50) / (int(strength.group(1)) if strength else 1)

                    wanted, other = (negative_nets, positive_nets) if negate else (positive_nets, negative_nets)
                    if wanted:
                        anchor_nets[name] = (min(wanted, key=distance), not negate)
                    elif other:
                        anchor_nets[name] = (min(other, key=distance), negate)
                    else:
                        sys.exit(f"metal_patch: no net computes anchor {name}")
                    log.append(f"anchor {name}: {anchor_nets[name][0]} "
                               f"({'as is' if anchor_nets[name][1] else 'complement'})")
                net, positive = anchor_nets[name]
                if not positive:
                    negate = not negate
            return inverter(net, island, name) if negate else net
        if name.startswith("leaf:"):
            pattern = name[5:]
            x0, y0 = centres[island]
            best = None
            for net, (driver, _) in netlist.driver.items():
                pins = len(netlist.loads.get(net, [])) + leaf_added[net]
                if re.fullmatch(pattern, net) and driver in places and pins < change.LEAF_MAX_PINS:
                    _, x, y = places[driver]
                    distance = abs(x - x0) + abs(y - y0)
                    if best is None or distance < best[0]:
                        best = (distance, net)
            if best is None:
                sys.exit(f"metal_patch: no net matches {pattern}")
            log.append(f"{pattern}: {best[1]}, driver {best[0]:.0f} um from island {island}, "
                       f"{len(netlist.loads[best[1]]) + leaf_added[best[1]]} pins before")
            leaf_added[best[1]] += 1
            return best[1]
        if name in netlist.driver or name in netlist.loads or name in new_nets:
            return name
        sys.exit(f"metal_patch: reference {reference} not understood")

    def connect_gate(name):
        """Resolves a gate's inputs, then takes the spare nearest to its inputs' drivers and its loads."""
        if name in connected:
            return
        if name in in_progress:
            sys.exit(f"metal_patch: gate {name} depends on itself")
        in_progress.add(name)
        _, kind, connections, island = gates[name]
        if set(connections) != set(pins_of[kind]):
            sys.exit(f"metal_patch: gate {name} ({kind}) needs pins {pins_of[kind]}, has {sorted(connections)}")
        inputs = {pin: resolve(reference, island) for pin, reference in connections.items()}
        if name not in instance_of:
            points = [net_position(net) for net in inputs.values()] + register_points.get(name, [])
            points = [point for point in points if point is not None]
            if not points:
                points = [centres[island]]
            allocate(name, (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
        for pin, net in inputs.items():
            edits.append((instance_of[name], pin, net))
        connected.add(name)
        in_progress.discard(name)

    # Flops go first, to the island that the change names, so that loops through them resolve.
    connected = set()
    in_progress = set()
    position_of_net = {}
    register_points = collections.defaultdict(list)
    for register, pin, reference in change.REWIRES:
        for instance in netlist.cells:
            if (instance == register or instance.startswith(register + "$")) and instance in places:
                register_points[reference.lstrip("!")].append(places[instance][1:])
    for name, kind, _, island in change.GATES:
        if kind in ("sdfrtp", "sedfxtp", "sdfxtp"):
            allocate(name, centres[island])

    # Gates on an old register's data pin, in or out, go next, nearest to that register, so that the old
    # driver sees the shortest wire.
    for name, kind, connections, island in change.GATES:
        if name in instance_of:
            continue
        points = list(register_points.get(name, []))
        for reference in connections.values():
            anchor = reference.lstrip("!")
            if anchor in change.ANCHORS and any(spec.startswith("dpin:") for spec in change.ANCHORS[anchor][0].values()):
                (spec,) = change.ANCHORS[anchor][0].values()
                instance = [cell for cell in netlist.cells
                            if cell == spec[5:] or cell.startswith(spec[5:] + "$")]
                points += [places[cell][1:] for cell in instance if cell in places]
        if points:
            allocate(name, (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    for gate in change.GATES:
        connect_gate(gate[0])

    # REWIRES
    for register, pin, reference in change.REWIRES:
        instance = [name for name in netlist.cells if name == register or name.startswith(register + "$")]
        if len(instance) != 1:
            sys.exit(f"metal_patch: register {register} has {len(instance)} matches")
        edits.append((instance[0], pin, resolve(reference, change.REWIRE_ISLAND)))

    # LOADS MOVED ACROSS THE CUT
    moved = 0
    for group in change.CUTS:
        for name, replacement in zip(group["anchors"], group["replacements"]):
            net, positive = cut_choice[name]
            new_net = resolve(replacement if positive else "!" + replacement, group["island"])
            for instance, pin in netlist.loads.get(net, []):
                if instance in used or pin == "SCD":
                    continue
                edits.append((instance, pin, new_net))
                moved += 1
    log.append(f"{moved} loads moved across the cut")

    # LOOP CHECK
    # Every new gate's inputs are computed from old nets and earlier gates only.
    graph = collections.defaultdict(set)
    output_net = {instance_of[name]: net_of_gate[name] for name in instance_of}
    for instance, pin, net in edits:
        if instance in used and output_net[instance] != net and not netlist.sequential(netlist.cells[instance][0]):
            graph[net].add(output_net[instance])
    state = {}

    def visit(net):
        if state.get(net) == 1:
            sys.exit(f"metal_patch: the new logic closes a loop through {net}")
        if state.get(net) == 2:
            return
        state[net] = 1
        for successor in graph.get(net, ()):
            visit(successor)
        state[net] = 2

    for net in list(graph):
        visit(net)

    # TCL
    with open(arguments.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/metal_patch.py from the change description; do not edit.\n")
        tcl.write("set block [ord::get_db_block]\n")
        for net in new_nets:
            tcl.write(f"metal_net {{{net}}}\n")
        for instance, pin, net in edits:
            tcl.write(f"metal_connect {{{instance}}} {pin} {{{net}}}\n")
        for instance in sorted(used):
            tcl.write(f"metal_used {{{instance}}}\n")
        for instance, pin in getattr(change, "SPACED", []):
            if instance not in netlist.cells or pin not in netlist.cells[instance][1]:
                sys.exit(f"metal_patch: no pin {instance}/{pin} for a spaced net")
            net = netlist.cells[instance][1][pin]
            tcl.write(f"metal_space {{{net}}}\n")
            log.append(f"spaced: {net}, on {instance}/{pin}")

    # REPORT
    with open(arguments.report, "w") as report:
        for line in log:
            report.write(line + "\n")
        by_island = collections.Counter()
        for instance, name in sorted(used.items()):
            island, kind, _ = re.fullmatch(r"spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)", instance).groups()
            by_island[(island, kind)] += 1
            report.write(f"gate {name:14s} {gates[name][1]:8s} {instance}\n")
        report.write("spares used and left by island\n")
        for island in sorted(centres):
            kinds = sorted({kind for other, kind in spares if other == island})
            cells = []
            for kind in kinds:
                total = len(spares[(island, kind)])
                taken = by_island[(island, kind)]
                cells.append(f"{kind} {taken}/{total}")
            if any(by_island[(island, kind)] for kind in kinds):
                report.write(f"  {island:8s} used/total: " + ", ".join(cells) + "\n")
        report.write(f"spares used: {len(used)}, new nets: {len(new_nets)}, pin edits: {len(edits)}\n")
    print(f"metal_patch: {len(used)} spares, {len(new_nets)} new nets, {len(edits)} pin edits, {moved} loads moved")


if __name__ == "__main__":
    main()
