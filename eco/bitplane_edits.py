#!/usr/bin/env python3
"""Gate-level edits of the bitplane ECO (eco/vc1_bitplane_reuse.patch) on the routed netlist.

Usage: bitplane_edits.py NETLIST LIBERTY EDITS_TCL ECO_NETLIST

The patch makes the bitplane step of each VC-1 engine take its skip decisions from the plane mode
in effect, plane_mode = (stage == STAGE_MODE) ? mode_code : imode, in place of the stored mode imode.
In the RTL, imode reaches other registers only through those decisions; the mode register itself
(next_imode, its hold and its reset) and the context save to the state store read the stored mode,
and the patch leaves both as they are. So the patched netlist is the routed netlist with every path
from the mode register to any other register fed from plane_mode, and every path to the mode
register itself and to the state store's write data left on the stored mode.

For each lane the script adds the plane_mode logic (mode_code decoded from the window register bits
that the bitplane step reads as bits[11:8], buffer[94:91], the stage decode and a 2:1 select for each
bit), and walks the fan-out of the three mode register outputs up to the registers. A gate whose
fan-out reaches only other registers takes plane_mode in place; one that reaches only the kept
registers stays; one that reaches both is copied, the copy reading plane_mode and driving the loads
towards the other registers. The edits are written as a Tcl list for the layout script and applied
to a copy of the netlist for the equivalence check. The script stops when a mode register output has a
load that it does not expect, or when the walk meets anything but gates and registers.
"""
import collections
import re
import sys

LANES = 4
IMODE_BITS = (37, 38, 39)  # ctx.work.header.imode
STAGE_BITS = (34, 35, 36)  # ctx.stage
WINDOW_BITS = (94, 93, 92, 91)  # u_window.buffer[94:91] = window[30:27] = bits[11:8] of the bitplane step
SEQUENTIAL = ('sg13g2_sdf', 'sg13g2_df', 'sg13g2_dll', 'sg13g2_dlh', 'sg13g2_lgcp', 'sg13g2_slgcp', 'RM_')


def liberty_pins(path):
    pins, cell, pin = {}, None, None
    for line in open(path):
        m = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if m:
            cell, pin = m.group(1), None
            pins[cell] = {}
            continue
        m = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if m:
            pin = m.group(1)
            continue
        m = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if m and cell and pin:
            pins[cell][pin] = m.group(1)
    return pins


def read_netlist(path):
    text = open(path).read()
    insts = {}
    spans = {}
    for m in re.finditer(r'\n(\s*)(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);', text, re.S):
        cell, name, body = m.group(2), m.group(3).strip(), m.group(4)
        if cell in ('module', 'wire', 'input', 'output', 'inout', 'assign'):
            continue
        pins = {}
        for pm in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+ |[^()\s]+)?\s*\)', body):
            pins[pm.group(1)] = (pm.group(2) or '').strip()
        insts[name] = [cell, pins]
        spans[name] = (m.start(), m.end())
    return text, insts, spans


def vname(name):
    return name if re.fullmatch(r'[A-Za-z_]\w*', name) else name + ' '


def main():
    netlist, liberty, edits_tcl, eco_netlist = sys.argv[1:5]
    text, insts, spans = read_netlist(netlist)
    lib = liberty_pins(liberty)
    for cell in {c for c, _ in insts.values()}:
        if cell not in lib and not cell.startswith('RM_'):
            sys.exit(f'bitplane_edits: cell {cell} has no Liberty pins')

    def is_output(cell, pin):
        return lib.get(cell, {}).get(pin) == 'output'

    driver, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in insts.items():
        for pin, net in pins.items():
            if not net:
                continue
            if cell.startswith('RM_'):
                continue  # macro pins are endpoints; their directions are not needed here
            if is_output(cell, pin):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    # Macro inputs as loads
    for name, (cell, pins) in insts.items():
        if cell.startswith('RM_'):
            for pin, net in pins.items():
                if net and net not in driver:
                    pass
                if net:
                    loads[net].append((name, pin))

    new_cells, new_nets, reconnects = [], [], []
    counter = collections.Counter()

    def new_net(lane, tag):
        n = f'eco_bp{lane}_{tag}'
        new_nets.append(n)
        return n

    def new_cell(lane, master, conns, near):
        counter[lane] += 1
        name = f'eco_bp{lane}_u{counter[lane]}'
        new_cells.append((name, master, conns, near))
        return name

    report = []
    for lane in range(LANES):
        ctx = lambda b: f'\\g_lane[{lane}].u_lane.u_vc1.ctx[{b}]'
        reg = lambda b: ctx(b) + '$_DFFE_PN0P_'
        buf = lambda b: f'\\g_lane[{lane}].u_lane.u_window.buffer[{b}]'
        for b in IMODE_BITS + STAGE_BITS:
            if driver.get(ctx(b), (None,))[0] is None or not insts[driver[ctx(b)][0]][0].startswith('sg13g2_sdf'):
                sys.exit(f'bitplane_edits: {ctx(b)} is not driven by a scan flop')
        for b in WINDOW_BITS:
            if buf(b) not in driver or not insts[driver[buf(b)][0]][0].startswith('sg13g2_sdf'):
                sys.exit(f'bitplane_edits: {buf(b)} is not driven by a scan flop')
        near_window = driver[buf(WINDOW_BITS[1])][0]
        near_mode = driver[ctx(IMODE_BITS[1])][0]
        # The window register bits start the lane's code-length loop, so each gets one tap buffer beside
        # its register, and the decode hangs on the taps
        taps = []
        for b in WINDOW_BITS:
            tap = new_net(lane, f'bits_tap{b}')
            new_cell(lane, 'sg13g2_buf_1', {'A': buf(b), 'X': tap}, driver[buf(b)][0])
            taps.append(tap)
        b3, b2, b1, b0 = taps
        s0, s1, s2 = (ctx(b) for b in STAGE_BITS)

        # mode_code of the bitplane step from bits[11:8] = b3 b2 b1 b0:
        # 10xx NORM2 (1), 11xx NORM6 (3), 001x DIFF2 (2), 010x ROWSKIP (5), 011x COLSKIP (6),
        # 0001 DIFF6 (4), 0000 RAW (0)
        # mode_code[0] = b3 | (b2 & !b1); mode_code[1] = b3 ? b2 : b1; mode_code[2] = !b3 & (b2 | (b0 & !b1))
        nb1 = new_net(lane, 'bits9_n')
        new_cell(lane, 'sg13g2_inv_1', {'A': b1, 'Y': nb1}, near_window)
        mc = [new_net(lane, f'mode_code{i}') for i in range(3)]
        new_cell(lane, 'sg13g2_a21o_1', {'A1': b2, 'A2': nb1, 'B1': b3, 'X': mc[0]}, near_window)
        new_cell(lane, 'sg13g2_mux2_1', {'A0': b1, 'A1': b2, 'S': b3, 'X': mc[1]}, near_window)
        t = new_net(lane, 'mode_code2_n')
        new_cell(lane, 'sg13g2_a21oi_1', {'A1': b0, 'A2': nb1, 'B1': b2, 'Y': t}, near_window)
        new_cell(lane, 'sg13g2_nor2_1', {'A': b3, 'B': t, 'Y': mc[2]}, near_window)
        smode = new_net(lane, 'stage_mode')
        new_cell(lane, 'sg13g2_nor3_1', {'A': s0, 'B': s1, 'C': s2, 'Y': smode}, near_mode)
        plane = {}
        for i, b in enumerate(IMODE_BITS):
            plane[ctx(b)] = new_net(lane, f'plane_mode{i}')
            new_cell(lane, 'sg13g2_mux2_1', {'A0': ctx(b), 'A1': mc[i], 'S': smode, 'X': plane[ctx(b)]},
                     driver[ctx(b)][0])

        # Kept endpoints: the mode register and the state store's write data
        def endpoint_class(inst):
            base = inst.split('$')[0]
            if base in {ctx(b) for b in IMODE_BITS}:
                return 'keep'
            if base.startswith('\\u_state_store.op_wdata['):
                return 'keep'
            return 'sub'

        # Fan-out cone of the mode register outputs, gates only
        raw = [ctx(b) for b in IMODE_BITS]
        cone_nets = set(raw)
        cone_gates = []
        order = []
        stack = list(raw)
        while stack:
            net = stack.pop()
            for inst, pin in loads.get(net, []):
                cell = insts[inst][0]
                if cell.startswith(SEQUENTIAL):
                    continue
                if inst in cone_gates:
                    continue
                cone_gates.append(inst)
                outs = [n for p, n in insts[inst][1].items() if is_output(cell, p) and n]
                if len(outs) != 1:
                    sys.exit(f'bitplane_edits: gate {inst} has {len(outs)} outputs')
                if outs[0] not in cone_nets:
                    cone_nets.add(outs[0])
                    stack.append(outs[0])
        cone_set = set(cone_gates)
        out_of = {g: next(n for p, n in insts[g][1].items() if is_output(insts[g][0], p) and n) for g in cone_gates}

        # Classes each cone net reaches
        memo = {}

        def classes(net):
            if net in memo:
                return memo[net]
            memo[net] = set()  # a loop through gates would stop here; the netlist has none
            found = set()
            for inst, pin in loads.get(net, []):
                cell = insts[inst][0]
                if cell.startswith(SEQUENTIAL):
                    if pin in ('SCD',):
                        found.add('keep')  # the scan chain reads the register itself
                    else:
                        found.add(endpoint_class(inst))
                elif inst in cone_set:
                    found |= classes(out_of[inst])
                else:
                    sys.exit(f'bitplane_edits: {inst} on {net} is outside the cone')
            memo[net] = found
            return found

        sys.setrecursionlimit(100000)
        gate_class = {g: classes(out_of[g]) for g in cone_gates}
        for net in raw:
            for inst, pin in loads[net]:
                cell = insts[inst][0]
                if cell.startswith(SEQUENTIAL) and pin not in ('SCD',):
                    sys.exit(f'bitplane_edits: {net} reaches {inst}/{pin} directly')

        newver = dict(plane)
        copied, in_place, kept = 0, 0, 0
        # Gates in an order where every cone input comes first: process by repeated passes
        pending = list(cone_gates)
        done = set()
        while pending:
            progress = False
            rest = []
            for g in pending:
                cell, pins = insts[g]
                ins = [(p, n) for p, n in pins.items() if not is_output(cell, p) and n in cone_nets and n not in raw]
                if any(driver[n][0] not in done for p, n in ins):
                    rest.append(g)
                    continue
                done.add(g)
                progress = True
                cls = gate_class[g]
                if cls == {'keep'}:
                    kept += 1
                    continue
                out = out_of[g]
                if cls == {'sub'}:
                    for p, n in pins.items():
                        if not is_output(cell, p) and n in newver and newver[n] != n:
                            reconnects.append((g, p, newver[n]))
                    newver[out] = out
                    in_place += 1
                else:
                    conns = {}
                    for p, n in pins.items():
                        if is_output(cell, p):
                            continue
                        conns[p] = newver.get(n, n) if n in cone_nets else n
                    onet = new_net(lane, f'copy{counter[lane] + 1}')
                    outpin = next(p for p in pins if is_output(cell, p))
                    conns[outpin] = onet
                    new_cell(lane, cell, conns, g)
                    newver[out] = onet
                    copied += 1
                    # Registers towards other endpoints move to the copy
                    for inst, pin in loads[out]:
                        if insts[inst][0].startswith(SEQUENTIAL) and pin != 'SCD' and endpoint_class(inst) == 'sub':
                            reconnects.append((inst, pin, onet))
            if not progress:
                sys.exit('bitplane_edits: the cone has a loop')
            pending = rest
        # Registers read straight from an in-place gate need nothing; kept gates keep their loads.
        report.append(f'lane {lane}: cone of {len(cone_gates)} gates, {in_place} take plane_mode in place, '
                      f'{copied} copied, {kept} kept on the stored mode')

    # Tcl edit list for the layout script, with the database's names (escaped brackets)
    def dbname(name):
        name = name[1:] if name.startswith('\\') else name
        return name.replace('[', '\\[').replace(']', '\\]')

    new_cells_db = [(n, m, {p: dbname(x) for p, x in c.items()}, dbname(near)) for n, m, c, near in new_cells]
    reconnects_db = [(dbname(i), p, dbname(n)) for i, p, n in reconnects]
    with open(edits_tcl, 'w') as f:
        f.write('# Generated by eco/bitplane_edits.py from the routed netlist; do not edit\n')
        f.write('set eco_nets {\n' + ''.join(f'  {{{n}}}\n' for n in new_nets) + '}\n')
        f.write('set eco_cells {\n')
        for name, master, conns, near in new_cells_db:
            cl = ' '.join(f'{p} {{{n}}}' for p, n in conns.items())
            f.write(f'  {{{name} {master} {{{near}}} {{{cl}}}}}\n')
        f.write('}\n')
        f.write('set eco_reconnects {\n' + ''.join(f'  {{{{{i}}} {p} {{{n}}}}}\n' for i, p, n in reconnects_db) + '}\n')

    # Patched copy of the netlist
    edits = collections.defaultdict(dict)
    for inst, pin, net in reconnects:
        edits[inst][pin] = net
    pieces, last = [], 0
    for inst in sorted(edits, key=lambda i: spans[i][0]):
        start, end = spans[inst]
        body = text[start:end]
        for pin, net in edits[inst].items():
            body, n = re.subn(r'\.' + pin + r'\s*\(\s*(\\\S+ |[^()\s]+)\s*\)', '.' + pin + '(' + vname(net).replace('\\', '\\\\') + ')', body, count=1)
            if n != 1:
                sys.exit(f'bitplane_edits: pin {pin} of {inst} not found')
        pieces.append(text[last:start])
        pieces.append(body)
        last = end
    pieces.append(text[last:])
    out = ''.join(pieces)
    decl = ''.join(f'  wire {vname(n)};\n' for n in new_nets)
    cells = ''
    for name, master, conns, near in new_cells:
        cl = ', '.join(f'.{p}({vname(n)})' for p, n in conns.items())
        cells += f'  {master} {name} ({cl});\n'
    # Wires ahead of the first instance, cells at the end
    m = re.search(r'\bmodule\b[^;]*;', out)
    if not m:
        sys.exit('bitplane_edits: module header not found')
    k = out.rindex('endmodule')
    out = out[:m.end()] + '\n' + decl + out[m.end():k] + cells + out[k:]
    open(eco_netlist, 'w').write(out)
    for line in report:
        print('bitplane_edits: ' + line)
    print(f'bitplane_edits: {len(new_cells)} cells and {len(new_nets)} nets added, {len(reconnects)} pins moved')


if __name__ == '__main__':
    main()
