#!/usr/bin/env python3
"""Draw the global-route overflow report over the die and its macros as a PNG."""
import argparse
import re
import struct
import sys
import zlib

SCALE_UM = 4.0                      # microns per pixel
BACKGROUND = (16, 16, 16)
MACRO = (70, 70, 110)
DIE_EDGE = (160, 160, 160)
HOT = [(250, 200, 40), (250, 120, 20), (230, 30, 30)]   # overflow of 1, 2, 3 or more tracks


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    return die, units, text


def macro_boxes(text, units, sizes):
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (sky130_sram_\S+) .*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", text, re.M):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = float(x) / units
        y0 = float(y) / units
        boxes.append((x0, y0, x0 + width, y0 + height))
    if not boxes:
        sys.exit("congestion map: no SRAM found in the DEF")
    return boxes


def lef_sizes(path):
    text = open(path).read()
    return {name: (float(w), float(h))
            for name, w, h in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)}


def overflow_boxes(path):
    boxes = []
    text = open(path).read()
    for over, x0, y0, x1, y1 in re.findall(
            r"congestion:(\d+)\s*\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", text):
        boxes.append((int(over), float(x0), float(y0), float(x1), float(y1)))
    if "violation type" in text and not boxes:
        sys.exit("congestion map: the report has violations but no line could be read")
    return boxes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the SRAM's LEF, for its size")
    parser.add_argument("--report", required=True, help="global-route congestion report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, units, text = read_def(args.def_path)
    width = int((die[2] - die[0]) / SCALE_UM) + 1
    height = int((die[3] - die[1]) / SCALE_UM) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) / SCALE_UM))
        x1 = min(width - 1, int((box[2] - die[0]) / SCALE_UM))
        y0 = max(0, int((box[1] - die[1]) / SCALE_UM))
        y1 = min(height - 1, int((box[3] - die[1]) / SCALE_UM))
        for y in range(y0, y1 + 1):
            row = pixels[height - 1 - y]
            for x in range(x0, x1 + 1):
                row[x] = colour

    for box in macro_boxes(text, units, lef_sizes(args.lef)):
        fill(box, MACRO)
    overflow = overflow_boxes(args.report)
    for over, *box in sorted(overflow):
        fill(box, HOT[min(over, 3) - 1])
    for x in range(width):
        pixels[0][x] = pixels[height - 1][x] = DIE_EDGE
    for row in pixels:
        row[0] = row[width - 1] = DIE_EDGE

    write_png(args.out, width, height, pixels)
    total = sum(over for over, *_ in overflow)
    print(f"congestion map: {len(overflow)} overflowing gcell edges, {total} tracks, {args.out}")


if __name__ == "__main__":
    main()
