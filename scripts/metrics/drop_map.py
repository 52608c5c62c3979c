#!/usr/bin/env python3
"""Usage: drop_map.py VOLTAGES --supply V --def DEF --output PNG [--ground] [--scale MV] [--bin UM]

VOLTAGES is the per-pin voltage table of sign-off's IR check, with the columns
Instance, Terminal, Layer, X location, Y location and Voltage. Each bin shows its
worst drop, from blue (none) to red (the top of the scale).
"""
import argparse
import csv
import struct
import sys
import zlib


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def die_size(path):
    units = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    sys.exit(f"drop_map: unparsed DIEAREA in {path}: {line.strip()}")
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    sys.exit(f"drop_map: no UNITS and DIEAREA in {path}")


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 160), (0, 190, 220), (0, 190, 0), (240, 220, 0), (220, 0, 0)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = int(fraction)
    if low >= len(stops) - 1:
        return stops[-1]
    part = fraction - low
    return tuple(int(a + (b - a) * part) for a, b in zip(stops[low], stops[low + 1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the IR check")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground net")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for its die area")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale", type=float, default=None, help="drop in mV at full red")
    parser.add_argument("--pixels", type=int, default=3, help="pixels a bin")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    width, height = die_size(args.def_file)
    columns = int(width / args.bin + 0.999)
    rows = int(height / args.bin + 0.999)
    worst = [[None] * columns for _ in range(rows)]
    count = 0
    with open(args.voltages) as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header is None or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map: unexpected header in {args.voltages}: {header}")
        for line in reader:
            if len(line) != 6:
                sys.exit(f"drop_map: unparsed line {reader.line_num}: {line}")
            x, y, volts = float(line[3]), float(line[4]), float(line[5])
            drop = volts if args.ground else args.supply - volts
            column = min(max(int(x / args.bin), 0), columns - 1)
            row = min(max(int(y / args.bin), 0), rows - 1)
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
            count += 1
    if count == 0:
        sys.exit(f"drop_map: no pins in {args.voltages}")

    peak = max(d for line in worst for d in line if d is not None)
    scale = args.scale / 1000.0 if args.scale else peak
    image = []
    for row in reversed(range(rows)):
        pixels = []
        for column in range(columns):
            drop = worst[row][column]
            rgb = (255, 255, 255) if drop is None else colour(drop / scale)
            pixels.extend(rgb * args.pixels)
        for _ in range(args.pixels):
            image.append(pixels)
    write_png(args.output, columns * args.pixels, rows * args.pixels, image)
    print(f"{args.voltages}: {count} pins, worst drop {peak * 1000:.2f} mV "
          f"({100 * peak / args.supply:.2f}% of {args.supply} V), full red at {scale * 1000:.2f} mV")


if __name__ == "__main__":
    main()
