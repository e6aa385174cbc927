#!/usr/bin/env python3
"""Routing demand map of a layout at global routing, from the router's guides.

Each net's guide boxes cover the gcells that its wire may use on a layer.
Every gcell of a box counts one track of demand on that layer. The map shows,
for each gcell, the demand on M2 to M7 over the tracks those layers offer
there, and the script prints the mean and the highest gcells. It estimates
demand the way the router's guides give it, and knows nothing of blockages,
so it reads lower than the router's own count under the SRAMs' obstructions.
"""

import argparse
import struct
import sys
import zlib

# ASAP7 routing pitches in um, M2 to M7
PITCH_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}


def read_guides(path):
    boxes = []
    with open(path) as stream:
        inside = False
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "(":
                inside = True
            elif words[0] == ")":
                inside = False
            elif inside:
                if len(words) != 5:
                    raise ValueError(f"{path}:{number}: unread guide line: {line.strip()}")
                boxes.append((*map(int, words[:4]), words[4]))
    if not boxes:
        raise ValueError(f"{path}: no guides")
    return boxes


def colour(ratio):
    # blue through green and yellow to red at full use, white above
    if ratio > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 60)), (0.25, (30, 90, 200)), (0.5, (40, 180, 80)),
             (0.75, (240, 210, 40)), (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("guides", help="route.guide of the global routing stage")
    parser.add_argument("--png", required=True)
    parser.add_argument("--dbu", type=int, default=1000, help="database units a micron")
    parser.add_argument("--scale", type=int, default=3, help="pixels a gcell")
    arguments = parser.parse_args()
    try:
        boxes = read_guides(arguments.guides)
    except (OSError, ValueError) as error:
        print(f"Congestion map: FAIL: {error}")
        return 1

    tile = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
    x_min = min(box[0] for box in boxes)
    y_min = min(box[1] for box in boxes)
    columns = (max(box[2] for box in boxes) - x_min) // tile
    rows = (max(box[3] for box in boxes) - y_min) // tile
    demand = [[0] * columns for _ in range(rows)]
    for x0, y0, x1, y1, layer in boxes:
        if layer not in PITCH_UM:
            continue
        for row in range((y0 - y_min) // tile, (y1 - y_min) // tile):
            line = demand[row]
            for column in range((x0 - x_min) // tile, (x1 - x_min) // tile):
                line[column] += 1
    tile_um = tile / arguments.dbu
    capacity = sum(tile_um / pitch for pitch in PITCH_UM.values())

    ratios = [[value / capacity for value in line] for line in demand]
    flat = sorted(((ratio, row, column) for row, line in enumerate(ratios)
                   for column, ratio in enumerate(line)), reverse=True)
    mean = sum(ratio for ratio, _, _ in flat) / len(flat)
    over = sum(1 for ratio, _, _ in flat if ratio > 1.0)
    image = []
    for line in reversed(ratios):
        pixels = []
        for ratio in line:
            pixels.extend(colour(ratio) * arguments.scale)
        image.extend([pixels] * arguments.scale)
    write_png(arguments.png, image)

    print(f"Congestion map: {arguments.guides}, {columns} x {rows} gcells of {tile_um:.3f} um, "
          f"{capacity:.1f} tracks each on M2 to M7")
    print(f"Congestion map: guide demand mean {100 * mean:.1f}%, {over} gcells above 100%, written to {arguments.png}")
    for ratio, row, column in flat[:3]:
        print(f"Congestion map: {100 * ratio:.1f}% at ({(x_min + column * tile) / arguments.dbu:.1f}, "
              f"{(y_min + row * tile) / arguments.dbu:.1f}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
