#!/usr/bin/env python3
"""Scan shift simulation of a stitched gate-level netlist."""

import argparse
import re
import sys
import time
from pathlib import Path

import netlist as netlist_reader
import scan_chains
import simulation

HERE = Path(__file__).resolve().parent
BENCH = HERE / "scan_shift_tb.sv"
TOP = "orthoclase_sed"


def write_chain_include(path, chains):
    lengths = ", ".join(str(len(chain.flops)) for chain in chains)
    inverted = ", ".join("1'b1" if chain.inverted else "1'b0" for chain in chains)
    longest = max(len(chain.flops) for chain in chains)
    Path(path).write_text(
        f"localparam int CHAIN_LENGTH [16] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTED [16] = '{{{inverted}}};\n"
        f"localparam int MAX_LENGTH = {longest};\n")


def unescaped(name):
    return name.replace("\\", "")


def compare_with_report(chains, report_path):
    """Hold the traced chains to the stitcher's own report of lengths and end flops."""
    problems = []
    listed = {}
    for line in Path(report_path).read_text().splitlines():
        match = re.match(r"chain (\d+) group (\d+) length (\d+) first (\S+) last (\S+)", line)
        if match:
            listed[int(match.group(1))] = match.groups()[1:]
    for chain in chains:
        if chain.index not in listed:
            problems.append(f"chain {chain.index} is not in {report_path}")
            continue
        group, length, first, last = listed[chain.index]
        traced = (str(chain.group), str(len(chain.flops)), unescaped(chain.flops[0].name), unescaped(chain.flops[-1].name))
        if traced != (group, length, unescaped(first), unescaped(last)):
            problems.append(f"chain {chain.index}: traced group {traced[0]} length {traced[1]} from {traced[2]} "
                            f"to {traced[3]}, stitched group {group} length {length} from {unescaped(first)} "
                            f"to {unescaped(last)}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--build", default="build/gate/scan_shift")
    parser.add_argument("--stitch-report", help="chain report of the stitching step to compare with")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for compile and run")
    parser.add_argument("--hold-inputs", action="store_true",
                        help="hold the functional inputs at 0 instead of driving them at random")
    arguments = parser.parse_args()

    start = time.monotonic()
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    if not Path(arguments.netlist).is_file():
        simulation.fail(f"SCAN SHIFT FAIL: no netlist {arguments.netlist}")

    # Read the netlist
    print(f"reading {arguments.netlist}", flush=True)
    try:
        design = netlist_reader.read(arguments.netlist)
    except netlist_reader.NetlistError as error:
        simulation.fail(f"SCAN SHIFT FAIL: netlist not read: {error}")
    if design.module != TOP:
        simulation.fail(f"SCAN SHIFT FAIL: top module is {design.module}, not {TOP}")
    print(f"{len(design.instances)} instances read in {time.monotonic() - start:.0f} s", flush=True)

    # Trace the chains
    try:
        chains, outside, problems = scan_chains.trace(design)
    except scan_chains.ChainError as error:
        simulation.fail(f"SCAN SHIFT FAIL: {error}")
    print("chain group length latches inverted first flop")
    for chain in chains:
        first = chain.flops[0].name if chain.flops else "-"
        print(f"{chain.index:5d} {chain.group:5d} {len(chain.flops):6d} {len(chain.latches):7d} "
              f"{'yes' if chain.inverted else 'no':>8s} {first}")
    for group in range(len(chains) // scan_chains.CHAINS_PER_GROUP):
        members = chains[group * scan_chains.CHAINS_PER_GROUP:(group + 1) * scan_chains.CHAINS_PER_GROUP]
        lengths = [len(chain.flops) for chain in members]
        print(f"group {group}: {sum(lengths)} flops, chains {min(lengths)} to {max(lengths)}")
    chained = sum(len(chain.flops) for chain in chains)
    print(f"{chained} flops in chains, {len(outside)} outside every chain")
    for instance in outside[:10]:
        print(f"  outside: {instance.name} ({instance.master})")
    for problem in problems:
        print(problem)
    if problems:
        simulation.fail(f"SCAN SHIFT FAIL: {len(problems)} chain problems")
    if outside:
        simulation.fail(f"SCAN SHIFT FAIL: {len(outside)} flops are outside every chain")
    if arguments.stitch_report:
        if not Path(arguments.stitch_report).is_file():
            simulation.fail(f"SCAN SHIFT FAIL: no stitch report {arguments.stitch_report}")
        mismatches = compare_with_report(chains, arguments.stitch_report)
        for mismatch in mismatches:
            print(mismatch)
        if mismatches:
            simulation.fail(f"SCAN SHIFT FAIL: {len(mismatches)} chains differ from the stitch report")
        print(f"traced chains match {arguments.stitch_report}")

    # Simulate the shift
    include = build / "scan_chains.svh"
    write_chain_include(include, chains)
    file_list = build / "files.f"
    simulation.write_file_list(file_list, [BENCH], arguments.netlist)
    with open(file_list, "a") as handle:
        handle.write(f"+incdir+{build.resolve()}\n")
        if arguments.hold_inputs:
            handle.write("+functional_inputs=hold\n")
    log = build / "scan_shift.log"
    status, seconds = simulation.run(file_list, "scan_shift_tb", log, arguments.timeout,
                                     ("scan shift:", "chain ", "SCAN SHIFT"))
    print(f"simulation took {seconds:.0f} s, log in {log}")

    verdict = simulation.last_line(log)
    errors = simulation.error_lines(log)
    total = time.monotonic() - start
    if status is None:
        simulation.fail(f"SCAN SHIFT FAIL: time-out ({total:.0f} s)")
    if status != 0 or errors:
        for line in errors[:20]:
            print(line)
        simulation.fail(f"SCAN SHIFT FAIL: simulator exit {status}, {len(errors)} error lines ({total:.0f} s)")
    if verdict != "SCAN SHIFT PASS":
        simulation.fail(f"SCAN SHIFT FAIL: testbench verdict '{verdict or 'none'}' ({total:.0f} s)")
    print(f"SCAN SHIFT PASS ({total:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
