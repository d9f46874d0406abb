#!/usr/bin/env python3
# IR drop map

import argparse
import csv
import struct
import sys
import zlib


def color(fraction):
    """Blue through green and yellow to red, for 0 to 1."""
    stops = [(0.0, (32, 48, 160)), (0.33, (40, 170, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(low_color, high_color))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the worst drop in each tile from a signoff voltage file.")
    parser.add_argument("voltages", help="ir/NET.voltage.csv of a signoff run")
    parser.add_argument("image")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
    parser.add_argument("--tile", type=float, default=2.0, help="tile size in um")
    parser.add_argument("--pixels", type=int, default=3, help="pixels a tile")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so drop is the rise")
    arguments = parser.parse_args()

    points = []
    with open(arguments.voltages) as table:
        for row in csv.DictReader(table):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                print(f"ir_map: unreadable row {row}")
                return 1
            drop = volts if arguments.ground else arguments.supply - volts
            points.append((x, y, drop))
    if not points:
        print(f"ir_map: no points in {arguments.voltages}")
        return 1

    # worst drop in each tile
    left = min(x for x, _, _ in points)
    bottom = min(y for _, y, _ in points)
    columns = int((max(x for x, _, _ in points) - left) / arguments.tile) + 1
    rows = int((max(y for _, y, _ in points) - bottom) / arguments.tile) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column = int((x - left) / arguments.tile)
        row = int((y - bottom) / arguments.tile)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    peak = max(drop for _, _, drop in points)

    # draw with the top of the layout at the top of the image
    image_rows = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            drop = worst[row][column]
            pixel = (255, 255, 255) if drop is None else color(drop / peak if peak > 0 else 0.0)
            line.extend([pixel] * arguments.pixels)
        image_rows.extend([line] * arguments.pixels)
    write_png(arguments.image, columns * arguments.pixels, rows * arguments.pixels, image_rows)
    print(f"ir_map: {len(points)} points, worst drop {peak * 1000:.3f} mV "
          f"({100 * peak / arguments.supply:.3f}% of {arguments.supply} V), scale 0 (blue) to worst (red), "
          f"{arguments.tile} um tiles, {arguments.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
