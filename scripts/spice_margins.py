#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CORNERS = [(process, temperature, supply) for process in ('tt', 'ss', 'ff', 'sf', 'fs')
           for temperature in (-40, 100) for supply in (1.60, 1.95)]
RAILS = {'VPWR': 'supply', 'VPB': 'supply', 'vdd': 'supply', 'VGND': '0', 'VNB': '0', 'gnd': '0'}


def read_subcircuits(paths):
    circuits = {}
    for path in paths:
        current = None
        with open(path) as file:
            lines = file.read().replace('\n+', ' ').splitlines()
        for line in lines:
            fields = line.split()
            if not fields or fields[0].startswith('*'):
                continue
            if fields[0].upper() == '.SUBCKT':
                current = {'name': fields[1], 'ports': fields[2:], 'instances': [], 'devices': [], 'text': [line]}
                circuits[fields[1]] = current
            elif fields[0].upper() == '.ENDS':
                if current is not None:
                    current['text'].append(line)
                current = None
            elif current is not None:
                current['text'].append(line)
                if fields[0][0] in 'Xx':
                    nodes = [field for field in fields[1:] if '=' not in field]
                    if nodes[-1].startswith('sky130_fd_pr__'):
                        current['devices'].append(nodes[:4])
                    else:
                        current['instances'].append((nodes[:-1], nodes[-1]))
    return circuits


def first_stage(circuits, cell, pin):
    """The inverter that a pin drives, as (subcircuit, input, output), or None for any other first stage.

    A macro pin is followed down its hierarchy as long as it enters a single instance."""
    name, net = cell, pin
    while True:
        circuit = circuits[name]
        # transistors only: a diode's two terminals gate nothing
        gated = [device for device in circuit['devices'] if len(device) == 4 and device[1] == net]
        below = [(nodes, master) for nodes, master in circuit['instances'] if net in nodes]
        if gated and not below:
            outputs = set()
            for drain, _, source, _ in gated:
                if drain in RAILS and source not in RAILS:
                    outputs.add(source)
                elif source in RAILS and drain not in RAILS:
                    outputs.add(drain)
                else:
                    return None
            supplies = {RAILS[drain if drain in RAILS else source] for drain, _, source, _ in gated}
            if len(outputs) != 1 or supplies != {'supply', '0'}:
                return None
            return name, net, outputs.pop()
        if len(below) != 1 or gated:
            return None
        nodes, master = below[0]
        if master not in circuits:
            raise SystemExit(f"spice_margins: no subcircuit {master}")
        name, net = master, circuits[master]['ports'][nodes.index(net)]


def sweep(work, models, stages, circuits, corner):
    """One DC sweep at one corner of every stage, all on the same input."""
    process, temperature, supply = corner
    tag = f"{process}_{temperature}_{supply:.2f}"
    deck = os.path.join(work, f"sweep_{tag}.spice")
    data = os.path.join(work, f"sweep_{tag}.txt")
    probes = []
    with open(deck, 'w') as file:
        file.write(f"* DC transfer of every first stage at {tag}\n")
        file.write(f".lib {models} {process}\n")
        for name in sorted({stage[0] for stage in stages}):
            file.write('\n'.join(circuits[name]['text']) + '\n')
        file.write(f".temp {temperature}\nvsupply supply 0 {supply}\nvin in 0 0\n")
        for index, (name, net, output) in enumerate(stages):
            ports = []
            for port in circuits[name]['ports']:
                if port == net:
                    ports.append('in')
                elif port in RAILS:
                    ports.append(RAILS[port])
                else:
                    ports.append(f"n{index}_{port}")
                    file.write(f"r{index}_{port} n{index}_{port} 0 1g\n")
            file.write(f"x{index} {' '.join(ports)} {name}\n")
            probes.append(f"v(n{index}_{output})" if output in circuits[name]['ports'] else f"v(x{index}.{output})")
        file.write(f".control\ndc vin 0 {supply} 0.001\nwrdata {data} {' '.join(probes)}\nquit\n.endc\n.end\n")
    # The models write a log of their own into the working folder.
    result = subprocess.run(['ngspice', '-b', deck], capture_output=True, text=True, timeout=600, cwd=work)
    if result.returncode != 0 or not os.path.exists(data):
        raise SystemExit(f"spice_margins: ngspice failed on {deck}: {result.stderr[-400:]}")
    columns = [[] for _ in stages]
    with open(data) as file:
        for line in file:
            fields = [float(value) for value in line.split()]
            if len(fields) != 2 * len(stages):
                raise SystemExit(f"spice_margins: unparsed line in {data}")
            for index in range(len(stages)):
                columns[index].append((fields[2 * index], fields[2 * index + 1]))
    margins = []
    for index, points in enumerate(columns):
        slopes = [((a[0] + b[0]) / 2, (b[1] - a[1]) / (b[0] - a[0])) for a, b in zip(points, points[1:])]
        steep = [vin for vin, slope in slopes if slope <= -1]
        if len(points) < 100 or not steep:
            raise SystemExit(f"spice_margins: no unity-gain point for {stages[index][0]} in {data}")
        vil, vih = steep[0], steep[-1]
        margins.append(((vil - points[-1][1]) / supply, (points[0][1] - vih) / supply))
    return f"{process}_{temperature}C_{supply:.2f}V", margins


def main():
    parser = argparse.ArgumentParser(description='Noise margins of receiving pins from DC sweeps of their first stage.')
    parser.add_argument('--victims', required=True, help='victim table naming the receiving pins')
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--models', required=True, help='the kit model library with its corner sections')
    parser.add_argument('--work', required=True)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    circuits = read_subcircuits(args.netlist)
    pins = set()
    with open(args.victims) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == 'receiver':
                pins.add((fields[3], fields[4]))
    if not pins:
        raise SystemExit(f"spice_margins: no receiver in {args.victims}")
    stages = []
    owners = {}
    others = []
    for cell, pin in sorted(pins):
        if cell not in circuits:
            raise SystemExit(f"spice_margins: no subcircuit {cell}")
        stage = first_stage(circuits, cell, pin)
        if stage is None:
            others.append(f"{cell}/{pin}")
            continue
        if stage not in stages:
            stages.append(stage)
        owners[(cell, pin)] = stages.index(stage)
    if stages:
        with ThreadPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
            results = list(pool.map(lambda corner: sweep(args.work, args.models, stages, circuits, corner), CORNERS))
    else:
        results = []
    with open(args.out, 'w') as file:
        file.write("# cell pin corner nml nmh source, margins as fractions of the supply\n")
        for (cell, pin), index in sorted(owners.items()):
            for label, margins in results:
                nml, nmh = margins[index]
                file.write(f"{cell} {pin} {label} {nml:.4f} {nmh:.4f} ngspice DC sweep of {stages[index][0]}\n")
    smallest = [min(margins[index][level] for _, margins in results for index in range(len(stages))) for level in (0, 1)] \
        if results else [0, 0]
    print(f"spice margins: {len(owners)} pins with an inverter first stage, {len(CORNERS)} corners, "
          f"smallest NML {smallest[0]:.3f}, NMH {smallest[1]:.3f} of the supply")
    if others:
        print(f"spice margins: CCS noise only for {', '.join(others)}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
