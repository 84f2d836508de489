#!/usr/bin/env python3
# Window activity of the routed netlist
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "scan_shift"))
import netlist as netlist_reader

BENCH_SCOPE = ("power_trace", "bench", "dut")
ENTRY = re.compile(r"\((\S+)((?:\s*\((?:T0|T1|TX|TZ|TB|TC|IG)\s+\d+\))+)\s*\)$")
STATE = re.compile(r"\((T0|T1|TX|TZ|TB|TC|IG)\s+(\d+)\)")
HEADER = re.compile(r"\((SAIFILE|SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|DESIGN|DATE|VENDOR|VERSION)\b.*")
STATES = ("T0", "T1", "TX", "TZ", "TC")


def read_trace(path):
    """Return the time unit, the duration and {net: (T0, T1, TX, TZ, TC)} of the bench's DUT."""
    unit = None
    duration = None
    scope = []
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("(INSTANCE "):
                scope.append(text.split(None, 1)[1])
                continue
            if text == "(NET":
                scope.append(None)
                continue
            if text == ")":
                if scope:
                    scope.pop()
                continue
            match = ENTRY.match(text)
            if match:
                if tuple(name for name in scope if name is not None) == BENCH_SCOPE:
                    counts = dict.fromkeys(STATES, 0)
                    for state, value in STATE.findall(match.group(2)):
                        counts[state] = int(value)
                    nets[match.group(1)] = tuple(counts[state] for state in STATES)
                continue
            if text.startswith("(TIMESCALE"):
                unit = re.sub(r"[()\s]|TIMESCALE", "", text)
                continue
            if text.startswith("(DURATION"):
                duration = int(re.sub(r"[()\s]|DURATION", "", text))
                continue
            if HEADER.match(text):
                continue
            raise ValueError("%s:%d: line not understood: %s" % (path, number, text[:80]))
    if unit is None or duration is None:
        raise ValueError("%s has no TIMESCALE or DURATION" % path)
    if scope:
        raise ValueError("%s ends inside a scope; the trace is cut off" % path)
    if not nets:
        raise ValueError("%s holds no net of %s" % (path, "/".join(BENCH_SCOPE)))
    return unit, duration, nets


def unit_ps(unit):
    match = re.fullmatch(r"(\d+)(fs|ps|ns|us)", unit)
    if not match:
        raise ValueError("time unit %s not understood" % unit)
    return int(match.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[match.group(2)]


def trace_name(bit, design):
    """Name of a netlist bit in the trace: vector bits get an escaped index, escaped names lose the backslash."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if match and match.group(1) in design.ranges:
        return "%s\\[%s\\]" % (match.group(1).lstrip("\\"), match.group(2))
    return bit.lstrip("\\")


def layout_name(name):
    """Name of an instance as the layout database keeps it: no leading backslash, brackets escaped."""
    return re.sub(r"([\[\]])", r"\\\1", name.lstrip("\\"))


def window_activity(start_path, end_path, start_ns, end_ns):
    start_unit, start_duration, start = read_trace(start_path)
    end_unit, end_duration, end = read_trace(end_path)
    if start_unit != end_unit:
        raise ValueError("the two traces have different time units")

    # Check that each traced run reached its stop time
    step_ps = unit_ps(end_unit)
    for path, duration, stop_ns in ((start_path, start_duration, start_ns), (end_path, end_duration, end_ns)):
        if abs(duration * step_ps - float(stop_ns) * 1e3) > step_ps:
            raise ValueError("%s lasts %.0f ns, not %s ns: the run stopped early"
                             % (path, duration * step_ps / 1e3, stop_ns))
    window = end_duration - start_duration
    if window <= 0:
        raise ValueError("the end trace is not longer than the start trace")
    if set(start) != set(end):
        raise ValueError("the two traces hold different nets: the runs differ")

    # Take each net's counts in the window
    activity = {}
    for net, counts in end.items():
        counts = tuple(after - before for after, before in zip(counts, start[net]))
        if min(counts) < 0 or sum(counts[:4]) != window:
            raise ValueError("%s differs between the two runs before the window" % net)
        activity[net] = counts
    return end_unit, window, step_ps, activity


def entry(name, counts):
    return "(%s (T0 %d) (T1 %d) (TX %d) (TZ %d) (TC %d))" % ((name,) + tuple(counts))


def main():
    if len(sys.argv) != 7:
        print("usage: idle_power_gate.py START.saif END.saif START_NS END_NS NETLIST OUT.saif")
        return 2
    start_path, end_path, start_ns, end_ns, netlist_path, out_path = sys.argv[1:]
    unit, window, step_ps, activity = window_activity(start_path, end_path, start_ns, end_ns)
    design = netlist_reader.read(netlist_path)
    constants = {"1'b0": (window, 0, 0, 0, 0), "1'b1": (0, window, 0, 0, 0)}

    # Give every pin the activity of its net, and every port its own
    pins = 0
    found = 0
    missing = []
    with open(out_path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "%s")\n' % design.module)
        out.write('(PROGRAM_NAME "idle_power_gate.py")\n(DIVIDER / )\n(TIMESCALE %s)\n(DURATION %d)\n' % (unit, window))
        for depth, name in enumerate(BENCH_SCOPE):
            out.write("%s(INSTANCE %s\n" % (" " * depth, name))
        out.write("   (NET\n")
        for port in design.ports:
            for bit in design.bits_of(port):
                name = trace_name(bit, design)
                pins += 1
                if name in activity:
                    found += 1
                    out.write("    %s\n" % entry(name, activity[name]))
                else:
                    missing.append("port " + name)
        out.write("   )\n")
        for instance in design.instances:
            lines = []
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else "%s\\[%d\\]" % (pin, len(bits) - 1 - position)
                    counts = constants.get(bit) or activity.get(trace_name(bit, design))
                    pins += 1
                    if counts:
                        found += 1
                        lines.append("     %s\n" % entry(pin_name, counts))
                    elif bit not in ("1'bx", "1'bz"):
                        missing.append("%s/%s" % (instance.name.lstrip("\\"), pin_name))
            if lines:
                out.write("   (INSTANCE %s\n    (NET\n%s    )\n   )\n" % (layout_name(instance.name), "".join(lines)))
        for depth in reversed(range(len(BENCH_SCOPE))):
            out.write("%s)\n" % (" " * depth))
        out.write(")\n")

    print("%s: %d of %d pins and ports (%.1f%%) with activity over a %.0f ns window"
          % (out_path, found, pins, 100.0 * found / max(pins, 1), window * step_ps / 1e3))
    for name in missing[:10]:
        print("  no activity for " + name)
    if not found:
        print("no pin of %s has activity: the trace is of another design" % netlist_path)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, netlist_reader.NetlistError) as error:
        print(error)
        sys.exit(1)
