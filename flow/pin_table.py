#!/usr/bin/env python3
import argparse
import csv
import re
import sys

EDGES = ("north", "east", "south", "west")

# Rectangle offset seen from the pin's origin, for each DEF orientation
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text).group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                        re.search(r"DIEAREA([^;]*);", text).group(1))]
    die = (min(x for x, _ in corners), min(y for _, y in corners),
           max(x for x, _ in corners), max(y for _, y in corners))
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        sys.exit(f"{path}: no PINS section")
    pins = []
    for entry in section.group(1).split(";"):
        if not entry.strip().startswith("-"):
            continue
        name = entry.split()[1]
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        layers = re.findall(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if len(layers) != 1 or place is None:
            sys.exit(f"{path}: pin {name} needs exactly one shape and a placement")
        layer, x1, y1, x2, y2 = layers[0]
        offset_x, offset_y = TURNS[place.group(3)]((int(x1) + int(x2)) / 2, (int(y1) + int(y2)) / 2)
        pins.append({
            "name": name,
            "direction": direction.group(1).lower() if direction else "inout",
            "layer": layer,
            "x": int(place.group(1)) + offset_x,
            "y": int(place.group(2)) + offset_y,
        })
    return units, die, pins


def nearest_edge(pin, die):
    lx, ly, ux, uy = die
    gaps = {"north": uy - pin["y"], "east": ux - pin["x"], "south": pin["y"] - ly, "west": pin["x"] - lx}
    return min(EDGES, key=lambda edge: gaps[edge])


def main():
    parser = argparse.ArgumentParser(description="Table of a layout's signal pins from its DEF")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units, die, pins = read_def(args.def_file)
    for pin in pins:
        pin["edge"] = nearest_edge(pin, die)

    # ORDER ALONG EACH EDGE
    # North and south count from west to east, west and east from south to north.
    rows = []
    for edge in EDGES:
        along = "x" if edge in ("north", "south") else "y"
        members = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: (pin[along], pin["name"]))
        for order, pin in enumerate(members, start=1):
            rows.append([pin["name"], pin["direction"], edge, pin["layer"],
                         f"{pin['x'] / units:.3f}", f"{pin['y'] / units:.3f}", order])

    with open(args.output, "w", newline="") as handle:
        handle.write("# die_um " + " ".join(f"{value / units:.3f}" for value in die) + "\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "direction", "edge", "layer", "x_um", "y_um", "order"])
        writer.writerows(rows)
    print(f"{len(rows)} signal pins written to {args.output}")


if __name__ == "__main__":
    main()
