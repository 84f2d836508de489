#!/usr/bin/env python3
# IR drop map
import csv
import struct
import sys
import zlib

BIN_UM = 5.0


def colour(fraction):
    """Blue through green and yellow to red; full red at the limit and above."""
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (20, 30, 140)), (0.35, (0, 170, 90)), (0.7, (240, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * step) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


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


def main():
    if len(sys.argv) != 6:
        print("usage: ir_map.py VOLTAGES.csv NET SUPPLY_V LIMIT_PCT OUT.png")
        return 2
    path, net, supply, limit_pct, out_path = sys.argv[1:]
    supply = float(supply)
    limit = float(limit_pct) / 100.0 * supply

    # Read each pin's drop
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        print("FAIL %s holds no pin voltage" % path)
        return 1

    # Keep the worst drop of each bin
    width = int(max(x for x, _, _ in points) / BIN_UM) + 2
    height = int(max(y for _, y, _ in points) / BIN_UM) + 2
    worst = {}
    for x, y, drop in points:
        key = (int(x / BIN_UM), int(y / BIN_UM))
        worst[key] = max(worst.get(key, 0.0), drop)

    # Draw north up, with a scale bar from no drop to the limit along the bottom
    bar = 12
    rows = []
    for row in range(height - 1, -1, -1):
        pixels = []
        for column in range(width):
            drop = worst.get((column, row))
            pixels.extend((235, 235, 235) if drop is None else colour(drop / limit))
        rows.append(pixels)
    for _ in range(bar):
        rows.append([value for column in range(width) for value in colour(column / (width - 1))])
    write_png(out_path, width, height + bar, rows)

    over = sum(1 for _, _, drop in points if drop > limit)
    print("%s: %d pins, worst %.2f mV, %d pins above %.2f mV, map %s" % (
        net, len(points), 1e3 * max(drop for _, _, drop in points), over, 1e3 * limit, out_path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
