"""Scan chains traced from a gate-level netlist."""

import re
from collections import defaultdict

CHAINS = 16
CHAINS_PER_GROUP = 4
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"^sg13g2_df\w+$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
LATCH = re.compile(r"^sg13g2_dl[hl]\w*$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}
SYNCHRONIZER_FIRST_STAGE = re.compile(r"stage1_q\b")


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, index):
        self.index = index
        self.group = index // CHAINS_PER_GROUP
        self.flops = []
        self.latches = []
        self.inverted = False
        self.broken = False


def bit_number(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def single(bits, instance, pin):
    if len(bits) != 1:
        raise ChainError(f"{instance.name} pin {pin} has {len(bits)} bits")
    return bits[0]


class Graph:
    """Forward links through buffers, inverters and latches, ending at scan inputs and scan outputs."""

    def __init__(self, design):
        self.design = design
        self.loads = defaultdict(list)
        self.drivers = {}
        self.scan_out = {}
        for bit in design.bits_of("scan_out"):
            self.scan_out[bit] = bit_number(bit)
        for target, source in design.assigns:
            for target_bit, source_bit in zip(target, source):
                self.loads[source_bit].append(("assign", target_bit))
                self.drivers[target_bit] = ("assign", source_bit)
        for instance in design.instances:
            master = instance.master
            for pin, bits in instance.pins.items():
                if pin in OUTPUT_PINS and master.startswith("sg13g2_"):
                    for bit in bits:
                        self.drivers[bit] = (instance, pin)
            if SCAN_FLOP.match(master) and "SCD" in instance.pins:
                self.loads[single(instance.pins["SCD"], instance, "SCD")].append(("scan", instance))
            elif BUFFER.match(master) and "A" in instance.pins and "X" in instance.pins:
                self.loads[single(instance.pins["A"], instance, "A")].append(
                    ("buffer", single(instance.pins["X"], instance, "X")))
            elif INVERTER.match(master) and "A" in instance.pins and "Y" in instance.pins:
                self.loads[single(instance.pins["A"], instance, "A")].append(
                    ("inverter", single(instance.pins["Y"], instance, "Y")))
            elif LATCH.match(master) and "D" in instance.pins:
                self.loads[single(instance.pins["D"], instance, "D")].append(("latch", instance))

    def follow(self, starts):
        """Return the scan inputs and scan outputs reached from (net, inverted) starts, with latches passed."""
        reached = []
        seen = set()
        work = [(net, inverted, ()) for net, inverted in starts]
        while work:
            net, inverted, latches = work.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            if net in self.scan_out:
                reached.append(("port", self.scan_out[net], inverted, latches))
            for kind, target in self.loads.get(net, ()):
                if kind == "scan":
                    reached.append(("flop", target, inverted, latches))
                elif kind in ("buffer", "assign"):
                    work.append((target, inverted, latches))
                elif kind == "inverter":
                    work.append((target, not inverted, latches))
                elif kind == "latch":
                    for pin, flip in (("Q", False), ("Q_N", True)):
                        bits = target.pins.get(pin)
                        if bits:
                            work.append((bits[0], inverted ^ flip, latches + (target,)))
        return reached


def outputs_of(flop):
    starts = []
    for pin, flip in (("Q", False), ("Q_N", True)):
        bits = flop.pins.get(pin)
        if bits:
            starts.append((bits[0], flip))
    return starts


def trace(design):
    """Trace every chain; return the chains and a list of problems."""
    graph = Graph(design)
    chains = []
    problems = []
    if "scan_in" not in design.directions or "scan_out" not in design.directions:
        raise ChainError("the netlist has no scan_in or scan_out port")
    scan_in = sorted(design.bits_of("scan_in"), key=bit_number)
    if len(scan_in) != CHAINS or len(graph.scan_out) != CHAINS:
        raise ChainError(f"expected {CHAINS} scan inputs and outputs, found {len(scan_in)} and {len(graph.scan_out)}")

    owner = {}
    for index in range(CHAINS):
        chain = Chain(index)
        chains.append(chain)
        starts = [(scan_in[index], False)]
        while True:
            reached = graph.follow(starts)
            if len(reached) != 1:
                where = chain.flops[-1].name if chain.flops else f"scan_in[{index}]"
                what = "nothing" if not reached else ", ".join(
                    (f"scan_out[{item[1]}]" if item[0] == "port" else item[1].name) for item in reached[:4])
                problems.append(f"chain {index}: {where} reaches {what}")
                chain.broken = True
                break
            kind, target, inverted, latches = reached[0]
            chain.inverted ^= inverted
            chain.latches += list(latches)
            if kind == "port":
                if target != index:
                    problems.append(f"chain {index}: ends at scan_out[{target}]")
                    chain.broken = True
                break
            if id(target) in owner:
                problems.append(f"chain {index}: {target.name} is already in chain {owner[id(target)]}")
                chain.broken = True
                break
            owner[id(target)] = index
            chain.flops.append(target)
            starts = outputs_of(target)
        if not chain.broken and not chain.flops:
            problems.append(f"chain {index}: scan_in[{index}] reaches scan_out[{index}] through no flop")
        elif not chain.broken:
            last = chain.flops[-1].name
            if SYNCHRONIZER_FIRST_STAGE.search(last):
                problems.append(f"chain {index}: ends on a synchronizer first stage ({last})")

    # Count flops that no chain reaches
    outside = [instance for instance in design.instances
               if (SCAN_FLOP.match(instance.master) and id(instance) not in owner)
               or PLAIN_FLOP.match(instance.master)]
    return chains, outside, problems
