#!/usr/bin/env python3
# Layout stage log check
import os
import re
import sys

# Messages of the layout tool that the flow must never show
FORBIDDEN = [
    (r"\[WARNING STA-\d+\] .* not found\.", "constraint matches nothing"),
    (r"\[ERROR \w+-\d+\]", "stage error"),
]
UNCONSTRAINED = re.compile(r"There (?:are|is) (\d+) unconstrained endpoints?\.")


def main():
    if len(sys.argv) < 2:
        print("usage: log_check.py BUILD_DIR [STAGE ...]")
        return 2
    build = sys.argv[1]
    stages = sys.argv[2:] or ["floorplan", "scan", "pdn", "place", "cts", "grt"]
    failures = 0

    for stage in stages:
        path = os.path.join(build, stage + ".log")
        print("Checking %s" % path)
        if not os.path.isfile(path):
            print("  FAIL log missing")
            failures += 1
            continue
        for number, line in enumerate(open(path, errors="replace"), 1):
            for pattern, meaning in FORBIDDEN:
                if re.search(pattern, line):
                    print("  FAIL %s at line %d: %s" % (meaning, number, line.strip()))
                    failures += 1

    path = os.path.join(build, "place_setup.rpt")
    print("Checking %s" % path)
    if not os.path.isfile(path):
        print("  FAIL constraint report missing")
        failures += 1
    else:
        text = open(path, errors="replace").read()
        if "constraint checks complete" not in text:
            print("  FAIL constraint report is cut short")
            failures += 1
        counts = [int(count) for count in UNCONSTRAINED.findall(text)]
        if counts and sum(counts):
            print("  FAIL %d unconstrained endpoints" % sum(counts))
            failures += 1
        else:
            print("  no unconstrained endpoint")

    if failures:
        print("Log check FAILED: %d findings" % failures)
        return 1
    print("Log check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
