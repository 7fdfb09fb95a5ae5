#!/usr/bin/env python3
import argparse
import csv
import sys


def read_pins(path):
    die = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("# die_um"):
                die = [round(float(value) * 1000) for value in line.split()[2:6]]
            elif not line.startswith("#"):
                lines.append(line)
    if die is None:
        sys.exit(f"{path}: no '# die_um' line")
    pins = {}
    for row in csv.DictReader(lines):
        # Coordinates compared in whole nanometres, the DEF's grid
        row["x"] = round(float(row["x_um"]) * 1000)
        row["y"] = round(float(row["y_um"]) * 1000)
        pins[row["name"]] = row
    if not pins:
        sys.exit(f"{path}: no pins")
    return die, pins


def um(value):
    return f"{value / 1000:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two revisions of the block")
    parser.add_argument("base")
    parser.add_argument("revision")
    args = parser.parse_args()

    base_die, base = read_pins(args.base)
    new_die, new = read_pins(args.revision)
    faults = []

    # PRESENCE AND KIND
    for name in sorted(set(base) - set(new)):
        faults.append(f"{name} is missing from {args.revision}")
    for name in sorted(set(new) - set(base)):
        faults.append(f"{name} is missing from {args.base}")
    common = sorted(set(base) & set(new))
    for name in common:
        for field in ("direction", "edge", "layer"):
            if base[name][field] != new[name][field]:
                faults.append(f"{name}: {field} {base[name][field]} became {new[name][field]}")

    # NORTH, SOUTH AND WEST
    for name in common:
        if base[name]["edge"] == "east" or base[name]["edge"] != new[name]["edge"]:
            continue
        if (base[name]["x"], base[name]["y"]) != (new[name]["x"], new[name]["y"]):
            faults.append(f"{name} ({base[name]['edge']}) moved from ({um(base[name]['x'])}, {um(base[name]['y'])}) "
                          f"to ({um(new[name]['x'])}, {um(new[name]['y'])})")

    # EAST
    # The east edge moves by the change of the die width, and its pins with it, in order and at their spacing.
    if base_die[0] != new_die[0]:
        faults.append(f"west edge moved from x {um(base_die[0])} to {um(new_die[0])}")
    shift = (new_die[2] - new_die[0]) - (base_die[2] - base_die[0])
    base_east = sorted((pin for pin in base.values() if pin["edge"] == "east" and pin["name"] in new),
                       key=lambda pin: pin["y"])
    new_east = sorted((new[pin["name"]] for pin in base_east), key=lambda pin: pin["y"])
    base_order = [pin["name"] for pin in base_east]
    new_order = [pin["name"] for pin in new_east]
    if base_order != new_order:
        faults.append("east pins out of order: south to north " + " ".join(base_order) + " became " + " ".join(new_order))
    for pin in base_east:
        moved = new[pin["name"]]
        if moved["x"] - pin["x"] != shift or moved["y"] != pin["y"]:
            faults.append(f"{pin['name']} (east) moved by ({um(moved['x'] - pin['x'])}, {um(moved['y'] - pin['y'])}); "
                          f"the edge moved by ({um(shift)}, 0.000)")

    if faults:
        for fault in faults:
            print(f"compare_pins: {fault}")
        print(f"compare_pins: FAIL, {len(faults)} difference(s) between {args.base} and {args.revision}")
        return 1
    print(f"compare_pins: PASS, {len(common)} pins, east edge and its {len(base_east)} pins moved by {um(shift)} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
