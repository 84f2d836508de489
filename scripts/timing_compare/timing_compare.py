#!/usr/bin/env python3
"""Compare two timing reports of the same endpoints, path by path and stage by stage."""
import re
import sys

POINT = re.compile(r"^\s*(?:-?\d+\.\d+\s+)*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
ADJUST = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time|output external delay)\s*$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \(\w+\))\s*$")
ENDPOINT = re.compile(r"^Endpoint:\s+(\S+)")
CLOCK_CELLS = ("sg13g2_buf", "sg13g2_slgcp", "sg13g2_mux2", "in")


def parse(path):
    """Split a report into paths: launch clock, data, capture clock, checks and the data stages."""
    with open(path) as handle:
        text = handle.read()
    blocks = text.split("Startpoint:")[1:]
    if not blocks:
        raise SystemExit("no path in %s" % path)
    paths = {}
    for block in blocks:
        endpoint = None
        parts = {"launch clock": 0.0, "data": 0.0, "capture clock": 0.0, "checks": 0.0}
        stages = {}
        section = "launch"
        arrival = required = slack = None
        for line in block.splitlines():
            match = ENDPOINT.match(line)
            if match:
                endpoint = match.group(1)
                continue
            match = TOTAL.match(line)
            if match:
                value, kind = float(match.group(1)), match.group(2)
                if kind == "data arrival time":
                    arrival = value
                    section = "capture"
                elif kind == "data required time":
                    required = value
                    section = "done"
                else:
                    slack = value
                continue
            match = ADJUST.match(line)
            if match and section == "capture":
                parts["checks"] += float(match.group(1))
                continue
            match = POINT.match(line)
            if not match or section == "done":
                continue
            delay, pin, cell = float(match.group(1)), match.group(4), match.group(5)
            if section == "launch":
                if cell.startswith(CLOCK_CELLS) or pin.endswith("/CLK"):
                    parts["launch clock"] += delay
                    if pin.endswith("/CLK"):
                        section = "data"
                    continue
                section = "data"
            if section == "data":
                parts["data"] += delay
                stages[pin] = (cell, delay)
            elif section == "capture":
                parts["capture clock"] += delay
        if endpoint is None or slack is None or arrival is None or required is None:
            raise SystemExit("unparsed path in %s near %s" % (path, endpoint))
        parts["slack"] = slack
        paths[endpoint] = (parts, stages)
    return paths


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: timing_compare.py FIRST.rpt SECOND.rpt")
    first, second = parse(sys.argv[1]), parse(sys.argv[2])
    missing = set(first) ^ set(second)
    if missing:
        raise SystemExit("endpoints in only one report: %s" % ", ".join(sorted(missing)[:5]))
    keys = ["slack", "launch clock", "data", "capture clock", "checks"]
    print("%-48s %s" % ("endpoint (first, second, second less first, ns)", "  ".join("%20s" % key for key in keys)))
    totals = dict.fromkeys(keys, 0.0)
    order = sorted(first, key=lambda name: first[name][0]["slack"])
    for endpoint in order:
        cells = []
        for key in keys:
            a, b = first[endpoint][0][key], second[endpoint][0][key]
            totals[key] += b - a
            cells.append("%6.3f %6.3f %+6.3f" % (a, b, b - a))
        print("%-48s %s" % (endpoint[-48:], "  ".join(cells)))
    print("mean difference: " + ", ".join("%s %+.3f" % (key, totals[key] / len(first)) for key in keys))

    # Stages of the worst path that differ most
    worst = order[0]
    one, two = first[worst][1], second[worst][1]
    if set(one) != set(two):
        raise SystemExit("the worst path runs through other cells in the second report")
    print("stages of %s, largest differences:" % worst)
    ranked = sorted(one, key=lambda pin: -abs(two[pin][1] - one[pin][1]))
    for pin in ranked[:8]:
        print("  %-60s %-18s %7.4f %7.4f %+7.4f" % (pin[-60:], one[pin][0], one[pin][1], two[pin][1], two[pin][1] - one[pin][1]))
    print("  %d stages, %d of them differ by more than 2 ps" % (len(one), sum(abs(two[p][1] - one[p][1]) > 0.002 for p in one)))


if __name__ == "__main__":
    main()
