#!/usr/bin/env python3
# Layout picture by unit
import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from raster import Canvas, die_area  # noqa: E402

# Units by instance name, first match wins
UNITS = [
    ("lane 0", r"g_lane\[0\]", (31, 119, 180)),
    ("lane 1", r"g_lane\[1\]", (255, 127, 14)),
    ("lane 2", r"g_lane\[2\]", (44, 160, 44)),
    ("lane 3", r"g_lane\[3\]", (148, 103, 189)),
    ("map banks", r"g_bank\[", (140, 86, 75)),
    ("map crossbar", r"u_map_crossbar", (227, 119, 194)),
    ("scanner", r"u_scanner", (23, 190, 207)),
    ("dispatcher", r"u_dispatcher", (188, 189, 34)),
    ("state store", r"u_state_store", (214, 39, 40)),
    ("error queue, report", r"u_error_queue|u_report_tx", (0, 100, 100)),
    ("registers, BIST", r"u_csr|u_reg_port|u_mbist_ctrl", (60, 60, 140)),
    ("clock buffers, gates", r"clkbuf|.*clock_gate|.*clock_mux|g_group\[", (60, 60, 60)),
    ("other buffers", r"", (175, 175, 175)),
]
SKIPPED_MASTERS = re.compile(r"sg13g2_(fill|decap|antenna)")
MACRO_COLOUR = (200, 200, 212)
TRUNK_COLOUR = (0, 0, 0)
TRUNK_LAYERS = ("Metal4", "Metal5")
# Cell area share at which a pixel takes its unit's full colour
FULL_DENSITY = 0.6


def read_sizes(lef_paths):
    sizes = {}
    name = None
    for path in lef_paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    """Placed instances (name, master, x, y, orientation) and the clock trunks' wires on their layers.

    The trunks are the clock nets with a non-default rule, which the clock tree stage gives its upper
    levels."""
    instances = []
    wires = []
    units = 1000.0
    section = None
    statement = ""
    clock = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                    if match:
                        name = match.group(1).replace("\\", "")
                        instances.append((name, match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5)))
                    statement = ""
            elif section == "NETS":
                if words[0] == "-":
                    clock = False
                if "NONDEFAULTRULE" in words and "CLOCK" in words:
                    clock = True
                if not clock:
                    continue
                if words[0] == "NEW":
                    layer = words[1]
                elif words[:2] == ["+", "ROUTED"]:
                    layer = words[2]
                else:
                    continue
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line)
                if layer in TRUNK_LAYERS and len(points) >= 2 and "RECT" not in words:
                    (ax, ay), (bx, by) = points[0], points[1]
                    bx = ax if bx == "*" else bx
                    by = ay if by == "*" else by
                    wires.append((int(ax) / units, int(ay) / units, int(bx) / units, int(by) / units))
    return instances, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed layout (DEF)")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cell and macro sizes")
    parser.add_argument("--run", required=True, help="name of the run that made the layout")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()
    if not args.run.strip():
        print("FAIL name the run that made the layout")
        return 1

    # Read the layout
    print("reading %s" % args.def_file)
    sizes = read_sizes(args.lef)
    x0, y0, x1, y1 = die_area(args.def_file)
    instances, wires = read_def(args.def_file)
    print("%d instances, %d clock trunk wire pieces on %s" % (len(instances), len(wires), " and ".join(TRUNK_LAYERS)))
    if not instances:
        print("FAIL no placed instance in %s" % args.def_file)
        return 1

    # Add up the cell area of each unit in every pixel
    scale = args.width / (x1 - x0)
    width = args.width
    height = int((y1 - y0) * scale) + 1
    patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
    area = numpy.zeros((len(UNITS), height, width), dtype=numpy.float32)
    macros = []
    counts = [0] * len(UNITS)
    missing = set()
    for name, master, x, y, orientation in instances:
        if SKIPPED_MASTERS.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        if w * h > 1000.0:
            macros.append((x, y, x + w, y + h))
            continue
        unit = next(index for index, pattern in enumerate(patterns) if pattern.match(name))
        counts[unit] += 1
        column = min(int((x + w / 2 - x0) * scale), width - 1)
        row = min(int((y1 - y - h / 2) * scale), height - 1)
        area[unit, row, column] += w * h
    if missing:
        print("FAIL no size for %s" % ", ".join(sorted(missing)))
        return 1

    # Colour each pixel by its largest unit, lighter where the cells are sparse
    # The area is spread over three by three pixels first, because a cell row is narrower than a pixel
    # pair and the cells' centres alone leave gaps.
    legend_width = 190
    canvas = Canvas(width + legend_width, height)
    padded = numpy.pad(area, ((0, 0), (1, 1), (1, 1)))
    area = sum(padded[:, dy:dy + height, dx:dx + width] for dy in range(3) for dx in range(3)) / 9.0
    total = area.sum(axis=0)
    leading = area.argmax(axis=0)
    pixel_area = (1.0 / scale) ** 2
    density = numpy.clip(total / (FULL_DENSITY * pixel_area), 0.0, 1.0)
    density = numpy.round(density * 4.0) / 4.0
    colours = numpy.array([colour for _, _, colour in UNITS], dtype=numpy.float32)
    shade = colours[leading] * density[..., None] + 255.0 * (1.0 - density[..., None])
    canvas.pixels[:, :width] = shade

    # Draw the macros and the clock wires
    for left, bottom, right, top in macros:
        box = ((left - x0) * scale, (y1 - top) * scale, (right - x0) * scale, (y1 - bottom) * scale)
        canvas.box(*box, MACRO_COLOUR)
        canvas.frame(*[int(value) for value in box], (40, 40, 40))
    for wx0, wy0, wx1, wy1 in wires:
        left, right = sorted(((wx0 - x0) * scale, (wx1 - x0) * scale))
        top, bottom = sorted(((y1 - wy0) * scale, (y1 - wy1) * scale))
        canvas.box(left, top, max(right, left + 2), max(bottom, top + 2), TRUNK_COLOUR)
    canvas.frame(0, 0, width, height, (0, 0, 0))

    # Write the legend
    top = 8
    left = width + 12
    canvas.text(left, top, "Run %s" % args.run, 10)
    top += 22
    entries = [(label, colour) for (label, _, colour), count in zip(UNITS, counts) if count]
    entries += [("SRAM macro", MACRO_COLOUR), ("clock trunks", TRUNK_COLOUR)]
    for label, colour in entries:
        canvas.box(left, top, left + 12, top + 10, colour)
        canvas.text(left + 18, top, label, 9)
        top += 17
    canvas.write_png(args.png)
    print("picture of %.1f x %.1f um, %d macros, written to %s (%d bytes)" % (
        x1 - x0, y1 - y0, len(macros), args.png, os.path.getsize(args.png)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
