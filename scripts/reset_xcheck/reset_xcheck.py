#!/usr/bin/env python3
"""Four-state reset check of a gate-level netlist."""

import argparse
import re
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "scan_shift"))

import netlist as netlist_reader  # noqa: E402
import simulation  # noqa: E402

TOP = "orthoclase_sed"
BENCH = HERE / "reset_xcheck_tb.sv"
INTERFACE = simulation.REPOSITORY / "doc" / "interface.rst"

# Outputs judged after reset, and outputs that carry data under a valid or test mode
CONTROL = {
    "in_tready": "input handshake, low in reset and for 16 cycles after",
    "rpt_tvalid": "report handshake, low from the assertion",
    "reg_ack": "register port acknowledge, low in reset",
    "reg_irq": "interrupt, low in reset",
}
DATA = {
    "rpt_tdata": "qualified by rpt_tvalid",
    "rpt_tlast": "qualified by rpt_tvalid",
    "reg_rdata": "qualified by reg_ack",
    "scan_out": "meaningful only in scan shift",
}


def contract_ports():
    """Read the port table of the interface document as name -> (direction, width)."""
    text = INTERFACE.read_text()
    section = re.search(r"\nPorts\n-+\n(.*?)\n\S[^\n]*\n[-=~]+\n", text, re.S)
    if not section:
        raise SystemExit(f"no Ports section in {INTERFACE.name}")
    rows = re.findall(r"\*\s+-\s+(.+?)\n\s+-\s+(\w+)\n\s+-\s+(.+?)\n", section.group(1))
    ports = {}
    for name_cell, direction, width_cell in rows:
        if direction == "Dir":
            continue
        names = re.findall(r"``(\w+)``", name_cell)
        if len(names) == 2 and " to " in name_cell:
            stem = re.match(r"(\D+)(\d+)", names[0]).group(1)
            first, last = (int(re.search(r"(\d+)$", name).group(1)) for name in names)
            names = [f"{stem}{index}" for index in range(first, last + 1)]
        width = int(re.match(r"(\d+)", width_cell).group(1))
        for name in names:
            ports[name] = ("input" if direction == "in" else "output", width)
    if not ports:
        raise SystemExit(f"no ports parsed from {INTERFACE.name}")
    return ports


def check_ports(design):
    problems = []
    contract = contract_ports()
    for name, (direction, width) in contract.items():
        if name not in design.directions:
            problems.append(f"port {name} is missing from the netlist")
            continue
        if design.directions[name] != direction or design.width(name) != width:
            problems.append(f"port {name} is {design.directions[name]} [{design.width(name)}] in the netlist, "
                            f"{direction} [{width}] in the contract")
        if direction == "output" and name not in CONTROL and name not in DATA:
            problems.append(f"output {name} is neither a control nor a data output of this check")
    for name in list(CONTROL) + list(DATA):
        if name not in contract:
            problems.append(f"output {name} of this check is not in the contract")
    return contract, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--build", default="build/gate/reset_xcheck")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and run")
    arguments = parser.parse_args()

    start = time.monotonic()
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    if not Path(arguments.netlist).is_file():
        simulation.fail(f"RESET XCHECK FAIL: no netlist {arguments.netlist}")

    # Read the netlist and hold its ports to the contract
    print(f"reading {arguments.netlist}", flush=True)
    try:
        design = netlist_reader.read(arguments.netlist)
    except netlist_reader.NetlistError as error:
        simulation.fail(f"RESET XCHECK FAIL: netlist not read: {error}")
    if design.module != TOP:
        simulation.fail(f"RESET XCHECK FAIL: top module is {design.module}, not {TOP}")
    print(f"{len(design.instances)} instances, {len(design.ports)} ports", flush=True)
    contract, problems = check_ports(design)
    for problem in problems:
        print(problem)
    if problems:
        simulation.fail("RESET XCHECK FAIL: ports do not match the contract")
    print(f"ports match the contract ({len(contract)} ports)")
    for name, reason in CONTROL.items():
        print(f"  control {name:11s} {reason}")
    for name, reason in DATA.items():
        print(f"  data    {name:11s} {reason}")

    # Compile and run
    file_list = build / "files.f"
    simulation.write_file_list(file_list, [BENCH], arguments.netlist)
    log = build / "reset_xcheck.log"
    status, seconds = simulation.run(file_list, "reset_xcheck_tb", log, arguments.timeout,
                                     ("reset check:", "RESET XCHECK", "output ", "in_tready ", "rpt_", "reg_",
                                      "scan_out "))
    print(f"simulation took {seconds:.0f} s, log in {log}")

    verdict = simulation.last_line(log)
    errors = simulation.error_lines(log)
    total = time.monotonic() - start
    if status is None:
        simulation.fail(f"RESET XCHECK FAIL: time-out ({total:.0f} s)")
    if status != 0:
        for line in errors[:20]:
            print(line)
        simulation.fail(f"RESET XCHECK FAIL: simulator exit {status} ({total:.0f} s)")
    if errors:
        for line in errors[:20]:
            print(line)
        simulation.fail(f"RESET XCHECK FAIL: errors in the log ({total:.0f} s)")
    if verdict != "RESET XCHECK PASS":
        simulation.fail(f"RESET XCHECK FAIL: testbench verdict '{verdict or 'none'}' ({total:.0f} s)")
    print(f"RESET XCHECK PASS ({total:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
