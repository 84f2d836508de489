#!/usr/bin/env python3
# Windowed activity from two SAIF traces
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def read_saif(path):
    """Return the time unit in ns, the duration, and {dotted.name: (toggles, high time)}."""
    text = open(path).read()
    unit_match = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    duration_match = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not unit_match or not duration_match:
        raise ValueError("%s has no TIMESCALE or DURATION" % path)
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[unit_match.group(2)]
    unit_ns = int(unit_match.group(1)) * scale

    # Walk the instance tree and keep each net's toggle count and high time
    signals = {}
    scope = []
    depth_of_scope = []
    depth = 0
    tokens = TOKEN.findall(text)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            depth += 1
            word = tokens[index + 1] if index + 1 < len(tokens) else ""
            if word == "INSTANCE":
                scope.append(tokens[index + 2].replace("\\", ""))
                depth_of_scope.append(depth)
                index += 3
                continue
            if word not in ("NET", "PORT", "T0", "T1", "TX", "TZ", "TB", "TC", "IG", "SAIFILE", "SAIFVERSION",
                            "DIRECTION", "PROGRAM_NAME", "DIVIDER", "TIMESCALE", "DURATION", "DESIGN", "DATE",
                            "VENDOR", "VERSION") and scope:
                # A net entry: its name, then (T0 ..) (T1 ..) ... (TC ..)
                name = word.replace("\\", "")
                values = {}
                index += 2
                while tokens[index] == "(":
                    values[tokens[index + 1]] = int(tokens[index + 2])
                    index += 4
                index += 1
                depth -= 1
                signals[".".join(scope + [name])] = (values.get("TC", 0), values.get("T1", 0))
                continue
        elif token == ")":
            if depth_of_scope and depth_of_scope[-1] == depth:
                depth_of_scope.pop()
                scope.pop()
            depth -= 1
        index += 1
    return unit_ns, int(duration_match.group(1)), signals


def main():
    if len(sys.argv) != 4:
        print("usage: idle_power.py START.saif END.saif OUT.txt")
        return 2
    start_path, end_path, out_path = sys.argv[1:]
    start_unit, start_duration, start = read_saif(start_path)
    end_unit, end_duration, end = read_saif(end_path)
    if start_unit != end_unit:
        print("the two traces have different time units")
        return 1
    window_ns = (end_duration - start_duration) * end_unit
    if window_ns <= 0:
        print("the end trace is not longer than the start trace")
        return 1

    # Strip the trace top, so that names start at the design
    prefix = "power_trace.bench.dut."
    written = 0
    with open(out_path, "w") as out:
        out.write("window_ns %.3f\n" % window_ns)
        for name, (toggles, high) in sorted(end.items()):
            if not name.startswith(prefix):
                continue
            before_toggles, before_high = start.get(name, (0, 0))
            density = (toggles - before_toggles) / window_ns
            duty = (high - before_high) * end_unit / window_ns
            if density < 0 or duty < -1e-9 or duty > 1 + 1e-9:
                print("%s differs between the two runs before the window" % name)
                return 1
            out.write("%s %.6g %.4f\n" % (name[len(prefix):], density, min(max(duty, 0.0), 1.0)))
            written += 1
    print("%s: %d signals over a %.0f ns window" % (out_path, written, window_ns))
    return 0 if written else 1


if __name__ == "__main__":
    sys.exit(main())
