#!/usr/bin/env python3
"""Draw a timing path's cells over the die and its macros as a PNG, with the port it ends at."""
import argparse
import re
import sys

from congestion_map import BACKGROUND, DIE_EDGE, MACRO, lef_sizes, macro_boxes, read_def, write_png

SCALE_UM = 3.2                      # microns per pixel
LINK = (120, 120, 120)
START = (60, 220, 60)               # the path's first cell
END = (240, 50, 50)                 # the flop whose arc the path runs through
CELL = (250, 210, 40)
NEW = (240, 80, 240)                # cells that the released layout does not hold
EXTRA = (60, 200, 230)
PORT = (255, 255, 255)


def placements(text, units):
    cells = {}
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \)", text, re.M):
        cells[name.replace("\\", "")] = (master, float(x) / units, float(y) / units)
    return cells


def port_place(text, units, name):
    match = re.search(r"^\s*- %s \+ NET .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)" % re.escape(name), text, re.M | re.S)
    if not match:
        sys.exit(f"path map: no placed port {name}")
    return float(match.group(1)) / units, float(match.group(2)) / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the SRAM's LEF, for its size")
    parser.add_argument("--chain", required=True, help="the path's cells in order, separated by spaces")
    parser.add_argument("--end", required=True, help="the flop whose clear arc the path runs through")
    parser.add_argument("--port", required=True)
    parser.add_argument("--new", default="", help="pattern of cells added by a change")
    parser.add_argument("--extra", default="", help="pattern of other cells to mark")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, units, text = read_def(args.def_path)
    cells = placements(text, units)
    chain = args.chain.split()
    if len(chain) < 2:
        sys.exit("path map: a chain needs two cells at least")
    missing = [name for name in chain if name not in cells]
    if missing:
        sys.exit(f"path map: no placed cell {missing[0]}")

    width = int((die[2] - die[0]) / SCALE_UM) + 1
    height = int((die[3] - die[1]) / SCALE_UM) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def pixel(x_um, y_um):
        return (min(width - 1, max(0, int((x_um - die[0]) / SCALE_UM))),
                min(height - 1, max(0, int((y_um - die[1]) / SCALE_UM))))

    def put(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            pixels[height - 1 - y][x] = colour

    def fill(box, colour):
        x0, y0 = pixel(box[0], box[1])
        x1, y1 = pixel(box[2], box[3])
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                put(x, y, colour)

    def line(a, b, colour):
        (x0, y0), (x1, y1) = a, b
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            put(round(x0 + (x1 - x0) * step / steps), round(y0 + (y1 - y0) * step / steps), colour)

    def mark(place, colour, size=2):
        x, y = place
        for dy in range(-size, size + 1):
            for dx in range(-size, size + 1):
                put(x + dx, y + dy, colour)

    for box in macro_boxes(text, units, lef_sizes(args.lef)):
        fill(box, MACRO)
    for x in range(width):
        pixels[0][x] = pixels[height - 1][x] = DIE_EDGE
    for row in pixels:
        row[0] = row[width - 1] = DIE_EDGE

    places = [pixel(cells[name][1], cells[name][2]) for name in chain]
    port = pixel(*port_place(text, units, args.port))
    for a, b in zip(places + [], places[1:] + [port]):
        line(a, b, LINK)
    if args.extra:
        for name, (master, x, y) in cells.items():
            if re.match(args.extra, name):
                mark(pixel(x, y), EXTRA, 1)
    for name, place in zip(chain, places):
        colour = START if name == chain[0] else END if name == args.end else CELL
        if args.new and re.match(args.new, name):
            colour = NEW
        mark(place, colour)
    mark(port, PORT, 3)

    write_png(args.out, width, height, pixels)
    print(f"path map: {len(chain)} cells to port {args.port}, {args.out}")


if __name__ == "__main__":
    main()
