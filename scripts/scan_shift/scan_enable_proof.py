#!/usr/bin/env python3
"""Scan enable proof for the shift constraints."""

import argparse
import itertools
import os
import re
import sys
import time
from pathlib import Path

import netlist as netlist_reader
import scan_chains

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "tb" / "cells"))
import liberty_models  # noqa: E402

SCAN_ENABLE_PORT = "scan_en"
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


class ProofError(Exception):
    pass


# Liberty Boolean expressions
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_expression(text):
    """Return a function of a name-to-bit mapping for a Liberty Boolean expression."""
    tokens = []
    for match in TOKEN.finditer(text.strip()):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("constant", int(match.group(2))))
        elif match.group(3) and not match.group(3).isspace():
            tokens.append(("symbol", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "symbol" and value == "!":
            inner = primary()
            node = lambda bits: 1 - inner(bits)
        elif kind == "symbol" and value == "(":
            node = either()
            if take() != ("symbol", ")"):
                raise ProofError(f"unbalanced parenthesis in '{text}'")
        elif kind == "name":
            node = lambda bits, name=value: bits[name]
        elif kind == "constant":
            node = lambda bits, constant=value: constant
        else:
            raise ProofError(f"unexpected '{value}' in '{text}'")
        while peek() == ("symbol", "'"):
            take()
            node = (lambda inner: lambda bits: 1 - inner(bits))(node)
        return node

    def both():
        node = primary()
        while True:
            kind, value = peek()
            if kind == "symbol" and value in "*&":
                take()
            elif not (kind == "name" or kind == "constant" or (kind == "symbol" and value in "(!")):
                return node
            right = primary()
            node = (lambda left, right: lambda bits: left(bits) & right(bits))(node, right)

    def exclusive():
        node = both()
        while peek() == ("symbol", "^"):
            take()
            right = both()
            node = (lambda left, right: lambda bits: left(bits) ^ right(bits))(node, right)
        return node

    def either():
        node = exclusive()
        while peek() in (("symbol", "+"), ("symbol", "|")):
            take()
            right = exclusive()
            node = (lambda left, right: lambda bits: left(bits) | right(bits))(node, right)
        return node

    result = either()
    if position != len(tokens):
        raise ProofError(f"trailing text in '{text}'")
    names = sorted({value for kind, value in tokens if kind == "name"})
    return result, names


# Liberty cells
def cell_body(library_text, cell):
    for name, body in liberty_models.groups(library_text, "cell"):
        if name == cell:
            for _, test_body in liberty_models.groups(body, "test_cell"):
                body = body.replace(test_body, "")
            return body
    raise ProofError(f"cell {cell} is not in the library")


def pin_attribute(body, pin, name):
    for pin_name, pin_body in liberty_models.groups(body, "pin"):
        if pin_name == pin:
            return liberty_models.attribute(pin_body, name)
    return None


def prove_scan_flop(body, cell):
    """With SCE at 1 the next state is SCD for every D; the clear is the only other way in."""
    storage = list(liberty_models.groups(body, "ff"))
    if len(storage) != 1:
        raise ProofError(f"{cell}: expected one ff group, found {len(storage)}")
    variables, ff_body = storage[0]
    state = variables.split(",")[0].strip()
    clocked_on = liberty_models.attribute(ff_body, "clocked_on")
    next_state_text = liberty_models.attribute(ff_body, "next_state")
    if clocked_on != "CLK":
        raise ProofError(f"{cell}: clocked on '{clocked_on}', not CLK")
    if liberty_models.attribute(ff_body, "preset"):
        raise ProofError(f"{cell}: has a preset")
    next_state, names = parse_expression(next_state_text)
    if not {"D", "SCD", "SCE"} >= set(names) or "SCE" not in names:
        raise ProofError(f"{cell}: next state '{next_state_text}' reads {names}")
    output = pin_attribute(body, "Q", "function")
    if output is None or output.replace(" ", "") != state:
        raise ProofError(f"{cell}: Q is '{output}', not the state {state}")

    # Every D and SCD with SCE at 1
    for data, scan_data in itertools.product((0, 1), repeat=2):
        if next_state({"D": data, "SCD": scan_data, "SCE": 1}) != scan_data:
            raise ProofError(f"{cell}: with SCE=1, D={data} and SCD={scan_data} the next state is not SCD")

    # D must matter with SCE at 0, or the cell is not the one the constraints assume
    if all(next_state({"D": data, "SCD": 0, "SCE": 0}) == 0 for data in (0, 1)):
        raise ProofError(f"{cell}: D does not reach the state with SCE=0")
    return f"{cell}: next state '{next_state_text}' is SCD for every D with SCE=1"


def statetable(body, cell):
    match = re.search(r"statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)\s*\{", body)
    if not match:
        raise ProofError(f"{cell}: no statetable")
    inputs = match.group(1).split()
    internal = match.group(2).split()
    if len(internal) != 1:
        raise ProofError(f"{cell}: expected one internal node, found {internal}")
    table = liberty_models.attribute(liberty_models.group_body(body, match.end() - 1), "table")
    if table is None:
        raise ProofError(f"{cell}: statetable has no table")
    rows = []
    for row in table.replace("\\", " ").split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[1]) != 1 or len(fields[2]) != 1:
            raise ProofError(f"{cell}: statetable row '{row.strip()}' not read")
        rows.append((fields[0], fields[1][0], fields[2][0]))
    return inputs, internal[0], rows


def matches(pattern, value):
    return pattern == "-" or pattern == value or (pattern == "L/H" and value in "LH")


def next_internal(rows, inputs, levels, current):
    """Next value of the internal node; every row that matches must agree."""
    found = set()
    for row_inputs, row_current, row_next in rows:
        if all(matches(pattern, levels[name]) for pattern, name in zip(row_inputs, inputs)) \
                and matches(row_current, current):
            found.add(current if row_next == "N" else row_next)
    if len(found) != 1:
        raise ProofError(f"statetable gives {sorted(found) or 'nothing'} for {levels} from {current}")
    result = found.pop()
    if result not in ("L", "H"):
        raise ProofError(f"statetable gives '{result}' for {levels} from {current}")
    return result


def prove_clock_gate(body, cell):
    """With SCE at 1, one low phase of CLK opens the gate, and it then passes CLK for every GATE."""
    inputs, internal, rows = statetable(body, cell)
    if sorted(inputs) != ["CLK", "GATE", "SCE"]:
        raise ProofError(f"{cell}: statetable inputs {inputs}")
    output_text = pin_attribute(body, "GCLK", "state_function") or pin_attribute(body, "GCLK", "function")
    if output_text is None:
        raise ProofError(f"{cell}: GCLK has no function")
    output, names = parse_expression(output_text)
    if set(names) != {"CLK", internal}:
        raise ProofError(f"{cell}: GCLK '{output_text}' reads {names}")

    # Step the internal node from both values over every input with SCE at 1
    opened = set()
    for current in ("L", "H"):
        for gate in ("L", "H"):
            opened.add(next_internal(rows, inputs, {"CLK": "L", "GATE": gate, "SCE": "H"}, current))
    if opened != {"H"}:
        raise ProofError(f"{cell}: with SCE=1 a low clock leaves {internal} at {sorted(opened)}")
    reached = set(opened)
    while True:
        following = set(reached)
        for current in reached:
            for clock, gate in itertools.product("LH", repeat=2):
                following.add(next_internal(rows, inputs, {"CLK": clock, "GATE": gate, "SCE": "H"}, current))
        if following == reached:
            break
        reached = following
    if reached != {"H"}:
        raise ProofError(f"{cell}: with SCE=1 {internal} can reach {sorted(reached)} after a low clock")

    # GCLK follows CLK in every state that can be reached
    for current in reached:
        for clock in (0, 1):
            if output({"CLK": clock, internal: 1 if current == "H" else 0}) != clock:
                raise ProofError(f"{cell}: with SCE=1 and {internal}={current}, GCLK differs from CLK={clock}")

    # GATE must close the gate with SCE at 0, or the cell is not the one the constraints assume
    closed = next_internal(rows, inputs, {"CLK": "L", "GATE": "L", "SCE": "L"}, "H")
    if output({"CLK": 1, internal: 1 if closed == "H" else 0}) != 0:
        raise ProofError(f"{cell}: GATE=0 does not stop the clock with SCE=0")
    return f"{cell}: with SCE=1, {internal} is H after one low clock phase and GCLK '{output_text}' equals CLK"


# Netlist
def scan_enable_source(graph, net):
    """Follow a net back through buffers and inverters; return the port it starts from and the inversion."""
    inverted = False
    for _ in range(200):
        driver = graph.drivers.get(net)
        if driver is None:
            return net, inverted
        instance, pin = driver
        if instance == "assign":
            net = pin
        elif scan_chains.BUFFER.match(instance.master):
            net = instance.pins["A"][0]
        elif scan_chains.INVERTER.match(instance.master):
            net = instance.pins["A"][0]
            inverted = not inverted
        else:
            return f"{instance.master} {instance.name}/{pin}", inverted
    raise ProofError(f"no source found behind {net}")


def check_netlist(path, scan_flop_cells):
    design = netlist_reader.read(path)
    if SCAN_ENABLE_PORT not in design.directions:
        raise ProofError(f"{path} has no {SCAN_ENABLE_PORT} port")
    graph = scan_chains.Graph(design)
    counts = {"scan flops": 0, "clock gates": 0}
    problems = []
    for instance in design.instances:
        if instance.master in scan_flop_cells:
            kind = "scan flops"
        elif CLOCK_GATE.match(instance.master):
            kind = "clock gates"
        elif scan_chains.PLAIN_FLOP.match(instance.master) or scan_chains.LATCH.match(instance.master):
            problems.append(f"{instance.name} ({instance.master}) has no scan enable")
            continue
        else:
            continue
        counts[kind] += 1
        bits = instance.pins.get("SCE")
        if not bits or len(bits) != 1:
            problems.append(f"{instance.name} ({instance.master}) has no SCE connection")
            continue
        source, inverted = scan_enable_source(graph, bits[0])
        if source != SCAN_ENABLE_PORT or inverted:
            problems.append(f"{instance.name} ({instance.master}) SCE comes from "
                            f"{'the inverse of ' if inverted else ''}{source}")
    return counts, problems


def library_path(corner):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(f"{flow_home}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{corner}.lib")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched gate-level netlist")
    parser.add_argument("--liberty", action="append",
                        help="Liberty file to prove the cells on (default: the slow, typical and fast corners)")
    arguments = parser.parse_args()
    start = time.monotonic()
    libraries = [Path(path) for path in arguments.liberty] if arguments.liberty else \
        [library_path(corner) for corner in CORNERS]

    try:
        # Read the netlist's scan cells
        if not Path(arguments.netlist).is_file():
            raise ProofError(f"no netlist {arguments.netlist}")
        print(f"reading {arguments.netlist}", flush=True)
        masters = set()
        for line in Path(arguments.netlist).read_text().splitlines():
            match = re.match(r"\s*(sg13g2_\w+)\s", line)
            if match:
                masters.add(match.group(1))
        scan_flop_cells = sorted(master for master in masters if scan_chains.SCAN_FLOP.match(master))
        clock_gate_cells = sorted(master for master in masters if CLOCK_GATE.match(master))
        if not scan_flop_cells or not clock_gate_cells:
            raise ProofError(f"netlist has scan flops {scan_flop_cells} and clock gates {clock_gate_cells}")

        # Prove the cell functions at every corner
        for library in libraries:
            if not library.is_file():
                raise ProofError(f"no Liberty file {library}")
            print(f"proving cell functions in {library}", flush=True)
            text = library.read_text()
            for cell in scan_flop_cells:
                print("  " + prove_scan_flop(cell_body(text, cell), cell), flush=True)
            for cell in clock_gate_cells:
                print("  " + prove_clock_gate(cell_body(text, cell), cell), flush=True)

        # Hold every scan enable pin to the scan_en port
        print(f"tracing SCE pins to {SCAN_ENABLE_PORT}", flush=True)
        counts, problems = check_netlist(arguments.netlist, set(scan_flop_cells))
        print(f"  {counts['scan flops']} scan flops and {counts['clock gates']} clock gates", flush=True)
        for problem in problems[:20]:
            print("  " + problem)
        if problems:
            raise ProofError(f"{len(problems)} scan enable pins or flops do not follow {SCAN_ENABLE_PORT}")
    except (ProofError, netlist_reader.NetlistError, OSError) as error:
        print(f"SCAN ENABLE PROOF FAIL: {error}", flush=True)
        return 1

    print(f"SCAN ENABLE PROOF PASS ({time.monotonic() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
