#!/usr/bin/env python3

import argparse
import heapq
import math
import re
import sys
from collections import defaultdict

import numpy


class NoiseError(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return TOKEN.findall(text)


def parse_group_body(tokens, position):
    """Items up to the closing brace: (name, args, body or None, value)."""
    items = []
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            return items, position + 1
        if token == ';':
            position += 1
            continue
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == ':':
            value = []
            position += 1
            while tokens[position] != ';':
                value.append(tokens[position])
                position += 1
            items.append((name, None, None, ' '.join(value).strip('"')))
            position += 1
        elif position < len(tokens) and tokens[position] == '(':
            args = []
            position += 1
            while tokens[position] != ')':
                if tokens[position] != ',':
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == '{':
                body, position = parse_group_body(tokens, position + 1)
                items.append((name, args, body, None))
            else:
                items.append((name, args, None, None))
        else:
            raise NoiseError(f"liberty: unexpected token {token!r} after {name!r}")
    return items, position


def groups(body, kind):
    return [item for item in body if item[0] == kind and item[2] is not None]


def attribute(body, name, default=None):
    for item in body:
        if item[0] == name and item[3] is not None:
            return item[3]
    return default


def numbers(args):
    return [float(value) for arg in args for value in arg.split(',') if value.strip()]


def table(group):
    body = group[2]
    found = {}
    for item in body:
        if item[0] in ('index_1', 'index_2', 'values') and item[1] is not None:
            found[item[0]] = item[1]
    if 'values' not in found:
        raise NoiseError(f"liberty: table {group[0]} without values")
    rows = [numbers([row]) for row in found['values']]
    return {
        'template': group[1][0] if group[1] else '',
        'index_1': numbers(found.get('index_1', [])),
        'index_2': numbers(found.get('index_2', [])),
        'values': rows,
    }


class Liberty:
    """The cells named from one library file, parsed on demand."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as file:
                self.text = file.read()
        except OSError as error:
            raise NoiseError(f"liberty: {error}")
        first = re.search(r'\n\s*cell\s*\(', self.text)
        if not first:
            raise NoiseError(f"liberty: no cell in {path}")
        header = self.text[:first.start()]
        self.header = {}
        for name in ('nom_voltage', 'slew_lower_threshold_pct_rise', 'slew_upper_threshold_pct_rise',
                     'slew_lower_threshold_pct_fall', 'slew_upper_threshold_pct_fall', 'time_unit', 'current_unit'):
            match = re.search(r'\b' + name + r'\s*:\s*"?([^";]+)"?\s*;', header)
            if not match:
                raise NoiseError(f"liberty: no {name} in {path}")
            self.header[name] = match.group(1).strip()
        if self.header['time_unit'] != '1ns' or not re.search(r'capacitive_load_unit\s*\(\s*1(\.0*)?\s*,\s*"?pf"?\s*\)', header, re.I):
            raise NoiseError(f"liberty: {path} is not in ns and pF")
        self.templates = {}
        for match in re.finditer(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', header, re.S):
            variables = dict(re.findall(r'(variable_\d)\s*:\s*"?(\w+)"?\s*;', match.group(2)))
            self.templates[match.group(1)] = variables
        self.voltage = float(self.header['nom_voltage'])
        self.starts = {match.group(1): match.start()
                       for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', self.text)}
        self.cells = {}

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        if name not in self.starts:
            return None
        start = self.starts[name]
        brace = self.text.index('{', start)
        depth = 0
        position = brace
        for match in re.compile(r'[{}]').finditer(self.text, brace):
            depth += 1 if match.group() == '{' else -1
            if depth == 0:
                position = match.end()
                break
        tokens = liberty_tokens(self.text[brace + 1:position - 1])
        body, _ = parse_group_body(tokens + ['}'], 0)
        self.cells[name] = body
        return body

    def pin(self, cell_name, pin_name):
        body = self.cell(cell_name)
        if body is None:
            return None
        for group in groups(body, 'pin'):
            if pin_name in group[1]:
                return group[2]
        for bus in groups(body, 'bus'):
            for group in groups(bus[2], 'pin'):
                if pin_name in group[1]:
                    return group[2]
        return None


# HOLDING RESISTANCE
def hold_resistance(library, cell_name, pin_name, edge):
    """Output resistance of the driver holding its output at the edge's level (rise: pull-up).

    The slope of delay or transition against load between the two largest loads, where the output
    stage alone sets it, divided by ln 2 for the 50% delay and by the logarithm of the slew
    thresholds for the transition, as for a single RC pole. The largest over every arc and input
    slew is taken."""
    pin = library.pin(cell_name, pin_name)
    if pin is None:
        raise NoiseError(f"liberty: no pin {cell_name}/{pin_name} in {library.path}")
    lower = float(library.header[f'slew_lower_threshold_pct_{edge}']) / 100
    upper = float(library.header[f'slew_upper_threshold_pct_{edge}']) / 100
    factors = {f'cell_{edge}': math.log(2), f'{edge}_transition': math.log((1 - lower) / (1 - upper))}
    best = 0.0
    arcs = 0
    for timing in groups(pin, 'timing'):
        if attribute(timing[2], 'timing_type', 'combinational') not in (
                'combinational', 'rising_edge', 'falling_edge', 'combinational_rise', 'combinational_fall'):
            continue
        for kind, factor in factors.items():
            for group in groups(timing[2], kind):
                data = table(group)
                variables = library.templates.get(data['template'], {})
                if variables.get('variable_2') == 'total_output_net_capacitance':
                    loads = data['index_2']
                    rows = data['values']
                elif variables.get('variable_1') == 'total_output_net_capacitance':
                    loads = data['index_1']
                    rows = [list(column) for column in zip(*data['values'])]
                else:
                    raise NoiseError(f"liberty: {cell_name}/{pin_name} {kind} has no load axis")
                arcs += 1
                if len(loads) < 2:
                    raise NoiseError(f"liberty: {cell_name}/{pin_name} {kind} has one load point")
                for row in rows:
                    slope = (row[-1] - row[-2]) / (loads[-1] - loads[-2])
                    best = max(best, slope / factor)
    if arcs == 0:
        raise NoiseError(f"liberty: no {edge} arc at {cell_name}/{pin_name} in {library.path}")
    return best * 1000.0  # ns/pF is kilo-ohms


def pin_capacitance(libraries, cell_name, pin_name):
    for library in libraries:
        pin = library.pin(cell_name, pin_name)
        if pin is not None:
            values = [float(attribute(pin, name)) for name in ('capacitance', 'rise_capacitance', 'fall_capacitance')
                      if attribute(pin, name) is not None]
            if not values:
                raise NoiseError(f"liberty: no capacitance on {cell_name}/{pin_name}")
            return min(values)
    raise NoiseError(f"liberty: no pin {cell_name}/{pin_name} in {', '.join(lib.path for lib in libraries)}")


# NOISE MARGIN
def first_stage_margins(library, cell_name, pin_name):
    """Low and high noise margins of a pin, as fractions of the supply, from its CCS noise first stages.

    Each stage's DC transfer comes from the zero of its output current, and its unity-gain points
    give VIL and VIH. NML is VIL and NMH is Vdd - VIH. The smallest over the stages is returned."""
    body = library.cell(cell_name)
    if body is None:
        return None
    stages = []
    for pin in groups(body, 'pin'):
        if pin_name in pin[1]:
            stages += groups(pin[2], 'ccsn_first_stage')
        for timing in groups(pin[2], 'timing'):
            if attribute(timing[2], 'related_pin') == pin_name:
                stages += groups(timing[2], 'ccsn_first_stage')
    if not stages:
        return None
    vdd = library.voltage
    low = high = None
    for stage in stages:
        currents = groups(stage[2], 'dc_current')
        if len(currents) != 1:
            raise NoiseError(f"liberty: {cell_name}/{pin_name} first stage without one dc_current table")
        data = table(currents[0])
        inverting = attribute(stage[2], 'is_inverting', 'true') == 'true'
        nml, nmh = unity_gain_margins(data, vdd, inverting, f"{cell_name}/{pin_name}")
        low = nml if low is None else min(low, nml)
        high = nmh if high is None else min(high, nmh)
    return low / vdd, high / vdd


def unity_gain_margins(data, vdd, inverting, name):
    inputs, outputs, rows = data['index_1'], data['index_2'], data['values']
    if len(rows) != len(inputs) or any(len(row) != len(outputs) for row in rows):
        raise NoiseError(f"liberty: {name} dc_current table is not {len(inputs)} by {len(outputs)}")
    steps = 2000
    transfer = []
    for k in range(steps + 1):
        vin = vdd * k / steps
        i = max(j for j in range(len(inputs) - 1) if inputs[j] <= vin + 1e-12)
        weight = (vin - inputs[i]) / (inputs[i + 1] - inputs[i])
        current = [(1 - weight) * a + weight * b for a, b in zip(rows[i], rows[i + 1])]
        vout = None
        for j in range(len(outputs) - 1):
            if current[j] >= 0 >= current[j + 1] and current[j] != current[j + 1]:
                vout = outputs[j] + (outputs[j + 1] - outputs[j]) * current[j] / (current[j] - current[j + 1])
                break
        if vout is None:
            raise NoiseError(f"liberty: {name} has no DC output at {vin:.3f} V")
        transfer.append((vin, vout))
    gains = [(transfer[k][0] + transfer[k + 1][0]) / 2 for k in range(steps)]
    slopes = [(transfer[k + 1][1] - transfer[k][1]) / (transfer[k + 1][0] - transfer[k][0]) for k in range(steps)]
    sign = -1 if inverting else 1
    steep = [gains[k] for k in range(steps) if sign * slopes[k] >= 1]
    if not steep:
        raise NoiseError(f"liberty: {name} first stage never reaches unity gain")
    vil, vih = steep[0], steep[-1]
    low_out = transfer[0][1] if not inverting else transfer[-1][1]
    high_out = transfer[-1][1] if not inverting else transfer[0][1]
    return vil - max(low_out, 0.0), min(high_out, vdd) - vih


def read_margin_table(path):
    """Margins measured elsewhere: cell pin corner nml nmh source, as fractions of the supply."""
    margins = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith('#'):
                continue
            if len(fields) < 6:
                raise NoiseError(f"{path}:{number}: expected cell pin corner nml nmh source")
            margins.setdefault((fields[0], fields[1]), {})[fields[2]] = (
                float(fields[3]), float(fields[4]), ' '.join(fields[5:]))
    return margins


# SPEF
def read_spef(path, victims):
    """Name map, pins of every net, and the parasitics of the victims."""
    names = {}
    pin_net = {}
    nets = {}
    scale = {'C': None, 'R': None}
    section = None
    net = None
    try:
        file = open(path)
    except OSError as error:
        raise NoiseError(f"spef: {error}")
    with file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith('*C_UNIT') or line.startswith('*R_UNIT'):
                _, value, unit = line.split()
                factor = {'PF': 1e3, 'FF': 1.0, 'OHM': 1.0, 'KOHM': 1e3}.get(unit.upper())
                if factor is None:
                    raise NoiseError(f"spef:{number}: unit {unit}")
                scale[line[1]] = float(value) * factor
                continue
            if line == '*NAME_MAP':
                section = 'names'
                continue
            if line.startswith('*D_NET'):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace('\\', '')
                net = name
                section = 'net'
                if name in victims:
                    nets[name] = {'total': float(fields[2]) * scale['C'], 'pins': [], 'caps': [], 'res': []}
                continue
            if line == '*END':
                net = None
                section = None
                continue
            if section == 'names':
                if line.startswith('*') and not line.startswith('*PORTS') and ' ' in line:
                    index, name = line.split(None, 1)
                    names[index] = name
                    continue
                section = 'header' if line.startswith('*PORTS') else None
                continue
            if section == 'net' or section in ('conn', 'cap', 'res'):
                if line in ('*CONN', '*CAP', '*RES'):
                    section = line[1:].lower()
                    continue
                if section == 'conn':
                    fields = line.split()
                    if fields[0] not in ('*I', '*P') or len(fields) < 3:
                        raise NoiseError(f"spef:{number}: unparsed connection {line}")
                    pin_net[fields[1]] = net
                    if net in nets:
                        nets[net]['pins'].append((fields[1], fields[2]))
                    continue
                if section in ('cap', 'res'):
                    fields = line.split()
                    if net in nets:
                        if section == 'cap' and len(fields) == 3:
                            nets[net]['caps'].append((fields[1], None, float(fields[2]) * scale['C']))
                        elif section == 'cap' and len(fields) == 4:
                            nets[net]['caps'].append((fields[1], fields[2], float(fields[3]) * scale['C']))
                        elif section == 'res' and len(fields) == 4:
                            nets[net]['res'].append((fields[1], fields[2], float(fields[3]) * scale['R']))
                        else:
                            raise NoiseError(f"spef:{number}: unparsed {section} line {line}")
                    continue
                raise NoiseError(f"spef:{number}: unparsed line {line}")
    if scale['C'] is None or scale['R'] is None:
        raise NoiseError("spef: no *C_UNIT or *R_UNIT")

    def node_name(node):
        index, _, pin = node.partition(':')
        return names.get(index, index).replace('\\', '') + (':' + pin if pin else '')

    def owner(node):
        if node in pin_net:
            return pin_net[node]
        index = node.partition(':')[0]
        return names.get(index, index).replace('\\', '')

    return nets, owner, node_name


# INPUT TABLES
def read_victims(path):
    victims = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.replace('\\', '').split()
            if not fields or fields[0].startswith('#'):
                continue
            if fields[0] == 'victim' and len(fields) in (6, 7):
                victims[fields[1]] = {'class': fields[2], 'driver': fields[3], 'cell': fields[4], 'pin': fields[5],
                                      'hold': float(fields[6]) if len(fields) == 7 else None, 'receivers': []}
            elif fields[0] == 'receiver' and len(fields) == 5:
                if fields[1] not in victims:
                    raise NoiseError(f"{path}:{number}: receiver of unknown victim {fields[1]}")
                victims[fields[1]]['receivers'].append((fields[2], fields[3], fields[4]))
            else:
                raise NoiseError(f"{path}:{number}: unparsed line {line.strip()}")
    if not victims:
        raise NoiseError(f"{path}: no victim")
    for name, victim in victims.items():
        if not victim['receivers']:
            raise NoiseError(f"{path}: victim {name} has no receiver")
    return victims


def read_transitions(path):
    transitions = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith('#'):
                continue
            if len(fields) != 4:
                raise NoiseError(f"{path}:{number}: unparsed line {line.strip()}")
            edges = [None if value == '-' else float(value) for value in fields[1:3]]
            transitions[fields[0].replace('\\', '')] = {'rise': edges[0], 'fall': edges[1], 'driver': fields[3]}
    if not transitions:
        raise NoiseError(f"{path}: no net")
    return transitions


# BOUND
def path_resistance(resistors, source):
    """Least resistance from the source to every node it reaches."""
    graph = defaultdict(list)
    for a, b, value in resistors:
        graph[a].append((b, value))
        graph[b].append((a, value))
    distance = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance.get(node, math.inf):
            continue
        for other, value in graph[node]:
            if here + value < distance.get(other, math.inf):
                distance[other] = here + value
                heapq.heappush(queue, (here + value, other))
    return distance


UNCOUPLED_LIMIT_FF = 1.0


def is_constant(transition):
    return re.search(r'/(LO|HI)$', transition['driver']) is not None


def victim_bound(name, victim, parasitics, owner, node_name, transitions, hold, pin_caps, edge):
    """Peak glitch at each receiver, in fractions of the supply, while the driver holds the victim
    and every aggressor switches with the given edge.

    The victim is its extracted RC network with the holder as a resistor to the rail. Each
    aggressor is a ramp of the full supply in its 20-80% transition time, injected through its
    coupling capacitors. The network is solved exactly in its modes, and the peaks of the
    aggressors are added, which bounds every alignment of their edges because an RC network's
    response to an injected current is never negative."""
    index = {}

    def node(key):
        if key not in index:
            index[key] = len(index)
        return index[key]

    ground = defaultdict(float)
    injected = defaultdict(lambda: defaultdict(float))
    total_wire = 0.0
    coupled = 0.0
    for first, second, value in parasitics['caps']:
        total_wire += value
        if second is None:
            ground[node(first)] += value
            continue
        if owner(first) == name:
            here, other = first, second
        elif owner(second) == name:
            here, other = second, first
        else:
            raise NoiseError(f"spef: coupling {first} {second} in {name} names neither node of {name}")
        aggressor = owner(other)
        ground[node(here)] += value
        if aggressor == name:
            continue
        coupled += value
        injected[aggressor][node(here)] += value
    if abs(total_wire - parasitics['total']) > 1e-3 * max(parasitics['total'], 1e-3):
        raise NoiseError(f"spef: {name} caps sum to {total_wire:.4f} fF, the net total is {parasitics['total']:.4f} fF")
    # A net of a few microns, a buffer abutting its one receiver, can have no neighbour within the
    # extractor's reach. A longer net without coupling means the coupling was not extracted. Coupling
    # lines of zero value count as none.
    if coupled <= 0.0 and parasitics['total'] >= UNCOUPLED_LIMIT_FF:
        raise NoiseError(f"spef: {name} has no coupling capacitance")

    driver_node = None
    receivers = {}
    for pin, direction in parasitics['pins']:
        full = node_name(pin)
        if (victim['driver'].startswith('port:') and direction == 'I' and full == victim['driver'][5:]) or \
                full == f"{victim['driver']}:{victim['pin']}":
            driver_key = pin
            driver_node = node(pin)
        elif pin in pin_caps:
            ground[node(pin)] += pin_caps[pin]
            receivers[pin] = node(pin)
    if driver_node is None:
        raise NoiseError(f"spef: driver {victim['driver']} of {name} not among its pins")
    if len(receivers) != len(pin_caps):
        raise NoiseError(f"spef: {len(pin_caps) - len(receivers)} receivers of {name} not among its pins")
    for first, second, _ in parasitics['res']:
        node(first)
        node(second)

    # network in kilo-ohms, femtofarads and picoseconds
    size = len(index)
    conductance = numpy.zeros((size, size))
    for first, second, value in parasitics['res']:
        a, b = index[first], index[second]
        if a == b:
            continue
        g = 1000.0 / max(value, 1e-3)
        conductance[a, a] += g
        conductance[b, b] += g
        conductance[a, b] -= g
        conductance[b, a] -= g
    conductance[driver_node, driver_node] += 1000.0 / hold
    reached = path_resistance(parasitics['res'], driver_key)
    stray = [key for key in index if key not in reached]
    if stray:
        raise NoiseError(f"spef: node {node_name(stray[0])} of {name} has no resistive path to its driver")
    capacitance = numpy.array([max(ground[k], 1e-4) for k in range(size)])
    scale = 1.0 / numpy.sqrt(capacitance)
    rates, modes = numpy.linalg.eigh(conductance * scale[:, None] * scale[None, :])
    if rates[0] <= 0:
        raise NoiseError(f"spef: {name} network has no path to its holder")
    receiver_rows = numpy.array(list(receivers.values()))
    outputs = (scale[receiver_rows, None] * modes[receiver_rows, :])

    names = sorted(injected)
    slews = []
    constant = []
    for aggressor in names:
        if aggressor not in transitions:
            raise NoiseError(f"transitions: no entry for aggressor {aggressor} of {name}")
        transition = transitions[aggressor]
        constant.append(is_constant(transition))
        slews.append(transition[edge])
    for column, aggressor in enumerate(names):
        if slews[column] is None and not constant[column]:
            raise NoiseError(f"transitions: aggressor {aggressor} of {name} has no {edge} edge and no tie driver")
    durations = numpy.array([(slew if slew else 1.0) * 1000.0 for slew in slews])
    injection = numpy.zeros((size, len(names)))
    for column, aggressor in enumerate(names):
        if constant[column]:
            continue
        for row, value in injected[aggressor].items():
            injection[row, column] = value / durations[column]
    weights = modes.T @ (scale[:, None] * injection)

    # Each node rises for as long as the ramp lasts, so the peak lies at its end or after it.
    slowest = 1.0 / rates[0]
    after = numpy.concatenate(([0.0], numpy.geomspace(1e-3, 20.0 * slowest, 80)))
    peaks = numpy.zeros((len(receivers), len(names)))
    settled = (1.0 - numpy.exp(-numpy.outer(rates, durations))) / rates[:, None]
    for delay in after:
        state = weights * settled * numpy.exp(-rates * delay)[:, None]
        peaks = numpy.maximum(peaks, outputs @ state)
    glitch = peaks.sum(axis=1)

    total = float(capacitance.sum())
    coupling_total = sum(sum(values.values()) for values in injected.values())
    charge = 0.0
    terms = []
    worst_receiver = int(numpy.argmax(glitch))
    for column, aggressor in enumerate(names):
        coupling = sum(injected[aggressor].values())
        if not constant[column]:
            charge += min(coupling / total, hold * coupling / (slews[column] * 1e6))
        terms.append({'net': aggressor, 'coupling': coupling, 'edge': None if constant[column] else slews[column],
                      'peak': float(peaks[worst_receiver, column])})
    terms.sort(key=lambda term: -term['peak'])
    wire = max(reached.get(pin, 0.0) for pin in receivers)
    return {
        'total': total, 'coupling': coupling_total, 'wire': wire,
        'receivers': {pin: float(value) for pin, value in zip(receivers, glitch)},
        'bound': float(glitch.max()), 'lumped': charge, 'terms': terms,
    }


def main():
    parser = argparse.ArgumentParser(description='Crosstalk glitch bound on victims of an extracted layout.')
    parser.add_argument('--spef', required=True, help='SPEF with coupling capacitance')
    parser.add_argument('--victims', required=True)
    parser.add_argument('--transitions', required=True)
    parser.add_argument('--edge-lib', required=True, help='Liberty of the corner of the edges (pin loads)')
    parser.add_argument('--hold-lib', action='append', required=True,
                        help='Liberty for the holding resistance; the largest over them is taken')
    parser.add_argument('--noise-lib', action='append', required=True, help='CCS noise Liberty for the margins')
    parser.add_argument('--macro-lib', action='append', default=[], help='Liberty of macros (pin loads)')
    parser.add_argument('--margins', action='append', default=[], help='measured margins for pins without CCS noise data')
    parser.add_argument('--port-cell', help='cell that drives the input ports')
    parser.add_argument('--report', required=True)
    parser.add_argument('--title', default='')
    args = parser.parse_args()

    try:
        report = run(args)
    except (NoiseError, OSError, ValueError) as error:
        print(f"NOISE ERROR {error}", file=sys.stderr)
        return 2
    with open(args.report, 'w') as file:
        file.write('\n'.join(report['lines']) + '\n')
    print('\n'.join(report['summary']))
    return 1 if report['over'] else 0


def run(args):
    victims = read_victims(args.victims)
    transitions = read_transitions(args.transitions)
    edge_lib = Liberty(args.edge_lib)
    hold_libs = [Liberty(path) for path in args.hold_lib]
    noise_libs = [Liberty(path) for path in args.noise_lib]
    macro_libs = [Liberty(path) for path in args.macro_lib]
    measured = {}
    for path in args.margins:
        for key, corners in read_margin_table(path).items():
            measured.setdefault(key, {}).update(corners)
    parasitics, owner, node_name = read_spef(args.spef, set(victims))
    missing = sorted(set(victims) - set(parasitics))
    if missing:
        raise NoiseError(f"spef: no parasitics for {len(missing)} victims, such as {missing[0]}")

    # margins by receiving pin, smallest over the corners
    margin_cache = {}

    def margin(cell, pin):
        key = (cell, pin)
        if key in margin_cache:
            return margin_cache[key]
        found = []
        for library in noise_libs:
            result = first_stage_margins(library, cell, pin)
            if result is not None:
                corner = re.sub(r'.*__|_ccsnoise\.lib$|\.lib$', '', library.path)
                found.append((result[0], result[1], corner, 'CCS noise first stage'))
        for corner, (nml, nmh, source) in measured.get(key, {}).items():
            found.append((nml, nmh, corner, source))
        if not found:
            raise NoiseError(f"no noise margin for {cell}/{pin}")
        low = min(found, key=lambda item: item[0])
        high = min(found, key=lambda item: item[1])
        margin_cache[key] = {'low': (low[0], low[2], low[3]), 'high': (high[1], high[2], high[3])}
        return margin_cache[key]

    hold_cache = {}

    def hold(cell, pin, edge):
        key = (cell, pin, edge)
        if key not in hold_cache:
            values = []
            for library in hold_libs:
                values.append((hold_resistance(library, cell, pin, edge),
                               re.sub(r'.*__|\.lib$', '', library.path)))
            hold_cache[key] = max(values)
        return hold_cache[key]

    lines = [args.title,
             'Bound: peak at each receiver of the linear RC victim held by its driver, summed over aggressors '
             'switching together; lumped: sum of min(Cc/Ctotal, Rhold Cc/t) without the wire. '
             'Bounds and margins are fractions of the supply, the margin is that of the receiver with the '
             'least slack, and the aggressors are those of the held-high case.', '']
    lines.append('victim class driver Ctotal_fF Cc_fF Rwire_ohm | held high: Rhold_ohm bound lumped margin | '
                 'held low: Rhold_ohm bound lumped margin | status | aggressors (coupling, edge at ff)')
    worst = {}
    least = {}
    over = []
    rows = []
    for name in sorted(victims):
        victim = victims[name]
        cell, pin = victim['cell'], victim['pin']
        if victim['driver'].startswith('port:'):
            if not args.port_cell:
                raise NoiseError(f"victim {name} is driven by a port and no --port-cell is given")
            cell, pin = args.port_cell, 'X'
        pin_caps = {}
        spef_pins = {node_name(node): node for node, _ in parasitics[name]['pins']}
        receiving = {}
        for instance, receiver_cell, receiver_pin in victim['receivers']:
            key = f"{instance}:{receiver_pin}"
            if key not in spef_pins:
                raise NoiseError(f"spef: receiver {key} of {name} not among its pins")
            node = spef_pins[key]
            pin_caps[node] = pin_capacitance([edge_lib] + macro_libs, receiver_cell, receiver_pin) * 1000.0
            label = f"{receiver_cell.replace('sky130_fd_sc_hd__', '')}/{receiver_pin}"
            if re.search(r'__diode_[0-9]+$', receiver_cell):
                # an antenna diode is a load with no logic stage behind it, so no glitch can upset it
                receiving[node] = (label, {level: (1.0, 'any', 'antenna diode') for level in ('low', 'high')})
            else:
                receiving[node] = (label, margin(receiver_cell, receiver_pin))
        result = {}
        failures = []
        for level, edge, pull in (('high', 'fall', 'rise'), ('low', 'rise', 'fall')):
            # Held high, the pull-up holds against falling aggressors; held low, the pull-down against rising ones.
            if victim['hold'] is not None:
                resistance = victim['hold']
            else:
                resistance = hold(cell, pin, pull)[0]
            bound = victim_bound(name, victim, parasitics[name], owner, node_name, transitions, resistance,
                                 pin_caps, edge)
            slack = {node: receiving[node][1][level][0] - glitch for node, glitch in bound['receivers'].items()}
            tightest = min(slack, key=slack.get)
            label, margins = receiving[tightest]
            value, corner, source = margins[level]
            result[level] = (bound, resistance, f"{value:.3f}({label},{corner},{source})")
            if slack[tightest] <= 0:
                failures.append(level)
            key = (victim['class'], level)
            if key not in worst or bound['bound'] > worst[key][0]:
                worst[key] = (bound['bound'], name, value)
            if key not in least or slack[tightest] < least[key][0]:
                least[key] = (slack[tightest], name)
        high, low = result['high'], result['low']
        status = 'PASS' if not failures else 'OVER-' + '-'.join(failures)
        top = ' '.join(f"{term['net']}({term['coupling']:.2f}fF,"
                       f"{'%.0fps' % (term['edge'] * 1000) if term['edge'] else 'tie'})"
                       for term in high[0]['terms'][:3])
        lines.append(
            f"{name} {victim['class']} {victim['driver']}({cell.replace('sky130_fd_sc_hd__', '')}) "
            f"{high[0]['total']:.1f} {high[0]['coupling']:.1f} {high[0]['wire']:.0f} | "
            f"{high[1]:.0f} {high[0]['bound']:.3f} {high[0]['lumped']:.3f} {high[2]} | "
            f"{low[1]:.0f} {low[0]['bound']:.3f} {low[0]['lumped']:.3f} {low[2]} | {status} | {top}")
        rows.append((name, high[0]['bound'], low[0]['bound']))
        if failures:
            over.append((name, status))
    lines.append('')
    summary = []
    for (kind, level), (value, name, limit) in sorted(worst.items()):
        slack, tightest = least[(kind, level)]
        summary.append(f"worst {kind} held {level}: {value:.3f} of Vdd on {name} (its margin {limit:.3f}), "
                       f"least slack {slack:+.3f} on {tightest}")
    top_high = max(rows, key=lambda row: row[1])
    top_low = max(rows, key=lambda row: row[2])
    summary.append(f"NOISE {'FAIL' if over else 'PASS'}: {len(rows)} victims, worst bound {top_high[1]:.3f} of Vdd "
                   f"held high ({top_high[0]}), {top_low[2]:.3f} held low ({top_low[0]}), {len(over)} over margin")
    for name, status in over:
        summary.append(f"{status}: {name}")
    lines += summary
    return {'lines': lines, 'summary': summary, 'over': over}


if __name__ == '__main__':
    sys.exit(main())
