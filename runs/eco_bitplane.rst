Bitplane ECO
============

The bench run ``+test=bitplanes`` fails on the frozen RTL (``028a29f``)
with 26 record mismatches in streams 2 to 5: a Norm-6 or Diff-6 bitplane of
a picture one macroblock row high takes its column and row skip decisions
in its mode cycle from the previous plane's mode (testbench document,
section *Known failures*). The fix is ``eco/vc1_bitplane_reuse.patch``, and
every bench run passes on a patched copy of the RTL (``make eco-bench``).
This record covers the change made on the routed layout of release 1.0
(layout of run l4-route-18, DEF sha256 ``7d66043f...``) and its sign-off.
Every run below was made from ``make eco-layout`` or the same scripts by
hand, at eight threads, on commit ``8252a6f`` with the ECO files added.

Cause in the netlist
--------------------

In the RTL the stored mode ``ctx.work.header.imode`` (bits 39 to 37 of the
engine context) reaches other registers only through the skip decisions of
the bitplane step; the mode register's own next state and the context save
to the state store read it unchanged, and the patch keeps both. In the
routed netlist each lane's three mode register outputs have five loads:
three gates of the next-state logic, one gate of the state store's write
data and the next flop's scan input.

Edits
-----

``eco/bitplane_edits.py`` adds, in each lane, a tap buffer on each of the
window register bits ``u_window.buffer[94:91]`` (``bits[11:8]`` of the step),
the decode of ``mode_code`` from the taps (five cells), the decode of
``stage == STAGE_MODE`` (one NOR3) and a 2:1 select for each mode bit. It
walks the fan-out of the mode register outputs up to the registers and
classes each gate by the registers that it reaches:

.. list-table::
   :header-rows: 1

   * - Lane
     - Gates in the fan-out
     - Reach other registers only
     - Reach both (copied)
     - Reach the mode register or the state store only (kept)
   * - 0
     - 253
     - 232
     - 3
     - 18
   * - 1
     - 255
     - 237
     - 3
     - 15
   * - 2
     - 259
     - 238
     - 3
     - 18
   * - 3
     - 259
     - 238
     - 3
     - 18

In all, 64 cells and 64 nets are added and 48 pins move. The three copied
gates in each lane are the inverters of the mode bits, which feed both the
mode register's hold path and the skip decode.

Equivalence
-----------

Runs of the equivalence checker, as ``make eco-equivalence`` runs
them, register by register with scan held off:

- The patched RTL against its synthesis (``make eco-synth``): equivalent.
- That synthesis against the netlist that the edit list gives before
  layout (``edits.v``): equivalent.
- That synthesis against the netlist of the patched layout (eco-3 below):
  equivalent, 111 s for both jobs.
- That synthesis against the netlist of the frozen layout, to see the check
  fail: not equal; the checker names ``g_lane[0].u_lane.u_vc1.ctx[35]``
  (a bit of ``ctx.stage``) as differing, and the step fails.

Layout attempts
---------------

The start layout reads +0.010 ns of setup in the flow's timing and +0.083 ns
in sign-off (l4-signoff-5). The new cells are placed beside the cells that
the edit list names, with every start cell locked, and the nets whose pins
changed are routed again. The repair on extracted wires then runs as the
flow's repair stage does (slow, fast and slow corner's wires).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after the ECO's route (flow)
     - After the repair (flow)
     - Start cells moved
     - Kept
   * - eco-1
     - no tap buffers; every start cell free in the repair
     - -0.36 ns
     - -0.004 ns
     - 1,453, clock buffers and 10 registers among them
     - no: the clock tree would not stay as it was
   * - eco-2
     - every start cell locked through the repair
     - -0.36 ns
     - -0.10 ns (the repair could neither resize nor move a start cell)
     - 0
     - no
   * - eco-3
     - tap buffers on the window bits; registers and cells on clock nets
       locked through the repair, other cells free
     - -0.48 ns
     - -0.010 ns
     - 919 logic cells, 363 resized; no register or clock cell
     - yes
   * - eco-4
     - as eco-3, with the repair aiming at 0.03 ns in hand
     - -0.48 ns
     - -0.03 ns
     - not counted
     - no: worse than eco-3

After the ECO's route, the worst path ran from lane 0's window register
through the new ``mode_code`` decode, whose NOR2 drove 0.108 pF of wire
(330 um to the selects beside the context registers, 1.1 ns), and on into
the existing skip decode. In eco-1 the window bits also carried two or
three new loads each, which slowed lane 1's code-length loop, the path
that the start layout met by 0.010 ns; the tap buffers of eco-3 give each
window bit one load. In eco-3 the repair added 74 buffers and inverters and
cell area grew by 2,329 um2 (0.07%). The detailed route ends with no
violation and no unrouted net, and no antenna violation is left.

The flow's final reading on eco-3 is -0.010 ns at four endpoints of lane 1's
code-length loop, from ``u_window.buffer[91]`` to ``ctx.stage``; the flow's
check of the step holds it to the pending row ``eco_routed_slack``.
Sign-off reads +0.080 ns on the same layout (run eco-q1:
``signoff run signoff/orthoclase_sed_bitplane.toml --only slack,frozen,equiv``),
as it read +0.083 ns on the start where the flow read +0.010 ns.

``make eco-layout`` repeats the layout exactly: two runs of eco-1's scripts
gave the same DEF (sha256 ``4c4b7998...``), and eco-3's DEF is
``f9c38b4a...``.

Sign-off
--------

Run eco-signoff-1 is ``make eco-signoff`` on a clean build folder at commit
``d4e14fd``: ``make flow`` rebuilt the start layout (DEF identical to
l4-route-18's), ``make eco-layout`` rebuilt eco-3 (DEF identical), and the
sign-off command ran ``signoff/orthoclase_sed_bitplane.toml`` on eight
cores. It reads the patched RTL through ``build/eco/design.json``, whose
bench list runs ``+test=errors_vc1_bitplanes`` (the VC-1 error case, a
reset and the bitplane case) in place of ``+test=errors_vc1``, since the
command takes at most 12 bench runs. Its result is **SIGNOFF FAIL**: 31 checks passed, levels and
faults were not applicable, and record failed, since ``runs/signoff.csv``
held no figures for the new configuration (``runs/signoff_eco_1.txt``).
Among the checks that passed:

- frozen: 5 of 5, the ports, pins, pin order, outline and clock tree of the
  start layout held;
- bench: 16 of 16 on the patched RTL, the bitplane case among them; gatesim:
  24 of 24, the bench runs on the ECO's synthesis and on its routed netlist,
  the bitplane case on both;
- equiv (6 of 6) and rtl (7 of 7): the ECO's netlists against the patched
  RTL; rtl notes that 412 of 39,857 compare points rest on 20,000 random
  cycles rather than a proof, against 222 on the start's run l4-signoff-5;
- slack: 78 of 78, setup +0.080 ns (func, slow corner) and hold +0.035 ns
  (capture, fast corner) at worst;
- drc, lvs and antenna pass on the GDS that ``make eco-layout`` streams
  (density not checked by the command).

The run took 168 minutes, against 82 for l4-signoff-5, since it shared the
machine with a CI run and the project's own checks for most of that time.

Run eco-record-1, on the same build, ran the nine checks that make the
recorded figures (bench, size, structure, placement, routing, slack, power,
constrained and exceptions) with ``--record``. They passed, and the command
wrote the configuration's 19 figures into ``runs/signoff.csv``; they equal
those of eco-signoff-1 (setup +0.079456 ns, hold +0.035206 ns, 120,963
cells after synthesis, 80.17 mW). A full run that compares them was not
made: it takes about 85 minutes on a machine to itself, more than this
session had left. Until it passes, the ECO's layout is not signed off.

Own checks and views
--------------------

On the layout of eco-3, rebuilt by ``make flow`` and ``make eco-layout``
from a clean build folder (DEF sha256 ``f9c38b4a...``, the same as eco-3's
first build), ``make eco-checks`` and ``make eco-model-check`` gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on eco-3
     - On l4-route-18
   * - Scan enable proof and scan shift
     - pass, 16 of 16 chains
     - pass, 16 of 16 chains
   * - Four-state reset check
     - pass, no control output unknown
     - pass
   * - Idle power (RTL bench activity)
     - 7.54% of full load
     - 7.56%
   * - Static IR drop, functional workload
     - VDD 0.979%, VSS 0.925%
     - VDD 0.98%, VSS 0.93%
   * - Static IR drop, shift
     - VDD 1.471%, VSS 1.582%
     - VDD 1.47%, VSS 1.58%
   * - Hold-buffer area
     - 0.621% (962 cells)
     - 0.62% (962 cells)
   * - Clock tree, core_clk at the slow corner
     - insertion 2.237 / 2.465 / 2.805 ns (least, mean, most), skew 0.568 ns
     - 2.81 ns, skew 0.57 ns
   * - Timing model against flat timing, 92 arcs
     - largest difference 3.2 ps (slow), 2.3 ps (typical), 1.7 ps (fast)
     - 3.2 ps

The idle figure uses the activity of the RTL bench on the frozen RTL; the
gate-level idle run (``make idle-power-gate``, about three hours) was not
run on the patched netlist. ``make eco-views`` wrote the abstract LEF, the
netlist, and for each corner the SPEF, the four modes' SDC and the timing
model into ``build/eco/layout/views/``.
