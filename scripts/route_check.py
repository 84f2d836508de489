#!/usr/bin/env python3
# Global route overflow check
import re
import sys

ROW_KEY = "route_overflow"
SLACK_KEY = "route_slack"


def read_report(path):
    edges = []
    entry = None
    for number, line in enumerate(open(path, errors="replace"), 1):
        if line.startswith("violation type:"):
            if entry is not None and None in entry.values():
                raise ValueError("entry ending before line %d is incomplete" % number)
            entry = {"kind": line.split(":", 1)[1].strip(), "congestion": None, "box": None}
            edges.append(entry)
            continue
        if entry is None:
            if line.strip():
                raise ValueError("line %d comes before any entry" % number)
            continue
        match = re.search(r"congestion:(\d+)", line)
        if match:
            entry["congestion"] = int(match.group(1))
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            entry["box"] = tuple(float(value) for value in match.groups())
    if entry is not None and None in entry.values():
        raise ValueError("last entry is incomplete")
    return edges


def main():
    if len(sys.argv) != 4:
        print("usage: route_check.py CONGESTION_REPORT STAGE_LOG PENDING")
        return 2
    report, log, pending = sys.argv[1:]
    print("Checking %s" % report)
    try:
        edges = read_report(report)
        rows = [line.split()[0] for line in open(pending) if line.strip() and not line.startswith("#")]
    except (OSError, ValueError) as error:
        print("  FAIL %s" % error)
        return 1

    tracks = sum(edge["congestion"] for edge in edges)
    print("  %d gcell edges over capacity, %d tracks short" % (len(edges), tracks))
    for kind in sorted(set(edge["kind"] for edge in edges)):
        print("    %s: %d edges" % (kind, sum(1 for edge in edges if edge["kind"] == kind)))
    failures = 0
    listed = ROW_KEY in rows
    if edges and not listed:
        print("  FAIL overflow that %s does not list under %s" % (pending, ROW_KEY))
        failures += 1
    if not edges and listed:
        print("  FAIL %s lists %s, but the route has no overflow" % (pending, ROW_KEY))
        failures += 1

    # Judge the last setup slack that the stage reports
    print("Checking %s" % log)
    try:
        slacks = re.findall(r"^worst slack max (\S+)$", open(log, errors="replace").read(), re.M)
        slack = float(slacks[-1])
    except (OSError, IndexError, ValueError):
        print("  FAIL no setup slack found")
        return 1
    print("  worst setup slack %.2f ns" % slack)
    listed = SLACK_KEY in rows
    if slack < 0 and not listed:
        print("  FAIL negative slack that %s does not list under %s" % (pending, SLACK_KEY))
        failures += 1
    if slack >= 0 and listed:
        print("  FAIL %s lists %s, but the slack is met" % (pending, SLACK_KEY))
        failures += 1

    if failures:
        print("Route check FAILED")
        return 1
    print("Route check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
