#!/usr/bin/env python3
# Integration pin tables
import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

EDGES = ("west", "east", "north", "south")
SUPPLY_NETS = ("VDD", "VSS")

PIN_START = re.compile(r"^\s*- (\S+) \+ NET (\S+)((?: \+ \S+ \S+| \+ SPECIAL)*)( ;)?$")
PORT_LINE = re.compile(r"^\s*\+ PORT$")
LAYER_LINE = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)( ;)?$")
PLACE_LINE = re.compile(r"^\s*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)( ;)?$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class TableError(Exception):
    pass


def orient_box(box, orientation):
    x0, y0, x1, y1 = box
    if orientation == "N":
        return x0, y0, x1, y1
    if orientation == "S":
        return -x1, -y1, -x0, -y0
    if orientation == "FN":
        return -x1, y0, -x0, y1
    if orientation == "FS":
        return x0, -y1, x1, -y0
    raise TableError(f"pin orientation {orientation} is not handled")


def read_def(path):
    if not path.is_file():
        raise TableError(f"{path} does not exist")
    design = None
    dbu = None
    die = None
    declared = None
    pins = []
    pin = None
    port = None
    in_pins = False
    done = False

    with path.open() as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            where = f"{path}:{number}"

            # Read the header up to the pins
            if not in_pins:
                if match := re.match(r"^DESIGN (\S+) ;$", line):
                    design = match.group(1)
                elif match := re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", line):
                    dbu = int(match.group(1))
                elif line.startswith("DIEAREA"):
                    match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", line)
                    if not match:
                        raise TableError(f"{where}: die area is not one rectangle: {line!r}")
                    die = tuple(int(value) for value in match.groups())
                elif match := re.match(r"^PINS (\d+) ;$", line):
                    declared = int(match.group(1))
                    in_pins = True
                continue

            # Read one statement of the pin section
            if line == "END PINS":
                done = True
                break
            if match := PIN_START.match(line):
                if pin is not None:
                    raise TableError(f"{where}: pin {match.group(1)} starts before {pin['name']} ends")
                fields = re.findall(r"\+ (\S+) (\S+)", match.group(3))
                pin = {"name": match.group(1), "net": match.group(2), "ports": []}
                for key, value in fields:
                    if key in ("DIRECTION", "USE"):
                        pin[key.lower()] = value
                    else:
                        raise TableError(f"{where}: unknown pin field {key}")
                port = None
            elif PORT_LINE.match(line):
                if pin is None:
                    raise TableError(f"{where}: port outside a pin")
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            elif match := LAYER_LINE.match(line):
                if pin is None:
                    raise TableError(f"{where}: layer outside a pin")
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                box = tuple(int(value) for value in match.group(2, 3, 4, 5))
                port["shapes"].append((match.group(1), box))
            elif match := PLACE_LINE.match(line):
                if port is None or not port["shapes"]:
                    raise TableError(f"{where}: location without a pin shape")
                port["place"] = (int(match.group(2)), int(match.group(3)), match.group(4), match.group(1))
            else:
                raise TableError(f"{where}: cannot read this line of the pin section: {line!r}")

            # Close the pin at its semicolon
            if line.endswith(";"):
                if pin is None:
                    raise TableError(f"{where}: semicolon outside a pin")
                pins.append(pin)
                pin = None
                port = None

    if design is None or dbu is None or die is None:
        raise TableError(f"{path}: DESIGN, UNITS or DIEAREA missing before the pins")
    if declared is None:
        raise TableError(f"{path}: no PINS section")
    if not done:
        raise TableError(f"{path}: the pin section has no end (file cut short?)")
    if pin is not None:
        raise TableError(f"{path}: pin {pin['name']} has no closing semicolon")
    if len(pins) != declared:
        raise TableError(f"{path}: {declared} pins declared, {len(pins)} read")
    return design, dbu, die, pins


def place_ports(pins, dbu, die):
    dx0, dy0, dx1, dy1 = die
    ports = []
    for pin in pins:
        if "direction" not in pin:
            raise TableError(f"pin {pin['name']} has no direction")
        if not pin["ports"]:
            raise TableError(f"pin {pin['name']} has no port")
        for port in pin["ports"]:
            if port["place"] is None:
                raise TableError(f"pin {pin['name']} has a port without a location")
            x, y, orientation, status = port["place"]
            if len(port["shapes"]) != 1:
                raise TableError(f"pin {pin['name']} has a port of {len(port['shapes'])} shapes")
            layer, box = port["shapes"][0]
            bx0, by0, bx1, by1 = orient_box(box, orientation)
            x0, y0, x1, y1 = x + bx0, y + by0, x + bx1, y + by1

            # Find the edge that the shape touches
            touched = [edge for edge, hit in zip(EDGES, (x0 <= dx0, x1 >= dx1, y1 >= dy1, y0 <= dy0)) if hit]
            if len(touched) != 1:
                raise TableError(f"pin {pin['name']} at ({x / dbu}, {y / dbu}) touches {len(touched)} die edges")
            ports.append({
                "name": pin["name"],
                "net": pin["net"],
                "direction": pin["direction"].lower(),
                "layer": layer,
                "edge": touched[0],
                "status": status.lower(),
                "x": (x0 + x1) / 2 / dbu,
                "y": (y0 + y1) / 2 / dbu,
                "width": (x1 - x0) / dbu,
                "height": (y1 - y0) / dbu,
            })
    return ports


def along(port):
    return port["y"] if port["edge"] in ("west", "east") else port["x"]


def check_taps(ports, taps_path):
    if not taps_path.is_file():
        raise TableError(f"{taps_path} does not exist")
    with taps_path.open("rb") as handle:
        try:
            sources = tomllib.load(handle)["power"]["sources"]
        except (tomllib.TOMLDecodeError, KeyError) as error:
            raise TableError(f"{taps_path}: no [power] sources ({error})")
    for net in SUPPLY_NETS:
        listed = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, []))
        placed = sorted((port["layer"], round(port["x"], 3), round(port["y"], 3)) for port in ports if port["net"] == net)
        if listed != placed:
            only_layout = sorted(set(placed) - set(listed))
            only_file = sorted(set(listed) - set(placed))
            raise TableError(f"{net} taps differ from {taps_path}: layout only {only_layout[:2]}, file only {only_file[:2]}")
        print(f"  {net}: {len(placed)} taps match {taps_path}")


def bus_rows(ports):
    groups = defaultdict(list)
    for port in ports:
        match = BIT.match(port["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (port["name"], None)
        groups[base].append((index, port))
    rows = []
    for base, members in groups.items():
        indices = [index for index, _ in members]
        if None in indices:
            if len(members) != 1:
                raise TableError(f"port {base} appears as a bus and a single pin")
            label = base
        else:
            low, high = min(indices), max(indices)
            if sorted(indices) != list(range(low, high + 1)):
                raise TableError(f"bus {base} has gaps in its bits")
            label = f"{base}[{high}:{low}]"
        directions = {port["direction"] for _, port in members}
        layers = {port["layer"] for _, port in members}
        if len(directions) != 1 or len(layers) != 1:
            raise TableError(f"bus {base} mixes directions or layers")
        positions = [along(port) for _, port in members]
        span = f"{min(positions):.2f}" if len(positions) == 1 else f"{min(positions):.2f} to {max(positions):.2f}"
        rows.append((min(positions), [f"``{label}``", directions.pop(), str(len(members)), layers.pop(), span]))
    return [row for _, row in sorted(rows, key=lambda item: item[0])]


def list_table(lines, header, rows, widths=None):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    if widths:
        lines.append(f"   :widths: {widths}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")


def heading(lines, text, mark):
    lines.extend([text, mark * len(text), ""])


def write_tables(out_path, def_path, run, design, die, dbu, ports):
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    signals = [port for port in ports if port["net"] not in SUPPLY_NETS]
    supplies = [port for port in ports if port["net"] in SUPPLY_NETS]
    lines = [
        f".. Generated by scripts/integration_tables.py from {def_path} of run {run}.",
        "   Do not edit: run the script again on the new layout.",
        "",
    ]
    heading(lines, "Pins and supply taps", "=")
    lines.append("These tables are generated by ``scripts/integration_tables.py`` from the")
    lines.append(f"routed layout of run {run} (``{design}``). Coordinates are in um from the")
    lines.append("block's lower left corner, and a pin's position is the centre of its shape.")
    lines.append("")

    # Outline
    heading(lines, "Outline", "-")
    list_table(lines, ["Item", "Value"], [
        ["Lower left corner", f"({die[0] / dbu:.2f}, {die[1] / dbu:.2f})"],
        ["Upper right corner", f"({die[2] / dbu:.2f}, {die[3] / dbu:.2f})"],
        ["Width x height", f"{width:.2f} x {height:.2f} um"],
        ["Area", f"{width * height / 1e6:.3f} mm2"],
        ["Signal pins", str(len(signals))],
        ["Supply taps", str(len(supplies))],
    ])

    # Signal pins by edge
    heading(lines, "Signal pins by edge", "-")
    lines.append("The position is along the edge: y on the west and east edges, x on the")
    lines.append("north and south edges. A bus gives the span of its pins, whose bits are")
    lines.append("not in order (the full list below gives each one).")
    lines.append("")
    for edge in EDGES:
        on_edge = [port for port in signals if port["edge"] == edge]
        if not on_edge:
            continue
        heading(lines, f"{edge.capitalize()} edge", "~")
        list_table(lines, ["Port", "Direction", "Pins", "Layer", "Position (um)"], bus_rows(on_edge), "30 12 8 14 36")

    # Supply taps
    heading(lines, "Supply taps", "-")
    rows = []
    for port in sorted(supplies, key=lambda item: (item["net"], item["edge"], item["x"])):
        rows.append([port["net"], port["edge"], port["layer"], f"{port['x']:.2f}", f"{port['y']:.2f}",
                     f"{port['width']:.2f} x {port['height']:.2f}"])
    list_table(lines, ["Net", "Edge", "Layer", "x (um)", "y (um)", "Size (um)"], rows)

    # Every signal pin
    heading(lines, "Pin positions", "-")
    for edge in EDGES:
        on_edge = sorted((port for port in signals if port["edge"] == edge), key=along)
        if not on_edge:
            continue
        heading(lines, f"{edge.capitalize()} edge, every pin", "~")
        lines.append(".. csv-table::")
        lines.append("   :header: Pin, Direction, Layer, x (um), y (um)")
        lines.append("")
        for port in on_edge:
            lines.append(f"   ``{port['name']}``, {port['direction']}, {port['layer']}, {port['x']:.2f}, {port['y']:.2f}")
        lines.append("")

    out_path.write_text("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the pin and supply tap tables of the integration notes")
    parser.add_argument("def_file", type=Path, help="routed layout (DEF)")
    parser.add_argument("taps", type=Path, help="supply taps given to sign-off (TOML)")
    parser.add_argument("--run", required=True, help="run name that the tables carry")
    parser.add_argument("--out", type=Path, default=Path("doc/integration_tables.rst"))
    args = parser.parse_args()

    try:
        print(f"Reading the pins of {args.def_file}")
        design, dbu, die, pins = read_def(args.def_file)
        print(f"  {design}: die {(die[2] - die[0]) / dbu:.2f} x {(die[3] - die[1]) / dbu:.2f} um, {len(pins)} pins")
        ports = place_ports(pins, dbu, die)
        for edge in EDGES:
            count = sum(1 for port in ports if port["edge"] == edge and port["net"] not in SUPPLY_NETS)
            print(f"  {edge} edge: {count} signal pins")
        print(f"Checking the supply taps against {args.taps}")
        check_taps(ports, args.taps)
        write_tables(args.out, args.def_file, args.run, design, die, dbu, ports)
    except (TableError, OSError) as error:
        print(f"INTEGRATION TABLES FAIL: {error}", file=sys.stderr)
        return 1
    print(f"Wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
