#!/usr/bin/env python3
"""Copy a netlist with one known fault, to see the gate-level checks fail."""

import argparse
import re
import sys
from pathlib import Path

import netlist as netlist_reader
import scan_chains


def written(name):
    return name + " " if name.startswith("\\") else name


def rewire(text, instance_name, pin, expression):
    """Replace one pin connection of one instance in the netlist text."""
    header = re.compile(r"(?<=\s)" + re.escape(written(instance_name)) + r"\s*\(")
    match = header.search(text)
    if not match:
        raise SystemExit(f"instance {instance_name} not found in the text")
    end = text.index(";", match.end())
    statement = text[match.start():end]
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)")
    found = connection.search(statement)
    if not found:
        raise SystemExit(f"pin {pin} of {instance_name} not found")
    old = found.group(1).strip()
    statement = statement[:found.start(1)] + written(expression) + statement[found.end(1):]
    print(f"{instance_name} pin {pin}: {old} -> {expression}")
    return text[:match.start()] + statement + text[end:]


def driving_flop(design, output):
    """Follow an output port back through buffers to the flop that drives it."""
    graph = scan_chains.Graph(design)
    net = design.bits_of(output)[0]
    for _ in range(20):
        driver = graph.drivers.get(net)
        if driver is None:
            raise SystemExit(f"nothing drives {net}")
        instance, pin = driver
        if instance == "assign":
            net = pin
            continue
        if "RESET_B" in instance.pins and pin in ("Q", "Q_N"):
            return instance
        if scan_chains.BUFFER.match(instance.master) or scan_chains.INVERTER.match(instance.master):
            net = instance.pins["A"][0]
            continue
        raise SystemExit(f"{output} is driven by {instance.master} {instance.name}, not by a flop through buffers")
    raise SystemExit(f"no flop found behind {output}")


def add_cells(text, lines):
    """Insert declarations and cells before the end of the top module."""
    end = text.rindex("endmodule")
    print("added: " + " ".join(lines))
    return text[:end] + "\n".join(lines) + "\n" + text[end:]


def clock_gate_of(design, flop):
    """Follow a flop's clock back through the tree's buffers to the clock gate that drives it."""
    graph = scan_chains.Graph(design)
    net = flop.pins["CLK"][0]
    for _ in range(50):
        driver = graph.drivers.get(net)
        if driver is None:
            break
        instance, pin = driver
        if instance == "assign":
            net = pin
        elif scan_chains.BUFFER.match(instance.master) or scan_chains.INVERTER.match(instance.master):
            net = instance.pins["A"][0]
        elif "GCLK" in instance.pins:
            return instance
        else:
            break
    raise SystemExit(f"no clock gate found behind {flop.name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", required=True,
                        choices=["reset-high", "break-link", "cross-clock", "scan-enable-low", "scan-enable-input",
                                 "gate-enable-low"])
    parser.add_argument("--port", default="rpt_tvalid", help="output port for reset-high")
    parser.add_argument("--chain", type=int, default=0, help="chain for the scan faults")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    design = netlist_reader.read(arguments.netlist)

    if arguments.fault == "reset-high":
        flop = driving_flop(design, arguments.port)
        text = rewire(text, flop.name, "RESET_B", "1'b1")
    else:
        chains, _, problems = scan_chains.trace(design)
        if problems:
            raise SystemExit("the netlist chains are already broken: " + problems[0])
        chain = chains[arguments.chain]
        middle = chain.flops[len(chain.flops) // 2]
        print(f"chain {chain.index} flop {len(chain.flops) // 2} of {len(chain.flops)}")

        # Break the link into the middle flop
        if arguments.fault == "break-link":
            text = rewire(text, middle.name, "SCD", "1'b0")

        # Clock the middle flop from the group two steps later
        elif arguments.fault == "cross-clock":
            other = chains[(chain.index + 2 * scan_chains.CHAINS_PER_GROUP) % scan_chains.CHAINS]
            text = rewire(text, middle.name, "CLK", other.flops[0].pins["CLK"][0])

        # Let the middle flop take its functional input in shift
        elif arguments.fault == "scan-enable-low":
            text = rewire(text, middle.name, "SCE", "1'b0")

        # Drive the middle flop's scan enable from the inverse of in_tvalid, so that a held-low input hides it
        elif arguments.fault == "scan-enable-input":
            text = rewire(text, middle.name, "SCE", "fault_scan_enable")
            text = add_cells(text, ["wire fault_scan_enable;",
                                    "sg13g2_inv_1 fault_inverter (.A(in_tvalid), .Y(fault_scan_enable));"])

        # Let the clock gate of the middle flop's unit follow its enable in shift
        else:
            gate = clock_gate_of(design, middle)
            text = rewire(text, gate.name, "SCE", "1'b0")

    Path(arguments.output).write_text(text)
    print(f"written {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
