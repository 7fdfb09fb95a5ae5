#!/usr/bin/env python3
"""Noise margins of a macro input from a DC sweep of its first stage in ngspice."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CORNERS = [(process, temperature, supply) for process in ('tt', 'ss', 'ff', 'sf', 'fs')
           for temperature in (-40, 100) for supply in (1.60, 1.95)]


def read_subcircuits(path):
    circuits = {}
    current = None
    with open(path) as file:
        lines = file.read().replace('\n+', ' ').splitlines()
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith('*'):
            continue
        if fields[0].upper() == '.SUBCKT':
            current = {'name': fields[1], 'ports': fields[2:], 'instances': [], 'text': [line]}
            circuits[fields[1]] = current
        elif fields[0].upper() == '.ENDS':
            if current is not None:
                current['text'].append(line)
            current = None
        elif current is not None:
            current['text'].append(line)
            if fields[0][0] in 'Xx':
                nodes = [field for field in fields[1:] if '=' not in field]
                current['instances'].append((fields[0], nodes[:-1], nodes[-1]))
    return circuits


def first_stages(circuits, cell, pin):
    """Leaf subcircuits whose transistor gates the pin reaches, with the port names on the way."""
    found = []
    pending = [(cell, pin)]
    while pending:
        name, net = pending.pop()
        circuit = circuits[name]
        for _, nodes, master in circuit['instances']:
            if net not in nodes:
                continue
            if master.startswith('sky130_fd_pr__'):
                if nodes.index(net) == 1 and (name, net) not in found:
                    found.append((name, net))
                continue
            if master not in circuits:
                raise SystemExit(f"spice_margins: no subcircuit {master}")
            pending.append((master, circuits[master]['ports'][nodes.index(net)]))
    return found


def sweep(work, models, circuit, pin, output, corner):
    process, temperature, supply = corner
    tag = f"{circuit['name']}_{pin}_{process}_{temperature}_{supply:.2f}"
    deck = os.path.join(work, tag + '.spice')
    data = os.path.join(work, tag + '.txt')
    ports = ' '.join({pin: 'in', output: 'out', 'vdd': 'supply', 'gnd': '0'}.get(port, port)
                     for port in circuit['ports'])
    with open(deck, 'w') as file:
        file.write(f"* DC transfer of {circuit['name']} from {pin}\n")
        file.write(f".lib {models} {process}\n")
        file.write('\n'.join(circuit['text']) + '\n')
        file.write(f".temp {temperature}\n")
        file.write(f"vsupply supply 0 {supply}\nvin in 0 0\n")
        file.write(f"x1 {ports} {circuit['name']}\n")
        file.write(f".control\ndc vin 0 {supply} 0.001\nwrdata {data} v(out)\nquit\n.endc\n.end\n")
    result = subprocess.run(['ngspice', '-b', deck], capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or not os.path.exists(data):
        raise SystemExit(f"spice_margins: ngspice failed on {deck}: {result.stderr[-400:]}")
    points = []
    with open(data) as file:
        for line in file:
            fields = line.split()
            if len(fields) >= 2:
                points.append((float(fields[0]), float(fields[1])))
    slopes = [((a[0] + b[0]) / 2, (b[1] - a[1]) / (b[0] - a[0])) for a, b in zip(points, points[1:])]
    steep = [vin for vin, slope in slopes if slope <= -1]
    if len(points) < 100 or not steep:
        raise SystemExit(f"spice_margins: no unity-gain point in {data}")
    vil, vih = steep[0], steep[-1]
    return (vil - points[-1][1]) / supply, (points[0][1] - vih) / supply, f"{process}_{temperature}C_{supply:.2f}V"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--cell', required=True)
    parser.add_argument('--pins', nargs='+', required=True)
    parser.add_argument('--models', required=True, help='the kit model library with its corner sections')
    parser.add_argument('--work', required=True)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    circuits = read_subcircuits(args.netlist)
    if args.cell not in circuits:
        raise SystemExit(f"spice_margins: no subcircuit {args.cell} in {args.netlist}")
    jobs = []
    for pin in args.pins:
        stages = first_stages(circuits, args.cell, pin)
        if not stages:
            raise SystemExit(f"spice_margins: {args.cell}/{pin} reaches no transistor gate")
        for name, net in stages:
            circuit = circuits[name]
            others = [port for port in circuit['ports'] if port not in (net, 'vdd', 'gnd')]
            if len(others) != 1:
                raise SystemExit(f"spice_margins: first stage {name} of {pin} is not a single-input stage")
            for corner in CORNERS:
                jobs.append((pin, name, corner, (args.work, args.models, circuit, net, others[0], corner)))
    with ThreadPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
        results = list(pool.map(lambda job: sweep(*job[3]), jobs))
    with open(args.out, 'w') as file:
        file.write("# cell pin corner nml nmh source, margins as fractions of the supply\n")
        for (pin, name, corner, _), (nml, nmh, label) in zip(jobs, results):
            file.write(f"{args.cell} {pin} {label} {nml:.4f} {nmh:.4f} ngspice DC sweep of {name}\n")
    print(f"spice margins: {args.cell} {' '.join(args.pins)}, {len(results)} sweeps, "
          f"smallest NML {min(r[0] for r in results):.3f}, NMH {min(r[1] for r in results):.3f} of the supply")
    return 0


if __name__ == '__main__':
    sys.exit(main())
