#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

HEADER = ["net", "x_um", "y_um", "pad_um"]
NET_COLOURS = {"VDD": (205, 35, 35), "VSS": (35, 70, 200)}
BACKGROUND = (255, 255, 255)
DIE_LINE = (0, 0, 0)
TILE_FILL = (228, 228, 228)
TILE_LINE = (110, 110, 110)
SWAPPED_ORIENTATIONS = {"E", "W", "FE", "FW"}


def fail(text):
    sys.exit(f"FAIL  bump_map: {text}")


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_bumps(path):
    with open_text(path) as source:
        lines = source.read().splitlines()
    if not lines:
        fail(f"{path}: empty file, expected the header {','.join(HEADER)}")
    if [field.strip() for field in lines[0].split(",")] != HEADER:
        fail(f"{path}: header is '{lines[0]}', expected '{','.join(HEADER)}'")

    bumps = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = [field.strip() for field in line.split(",")]
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            net = fields[0]
            x, y, pad = (float(field) for field in fields[1:])
        except ValueError:
            fail(f"{path} line {number}: cannot parse '{line}'")
        if net not in NET_COLOURS:
            fail(f"{path} line {number}: net {net} is neither VDD nor VSS")
        if pad <= 0:
            fail(f"{path} line {number}: pad size {pad} um")
        bumps.append((net, x, y, pad))
    if not bumps:
        fail(f"{path}: no bumps")
    return bumps


def read_macro_size(path):
    name = None
    with open_text(path) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO" and name is None:
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                return name, float(words[1]), float(words[3])
    fail(f"{path}: no MACRO with a SIZE")


# die outline and the placed instances of one master, read no further than the components
def read_def(path, master):
    units = None
    die = None
    placed = []
    placement = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    in_components = False
    statement = ""
    with open_text(path) as source:
        for line in source:
            text = line.strip()
            if not in_components:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", text)]
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif text.startswith("COMPONENTS"):
                    in_components = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            if text.startswith("-"):
                statement = text
            elif statement:
                statement += " " + text
            if statement.endswith(";"):
                match = placement.match(statement)
                if match and match.group(2) == master:
                    name, _, x, y, orientation = match.groups()
                    placed.append((name, int(x), int(y), orientation))
                statement = ""
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if not placed:
        fail(f"{path}: no placed instance of {master}")
    scale = 1.0 / units
    die_um = tuple(value * scale for value in die)
    return die_um, [(name, x * scale, y * scale, orientation) for name, x, y, orientation in placed]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    try:
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))
    except OSError as error:
        fail(f"cannot write {path}: {error.strerror}")


class Canvas:
    def __init__(self, size, die, margin):
        self.size = size
        self.left, self.bottom, right, top = die
        self.scale = (size - 2 * margin) / max(right - self.left, top - self.bottom)
        self.margin = margin
        self.rows = [[BACKGROUND] * size for _ in range(size)]

    def column(self, x):
        return round(self.margin + (x - self.left) * self.scale)

    def row(self, y):
        return self.size - 1 - round(self.margin + (y - self.bottom) * self.scale)

    def fill(self, box, colour):
        left, bottom, right, top = box
        for row in range(max(self.row(top), 0), min(self.row(bottom), self.size - 1) + 1):
            for column in range(max(self.column(left), 0), min(self.column(right), self.size - 1) + 1):
                self.rows[row][column] = colour

    def outline(self, box, colour):
        left, bottom, right, top = box
        thin = 0.5 / self.scale
        self.fill((left, bottom, right, bottom + thin), colour)
        self.fill((left, top - thin, right, top), colour)
        self.fill((left, bottom, left + thin, top), colour)
        self.fill((right - thin, bottom, right, top), colour)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bumps", help="bump map, net,x_um,y_um,pad_um")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF with the tiles placed")
    parser.add_argument("--lef", required=True, help="the tile's abstract, for its name and size")
    parser.add_argument("--output", required=True)
    parser.add_argument("--pixels", type=int, default=400, help="width and height of the picture")
    args = parser.parse_args()

    bumps = read_bumps(args.bumps)
    master, width, height = read_macro_size(args.lef)
    die, tiles = read_def(args.def_path, master)
    canvas = Canvas(args.pixels, die, margin=6)

    # tiles
    for _, x, y, orientation in tiles:
        tile_width, tile_height = (height, width) if orientation in SWAPPED_ORIENTATIONS else (width, height)
        box = (x, y, x + tile_width, y + tile_height)
        canvas.fill(box, TILE_FILL)
        canvas.outline(box, TILE_LINE)

    # bumps over the tiles, then the die edge
    for net, x, y, pad in bumps:
        canvas.fill((x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2), NET_COLOURS[net])
    canvas.outline(die, DIE_LINE)

    write_png(args.output, args.pixels, args.pixels, canvas.rows)
    counts = {net: sum(1 for bump in bumps if bump[0] == net) for net in NET_COLOURS}
    pads = sorted({bump[3] for bump in bumps})
    print(f"{args.bumps}: {counts['VDD']} VDD and {counts['VSS']} VSS bumps, pads {', '.join(f'{pad:g}' for pad in pads)} um; "
          f"{len(tiles)} {master} on a {die[2] - die[0]:g} x {die[3] - die[1]:g} um die; wrote {args.output}")


if __name__ == "__main__":
    main()
