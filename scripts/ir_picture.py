#!/usr/bin/env python3
# IR drop pictures for the hand-off
import argparse
import csv
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from raster import Canvas, die_area  # noqa: E402

# The specification's case: the limit applies at 1.25 times the measured power. The grid is a linear
# resistive network fed at fixed voltages, so every drop scales with the load by the same factor.
POWER_SCALE = 1.25
BIN_UM = 4.0
MODES = {"func": "functional workload", "shift": "scan shift"}


def colour(fraction):
    """Blue through green and yellow to red, full red at the limit and above."""
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (20, 30, 140)), (0.35, (0, 170, 90)), (0.7, (240, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return tuple(a + (b - a) * step for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def read_summary(folder, mode):
    """Figures of one mode from the IR drop check's report and log."""
    figures = {}
    with open(os.path.join(folder, "ir_%s.rpt" % mode)) as handle:
        for line in handle:
            words = line.split(None, 1)
            if len(words) == 2:
                figures[words[0]] = words[1].strip()
    with open(os.path.join(folder, "ir_%s.log" % mode)) as handle:
        match = re.search(r"^Mode \S+, limit ([0-9.]+)% of ([0-9.]+) V per rail", handle.read(), re.M)
    if not match:
        raise ValueError("ir_%s.log gives no limit and supply" % mode)
    figures["limit_pct"] = float(match.group(1))
    figures["supply_v"] = float(match.group(2))
    for key in ("database", "power_mw", "VDD_drop_mv", "VSS_drop_mv"):
        if key not in figures:
            raise ValueError("ir_%s.rpt has no %s" % (mode, key))
    return figures


def draw(folder, mode, net, run, target):
    figures = read_summary(folder, mode)
    supply = figures["supply_v"]
    level = supply if net == "VDD" else 0.0
    limit_pct = figures["limit_pct"] * POWER_SCALE
    limit = limit_pct / 100.0 * supply
    x0, y0, x1, y1 = die_area(os.path.splitext(figures["database"])[0] + ".def")

    # Read each pin's drop at the measured power
    xs, ys, drops = [], [], []
    with open(os.path.join(folder, "ir_%s_%s.csv" % (mode, net)), newline="") as handle:
        for row in csv.DictReader(handle):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(abs(float(row["Voltage"]) - level))
    if not drops:
        raise ValueError("ir_%s_%s.csv holds no pin voltage" % (mode, net))
    xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)
    worst_index = int(numpy.argmax(drops))
    reported = float(figures["%s_drop_mv" % net])
    if abs(1e3 * drops[worst_index] - reported) > 0.01:
        raise ValueError("worst %s drop %.2f mV in the voltages, %.2f mV in the report" % (net, 1e3 * drops[worst_index], reported))
    drops = drops * POWER_SCALE
    worst = drops[worst_index]

    # Keep the worst drop of each bin
    columns = int((x1 - x0) / BIN_UM) + 1
    rows = int((y1 - y0) / BIN_UM) + 1
    grid = numpy.full((rows, columns), -1.0)
    column = numpy.clip(((xs - x0) / BIN_UM).astype(int), 0, columns - 1)
    row = numpy.clip(((y1 - ys) / BIN_UM).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (row, column), drops)

    # Fill the bins that hold no pin between others
    # The cell rows are 3.78 um apart and fillers carry no pin, so some bins inside the logic hold none.
    # Two passes of the worst neighbour fill those and leave the macros, which are far wider, empty.
    for _ in range(2):
        padded = numpy.pad(grid, 1, constant_values=-1.0)
        neighbours = numpy.max([padded[dy:dy + rows, dx:dx + columns] for dy in range(3) for dx in range(3)], axis=0)
        grid = numpy.where(grid < 0, neighbours, grid)

    # Draw the map, north up, with the taps and the worst pin
    margin = 10
    panel = 84
    canvas = Canvas(columns + 2 * margin, rows + 2 * margin + panel)
    palette = numpy.array([colour(step / 255.0) for step in range(256)], dtype=numpy.float32)
    levels = numpy.clip(grid / limit * 255.0, 0, 255).astype(int)
    image = palette[levels]
    image[grid < 0] = (225, 225, 225)
    canvas.pixels[margin:margin + rows, margin:margin + columns] = image
    canvas.frame(margin - 1, margin - 1, margin + columns + 1, margin + rows + 1, (0, 0, 0))
    with open(os.path.join(folder, "ir_%s_%s.src" % (mode, net))) as handle:
        for line in handle:
            fields = [float(value) for value in line.split(",")[:2]]
            px = margin + (fields[0] - x0) / BIN_UM
            py = margin + (y1 - fields[1]) / BIN_UM
            canvas.box(px - 3, py - 3, px + 4, py + 4, (255, 255, 255))
            canvas.frame(px - 3, py - 3, px + 4, py + 4, (0, 0, 0))
    px = margin + (xs[worst_index] - x0) / BIN_UM
    py = margin + (y1 - ys[worst_index]) / BIN_UM
    canvas.box(px - 8, py - 1, px + 9, py + 2, (0, 0, 0))
    canvas.box(px - 1, py - 8, px + 2, py + 9, (0, 0, 0))

    # Write the figures and the scale below the map
    top = margin + rows + 10
    canvas.text(margin, top, "%s static drop, %s, %.2f x %.1f mW" % (net, MODES[mode], POWER_SCALE, float(figures["power_mw"])), 12)
    canvas.text(margin, top + 20, "Worst %.2f mV (%.2f %% of %.2f V) at %.0f, %.0f um, marked by the cross" % (
        1e3 * worst, 100.0 * worst / supply, supply, xs[worst_index], ys[worst_index]), 10)
    canvas.text(margin, top + 36, "Run %s, %d cell pins, supply taps as squares" % (run, len(drops)), 10)
    bar = columns // 2
    bar_top = top + 56
    for step in range(bar):
        canvas.box(margin + step, bar_top, margin + step + 1, bar_top + 10, colour(step / (bar - 1)))
    canvas.frame(margin - 1, bar_top - 1, margin + bar + 1, bar_top + 11, (0, 0, 0))
    canvas.text(margin + bar + 10, bar_top, "0 to %.1f mV, the %.1f %% limit" % (1e3 * limit, limit_pct), 10)
    canvas.write_png(target)
    print("%s %s: worst %.2f mV (%.2f%%) at %.2f x power, limit %.1f%%, %s, %d bytes" % (
        mode, net, 1e3 * worst, 100.0 * worst / supply, POWER_SCALE, limit_pct, target, os.path.getsize(target)))
    return 100.0 * worst / supply <= limit_pct


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of the IR drop check")
    parser.add_argument("target", help="folder for the pictures")
    parser.add_argument("--run", required=True, help="name of the run that made the layout")
    args = parser.parse_args()
    if not args.run.strip():
        print("FAIL name the run that made the layout")
        return 1
    over = []
    for mode in MODES:
        for net in ("VDD", "VSS"):
            try:
                if not draw(args.folder, mode, net, args.run, os.path.join(args.target, "ir_%s_%s.png" % (mode, net))):
                    over.append("%s %s" % (mode, net))
            except (OSError, ValueError, KeyError) as error:
                print("FAIL %s %s: %s" % (mode, net, error))
                return 1
    for item in over:
        print("note: %s is over the limit" % item)
    print("IR drop pictures written to %s" % args.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
