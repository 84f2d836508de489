#!/usr/bin/env python3
"""Lay the worst path of a timing report over the layout: cell places, hops and routed wire by layer."""
import re
import sys

POINT = re.compile(r"^\s*(?:-?\d+\.\d+\s+)*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def unescape(name):
    return name.replace("\\", "")


def find_path(report, endpoint):
    """The pins of the launch and data part of the path to one endpoint, as (pin, cell, delay, time)."""
    with open(report) as handle:
        blocks = handle.read().split("Startpoint:")[1:]
    for block in blocks:
        match = re.search(r"^Endpoint:\s+(\S+)", block, re.M)
        if not match or match.group(1) != endpoint:
            continue
        points = []
        for line in block.splitlines():
            if "data arrival time" in line:
                return points
            match = POINT.match(line)
            if match:
                points.append((match.group(4), match.group(5), float(match.group(1)), float(match.group(2))))
    raise SystemExit("no path to %s in %s" % (endpoint, report))


def read_def(path, instances, nets):
    """Places of the named instances and routed length by layer of the named nets."""
    places, lengths, units = {}, {}, None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
                current = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match and unescape(match.group(1)) in instances:
                    places[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    name = unescape(line.split()[1])
                    current = name if name in nets else None
                    if current:
                        lengths[current] = {}
                if current:
                    for layer, x0, y0, x1, y1 in SEGMENT.findall(line):
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        length = abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
                        lengths[current][layer] = lengths[current].get(layer, 0) + length
                if line.rstrip().endswith(";"):
                    current = None
    if units is None:
        raise SystemExit("no units in %s" % path)
    return places, lengths, units


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: path_layout.py REPORT.rpt ENDPOINT LAYOUT.def PATH_PINS.txt")
    report, endpoint, layout, pin_nets = sys.argv[1:]
    points = find_path(report, endpoint)
    net_of = {}
    with open(pin_nets) as handle:
        for line in handle:
            pin, net = line.split()
            net_of[pin] = net
    instances = {unescape(pin.rsplit("/", 1)[0]) for pin, *_ in points if "/" in pin}
    nets = {net_of[pin] for pin, *_ in points if pin in net_of}
    places, lengths, units = read_def(layout, instances, nets)
    previous = None
    print("%-58s %-18s %7s %7s %9s %9s %7s  %s" % ("pin", "cell", "delay", "time", "x um", "y um", "hop um", "net wire um by layer"))
    for pin, cell, delay, time in points:
        instance = unescape(pin.rsplit("/", 1)[0]) if "/" in pin else None
        place = places.get(instance)
        x = y = None
        if place:
            x, y = place[1] / units, place[2] / units
        hop = ""
        if previous and x is not None and previous != (x, y):
            hop = "%.1f" % (abs(x - previous[0]) + abs(y - previous[1]))
        wires = ""
        net = net_of.get(pin)
        if net in lengths and cell != "in":
            wires = " ".join("%s %.0f" % (layer, length / units) for layer, length in sorted(lengths[net].items()))
        print("%-58s %-18s %7.3f %7.3f %9s %9s %7s  %s" % (pin[-58:], cell, delay, time,
              "" if x is None else "%.1f" % x, "" if y is None else "%.1f" % y, hop, wires))
        if x is not None:
            previous = (x, y)


if __name__ == "__main__":
    main()
