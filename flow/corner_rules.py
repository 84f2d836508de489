#!/usr/bin/env python3
"""Write extraction rules for one process corner from the platform's nominal rules.

The platform ships one set of extraction rules, for nominal wires. Sign-off times the slow corner
on maximum wires, whose resistance and capacitance stand above nominal, so the repair on the
routed database reads the routes through a copy of the rules with both scaled. The copy is written
into the build folder at run time and is not committed.

Each data line of the rules holds a spacing, a coupling capacitance, a fringe capacitance and a
resistance. In a RESOVER table the first two numbers are spacings and only the last is a value.
Every other line of the file is copied unchanged, and a line that is neither a header nor a data
line stops the script.

Usage: corner_rules.py NOMINAL OUT --res FACTOR --cap FACTOR
"""
import argparse
import re
import sys

HEADER = re.compile(
    r"^(Extraction Rules.*|DIAGMODEL .*|LayerCount \d+|DensityRate .*|DensityModel \d+|END DensityModel \d+"
    r"|Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)( \d+)*( (OVER|UNDER) \d+)*"
    r"|WIDTH Table \d+ entries:.*|DIST count \d+ width [0-9.e+-]+|END DIST)$"
)


def scale(lines, res, cap):
    out = []
    table = None
    data_lines = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            out.append(line)
            continue
        if HEADER.match(text):
            if text.startswith("Metal "):
                table = text.split()[2]
            out.append(line)
            continue
        fields = text.split()
        try:
            values = [float(field) for field in fields]
        except ValueError:
            sys.exit(f"corner_rules: line {number} is neither a header nor a data line: {text}")
        if len(values) != 4 or table is None:
            sys.exit(f"corner_rules: line {number} has {len(values)} numbers outside a known table: {text}")
        if table == "RESOVER":
            values[3] *= res
        else:
            values[1] *= cap
            values[2] *= cap
            values[3] *= res
        out.append(" ".join(f"{value:.6g}" for value in values) + "\n")
        data_lines += 1
    if data_lines == 0:
        sys.exit("corner_rules: no data line found")
    return out, data_lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("nominal")
    parser.add_argument("out")
    parser.add_argument("--res", type=float, required=True)
    parser.add_argument("--cap", type=float, required=True)
    args = parser.parse_args()
    with open(args.nominal) as handle:
        lines = handle.readlines()
    out, data_lines = scale(lines, args.res, args.cap)
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"corner_rules: {data_lines} data lines scaled by {args.res} in resistance and {args.cap} in capacitance")


if __name__ == "__main__":
    main()
