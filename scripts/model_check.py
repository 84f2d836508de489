#!/usr/bin/env python3
# Timing model against flat timing
import argparse
import bisect
import csv
import re
import sys

# A model arc may differ from flat timing by this much. See runs/timing_model_check.rst.
TOLERANCE_NS = 0.025


def read_groups(text):
    """Parse Liberty text into nested (kind, name, attributes, children) groups."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*([{;]?)|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\}))', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError("cannot read the Liberty file near: %r" % text[position:position + 60])
        position = match.end()
        if match.group(6):
            stack.pop()
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip('"')
        elif match.group(3) == "{":
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        else:
            stack[-1][2].setdefault(match.group(1), []).append(match.group(2))
    return root


def numbers(values):
    return [float(item) for item in ",".join(values).replace('"', "").split(",") if item.strip()]


def interpolate(axis, values, point):
    """Linear inside the axis and extrapolated beyond it, as a timer reads a table."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


class Table:
    def __init__(self, group, templates):
        kind, template_name, attributes, _ = group
        template = templates.get(template_name, {})
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.axes = []
        for number in (1, 2):
            key = "index_%d" % number
            source = attributes.get(key) or template.get(key)
            if source:
                self.axes.append(numbers(source))
        flat = numbers(attributes["values"])
        if len(self.axes) == 2:
            width = len(self.axes[1])
            self.values = [flat[row * width:(row + 1) * width] for row in range(len(self.axes[0]))]
        else:
            self.values = flat

    def at(self, point):
        if not self.axes:
            return self.values[0]
        first = point[self.variables[0]]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values, first)
        second = point[self.variables[1]]
        column = [interpolate(self.axes[1], row, second) for row in self.values]
        return interpolate(self.axes[0], column, first)


def read_model(path):
    with open(path) as handle:
        root = read_groups(handle.read())
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ValueError("%s holds %d libraries, one expected" % (path, len(libraries)))
    library = libraries[0]
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            templates[group[1]] = {key: value for key, value in group[2].items()}
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ValueError("%s holds %d cells, one expected" % (path, len(cells)))

    pins = {}

    def visit(group):
        for child in group[3]:
            if child[0] == "pin":
                pins[child[1]] = child
            if child[0] in ("bus", "pin"):
                visit(child)

    visit(cells[0])
    return library, templates, pins


def model_arcs(pin, templates, clock):
    """Setup, hold and clock-to-output values of one pin against one clock, per table name."""
    arcs = {}
    for group in pin[3]:
        if group[0] != "timing" or group[2].get("related_pin") != clock:
            continue
        timing_type = group[2].get("timing_type")
        early = "sdf_cond" in group[2]
        for table in group[3]:
            if table[0] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                arcs.setdefault((timing_type, early), []).append(Table(table, templates))
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="timing model (Liberty)")
    parser.add_argument("flat", help="flat port timing from scripts/model_check.tcl")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS, help="largest difference, ns")
    args = parser.parse_args()

    # Read the model and the flat figures
    try:
        library, templates, pins = read_model(args.model)
    except (OSError, ValueError, KeyError) as error:
        print("FAIL cannot read the model: %s" % error)
        return 1
    with open(args.flat, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        print("FAIL %s holds no flat figure" % args.flat)
        return 1
    print("Model %s (library %s) against %s, tolerance %.0f ps" % (args.model, library[1], args.flat, 1e3 * args.tolerance))

    # Read each arc at the flat session's slews and load
    failures = 0
    compared = 0
    print("%-9s %-14s %-9s %8s %9s %9s %8s" % ("interface", "port", "arc", "slew_ns", "model_ns", "flat_ns", "diff_ps"))
    for row in rows:
        port = row["port"]
        arc = row["arc"]
        flat = float(row["flat_ns"]) if row["flat_ns"] else None
        pin = pins.get(port)
        if pin is None:
            print("FAIL %s is not a pin of the model" % port)
            failures += 1
            continue
        arcs = model_arcs(pin, templates, row["clock"])
        clock_slew = float(row["clock_slew_ns"])
        if arc in ("setup", "hold"):
            tables = arcs.get(("%s_rising" % arc, False), [])
            point = {"related_pin_transition": clock_slew, "constrained_pin_transition": float(row["data_slew_ns"])}
        else:
            tables = arcs.get(("rising_edge", arc == "delay_min"), [])
            total = float(pin[2].get("capacitance", 0.0)) + float(row["load_pf"])
            point = {"input_net_transition": clock_slew, "total_output_net_capacitance": total}
        if flat is None and not tables:
            print("%-9s %-14s %-9s %8.3f %9s %9s %8s" % (row["interface"], port, arc, clock_slew, "none", "none", "-"))
            continue
        if flat is None or not tables:
            print("FAIL %s %s: the model %s an arc where flat timing %s a path" % (
                port, arc, "has" if tables else "has no", "finds no" if flat is None else "finds"))
            failures += 1
            continue
        values = [table.at(point) for table in tables]
        model = min(values) if arc == "delay_min" else max(values)
        difference = model - flat
        compared += 1
        over = abs(difference) > args.tolerance
        failures += over
        print("%-9s %-14s %-9s %8.3f %9.4f %9.4f %8.1f%s" % (
            row["interface"], port, arc, clock_slew, model, flat, 1e3 * difference, "  over" if over else ""))

    if compared == 0:
        print("FAIL no arc was compared")
        return 1
    if failures:
        print("Timing model check FAILED: %d of %d arcs over %.0f ps or missing" % (failures, len(rows), 1e3 * args.tolerance))
        return 1
    print("Timing model check passed: %d arcs within %.0f ps" % (compared, 1e3 * args.tolerance))
    return 0


if __name__ == "__main__":
    sys.exit(main())
