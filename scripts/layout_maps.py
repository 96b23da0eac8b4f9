#!/usr/bin/env python3
# Congestion and IR maps of a layout

import argparse
import csv
import re
import struct
import sys
import zlib

# Routing pitch of each layer's tracks (um) and its direction, as the floorplan makes them
PITCH_UM = {"M2": 0.270 / 7, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(share):
    """Green at 0, yellow at half, red at 1 and above."""
    share = max(0.0, min(1.0, share))
    return (int(255 * min(1.0, 2 * share)), int(255 * min(1.0, 2 * (1 - share))), 0)


def draw(values, die, scale, path, full):
    columns, rows = int(die[0] / scale) + 1, int(die[1] / scale) + 1
    pixels = [[(0, 0, 0)] * columns for _ in range(rows)]
    for (column, row), value in values.items():
        if 0 <= column < columns and 0 <= row < rows:
            pixels[rows - 1 - row][column] = colour(value / full)
    # enlarge each bin to four pixels a side
    big = [[pixel for pixel in line for _ in range(4)] for line in pixels for _ in range(4)]
    write_png(path, big, columns * 4, rows * 4)


def die_of(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return numbers[2] / dbu, numbers[3] / dbu, dbu
    sys.exit(f"layout_maps: no DIEAREA in {def_path}")


def congestion(guide_path, def_path, out, scale, adjustment):
    """Track demand of the global routes over the tracks left after the adjustment, per bin, worst layer."""
    width, height, dbu = die_of(def_path)
    demand = {}
    with open(guide_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in PITCH_UM:
                continue
            x0, y0, x1, y1 = (int(value) / dbu for value in fields[:4])
            layer = fields[4]
            # a box that spans several cells along the layer's direction is a wire; a single cell is pin access
            horizontal = layer in HORIZONTAL
            length = (x1 - x0) if horizontal else (y1 - y0)
            across = (y1 - y0) if horizontal else (x1 - x0)
            if length <= across * 1.5:
                continue
            middle = (y0 + y1) / 2 if horizontal else (x0 + x1) / 2
            start, end = (x0, x1) if horizontal else (y0, y1)
            position = start
            while position < end:
                step = min(end, (int(position / scale) + 1) * scale) - position
                key = (int(position / scale), int(middle / scale)) if horizontal else (int(middle / scale), int(position / scale))
                demand[(key, layer)] = demand.get((key, layer), 0.0) + step
                position += step
    worst = {}
    for (key, layer), length in demand.items():
        capacity = scale * scale / PITCH_UM[layer] * (1 - adjustment)
        worst[key] = max(worst.get(key, 0.0), length / capacity)
    draw(worst, (width, height), scale, out, 1.0)
    shares = sorted(worst.values())
    over = sum(share > 1.0 for share in shares)
    print(f"layout_maps: congestion of {len(shares)} bins of {scale} um, worst layer per bin: "
          f"median {shares[len(shares) // 2]:.2f}, 99th percentile {shares[int(0.99 * (len(shares) - 1))]:.2f}, "
          f"highest {shares[-1]:.2f}, {over} bins above the tracks left; wrote {out}")


def ir(voltage_path, def_path, out, scale, supply):
    """Static drop per bin, the worst instance in each, scaled to the worst of the net."""
    width, height, _ = die_of(def_path)
    worst = {}
    with open(voltage_path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = supply - voltage if supply > 0 else voltage
            key = (int(float(row["X location"]) / scale), int(float(row["Y location"]) / scale))
            worst[key] = max(worst.get(key, 0.0), drop)
    if not worst:
        sys.exit(f"layout_maps: no rows in {voltage_path}")
    highest = max(worst.values())
    draw(worst, (width, height), scale, out, highest)
    print(f"layout_maps: IR drop of {voltage_path}, highest {1000 * highest:.2f} mV (red); wrote {out}")


def main():
    parser = argparse.ArgumentParser(description="Draw a congestion map from global routing guides, or a static IR map.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout, for the die")
    parser.add_argument("--guide", help="global routing guides")
    parser.add_argument("--voltage", help="voltage per instance pin (CSV of the sign-off's IR check)")
    parser.add_argument("--supply", type=float, default=0.0, help="supply voltage for a power net, 0 for ground")
    parser.add_argument("--adjustment", type=float, default=0.25, help="share of each layer's tracks kept free by global routing")
    parser.add_argument("--scale", type=float, default=3.0, help="bin size in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if bool(args.guide) == bool(args.voltage):
        sys.exit("layout_maps: give either --guide or --voltage")
    if args.guide:
        congestion(args.guide, args.def_file, args.out, args.scale, args.adjustment)
    else:
        ir(args.voltage, args.def_file, args.out, args.scale, args.supply)


if __name__ == "__main__":
    main()
