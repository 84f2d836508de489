# orthoclase-sed

orthoclase-sed checks the MPEG-2 and VC-1 Advanced Profile elementary streams
of up to 16 broadcast programs after the transport demultiplexer. It takes the
streams on a 64-bit AXI4-Stream input, finds start codes at eight byte
positions a cycle, hands each slice and header to one of four decode lanes
that parse down to the macroblock layer with every code table in logic, and
sends an error record for each syntax or bound fault and a damage map of one
bit per macroblock for each picture on a 64-bit report stream. It is one flat
hardened block, `orthoclase_sed`, in IHP SG13G2 at 127.5 MHz, with 10 SRAMs
and about 119,000 cells (1.99 mm2 of standard cells placed and routed).

![Layout of run eco-3, the release 1.0 layout with the bitplane ECO, drawn from its routed DEF: cells coloured by unit, SRAMs in grey, clock trunks in black; the FIFO column with the error queue at its south end on the west, the four lanes in the middle, and the bank column with the state macro between banks 1 and 2 on the east](runs/layout.png)

## Status

The RTL, its specification, the reference model and the testbench are
complete at full size, and every bench run passes on it but one, the
bitplane run (below). **RTL freeze** is
declared at commit `028a29f` (the last change to `rtl/`): measured
standard-cell area 1.74 mm2 synthesized with scan flops and 1.88 mm2 at the
first placement (61.6% utilization), on an outline of 2445.12 x 1848.42 um
(core 2434.56 x 1833.30 um, 1.33:1), which 62% utilization gives once the
state store's block is in the lane zone. Later RTL changes need a reason
from a report, a review or a failing test.

The layout flow runs from synthesis through floorplan, scan flop swap,
power grid, placement (scan stitching, reset tree, port buffers), clock
trees, global and detailed routing, a repair stage on the routed database, a
hold repair under the scan capture constraints, to GDS and the hand-off views
in about 25 minutes, and CI runs all of it and proves the routed netlist
against the RTL. Routed layouts are now timed as sign-off reads each corner
(the technology LEF's via resistances and the capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast), which closed the 0.4 ns by which the
flow had read better than sign-off; the TopMetal1 straps are 20 um wide; tree
buffers that drive long wires are sized up; and the lane-pair regions have
equal areas with 9 um more width (`runs/route_closure.rst`).

The flow also drives each test clock from one strong port buffer kept from
repair, repairs hold on both corners' wires in the routed repair and the
capture hold stage, and moves the cells that draw most in scan shift next to
the TopMetal1 strap pairs in a supply relief stage on the routed database
(`runs/closure_l4.rst`).

**Release 1.0 is commit `f426254`. The sign-off command passes it, and four of the project's own items stay open (below).** From a clean
clone of that commit with an empty build folder, `make signoff` rebuilt the
layout (identical to run l4-route-18) and its views, and the sign-off
command gave **SIGNOFF PASS** with 31 checks passed (run l4-signoff-5;
frozen, levels and faults not applicable). Setup is +0.083 ns and hold
+0.036 ns at worst over the four modes and the slow and fast corners. The
project's own checks in the same `make signoff` all pass: scan enable proof
and scan shift, the four-state reset check, idle power, IR drop, hold-buffer
area, the clock tree at every corner and the timing model check. The
command's first run inside `make signoff` was stopped by the machine's
out-of-memory handler and was run again on the same build
(`runs/release_1_0.rst`, report lines in `runs/signoff_l4_5.txt`).

The command's release bars (`make release`, run l4-release-1 on the same
build) also gave SIGNOFF PASS with 31 checks passed
(`runs/signoff_release_1_0.txt`). The command does not count the project's
own pending rows as open, so four items of the project's own checks and
bench runs stay open in this release, and a fifth on the bitplane ECO below,
each in `signoff/pending` with its figure:

| Item | Figure | Run |
| --- | --- | --- |
| Global route overflow | 19,102 gcell edges over the capacity that the layer adjustments leave, none short of free tracks; the detailed route is clean | l4-route-18 |
| Setup on global routes | -0.04 ns before detailed routing; +0.010 ns in the flow's routed reading, +0.083 ns in sign-off | l4-route-18 |
| VC-1 escapes take two cycles | 3,222 Mb/s on 16 escape-dense streams and 881 Mb/s on one lane, against 1,280 and 320 Mb/s | bench run vc1_escapes |
| One-row VC-1 bitplane pictures | bench run bitplanes fails on the frozen RTL and on release 1.0 (26 record mismatches); passes on the RTL and both netlists of the bitplane ECO, whose sign-off failed only its record check (no recorded figures) | bench, eco-signoff-1 |
| Setup in the flow's reading of the ECO's layout | -0.010 ns at four endpoints of lane 1's code-length loop; sign-off reads +0.080 ns on the same layout | eco-3, eco-signoff-1 |

**Bitplane ECO, not yet signed off.** The fault of the bitplane run is
fixed on the routed layout of release 1.0 itself, as an ECO (`make
eco-layout`, run eco-3, `runs/eco_bitplane.rst`): 64 cells in free sites and
a repair that resizes and moves logic cells, with the outline, pins, supply
taps, power grid, scan chains, registers and clock tree kept. The ECO's
netlist is proved equal to the patched RTL (`make eco-equivalence`). From a
clean build folder at commit `d4e14fd` (later commits change documents,
pictures and the record file only), `make flow`, `make eco-layout` and
`make eco-signoff` rebuilt it (DEF identical to eco-3's), and the sign-off
command on `signoff/orthoclase_sed_bitplane.toml` gave **SIGNOFF FAIL** with
31 checks passed and one failed, record (run eco-signoff-1,
`runs/signoff_eco_1.txt`): the new configuration had no recorded figures in
`runs/signoff.csv`. Every other check passed: the frozen check holds the
start's ports, pins, pin order, outline and clock tree, every bench run
passes on the patched RTL and the bitplane run on both of its netlists, and
setup is +0.080 ns and hold +0.035 ns at worst over every mode and corner.
A second run on the same build, eco-record-1, ran the checks
that make the recorded figures with `--record` and wrote the ECO's 19
figures into `runs/signoff.csv`, equal to those of eco-signoff-1; a full run
that compares them, and so can give SIGNOFF PASS, was not made in this
session. The project's own checks pass on the same layout (`make
eco-checks`, `make eco-model-check`): scan shift, the reset check, idle
power 7.54%, IR drop (shift VSS 1.582%), hold-buffer area 0.621%, the clock
tree (core_clk 2.805 ns, skew 0.568 ns) and the timing model (3.2 ps). The
ECO's release bars were not run. Release 1.0 stays the frozen design's
layout; the ECO's layout is the one to take for a chip that must read
one-row VC-1 bitplane pictures, once a full run gives SIGNOFF PASS.

Figures come from runs l4-signoff-5 and l4-route-18 (release commit
`f426254`, layout identical to that of commit `a79d956`) unless a row names
another run. The static IR drop of each rail at 1.25 times the measured
power, drawn from the bitplane ECO's layout (run eco-3; the release layout's
drops differ by at most 0.04 mV at measured power): [functional VDD](runs/ir_func_VDD.png),
[functional VSS](runs/ir_func_VSS.png), [shift VDD](runs/ir_shift_VDD.png),
[shift VSS](runs/ir_shift_VSS.png).

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Clock | 127.5 MHz (7.843 ns), every corner | setup +0.083 ns, hold +0.036 ns at worst over every mode and corner; the flow's own reading +0.010 ns | l4-signoff-5 | met |
| Port register skew | sign-off clocks check | every clock within its limit in every mode and corner | l4-signoff-5 | met |
| Global route | no overflow before detailed routing | no gcell edge short of free tracks; 19,102 edges over the capacity the layer adjustments leave | l4-route-18 | open (pending) |
| Detailed route | no router violations | 0 after every routed stage | l4-route-18 | met |
| DRC, LVS, antennas | clean | sign-off drc, lvs and antenna checks pass (density not checked by the command) | l4-signoff-5 | met |
| Electrical | slew, capacitance, fanout limits | every pin within its limits in every mode; every port buffered | l4-signoff-5 | met |
| Throughput (`FIGURE es_mbps`) | 1,280 Mb/s for 16 streams (locked goal) | 2,328 Mb/s; escape-dense VC-1 3,222 Mb/s | l4-signoff-5, bench run vc1_escapes | met |
| Size | about 100,000 cells | 118,673 cells at `LANES` = 4 | synthesis | LANES chosen by trial synthesis |
| Die area | at most 4,519,700 um2 | 4,519,600 um2 (2445.12 x 1848.42 um) | l4-signoff-5 | met |
| Scan shift simulation | every chain shifts | 16 of 16 chains, 12,229 flops; scan enable proof passes | final netlist, l4-route-18 | met |
| Four-state reset check | no control output unknown after reset | none unknown | final netlist, l4-route-18 | met |
| Insertion delay, skew | core 3.0 ns and 0.7 ns; shift groups 0.7 ns | core 2.81 ns, skew 0.57 ns (slow); shift groups skew at most 0.56 ns (group 0, slow) | clock tree check, l4-route-18 | met |
| Static IR drop | 1.6% per rail at measured power | functional VDD 0.98%, VSS 0.93%; shift VDD 1.47%, VSS 1.58% | IR check, l4-route-18 | met |
| Idle power | at most 15% of full load | 8.82% with the bench's idle and workload runs simulated on the routed netlist (5.73 of 64.99 mW); 7.56% with the RTL bench's activity on the same layout | gate-level idle power check (`make idle-power-gate`), and idle power check in l4-signoff-5's `make signoff`, l4-route-18 | met |
| Hold-buffer area | under 2% of cell area | 0.62% (962 cells) | hold area check, l4-route-18 | met |
| Bench runs | all pass | sign-off bench and gate-level runs pass; run bitplanes fails on the frozen RTL and release 1.0, and passes on the RTL and both netlists of the bitplane ECO | l4-signoff-5, eco-signoff-1 | open (pending): fixed on the ECO's layout, not yet signed off |
| Memory BIST, routed netlist | passes | gate-level run `final/test=bist` of the sign-off gatesim check passes on the routed netlist, as `synth/test=bist` does on the synthesized one | l4-signoff-5 | met |
| Timing model | within 25 ps of flat timing | 92 arcs at each corner, largest difference 3.2 ps | model check, l4-route-18 | met |
| Equivalence, layout netlist against RTL | proven | sign-off rtl and equiv pass (222 of 39,857 compare points by 20,000 random cycles) | l4-signoff-5 | met |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 95.5% lines, 92.4% branches; 27 of 30, 16 of 20 | l4-signoff-5 | met |

Not done yet, and known weaknesses:

- The global route ends with 19,102 gcell edges over capacity; lower layer
  adjustments cut it to 1,821 but cost setup, and the rest lies in the
  scanner's strip at the west edge and in the lane zone (`runs/closure_l4.rst`).
- The lanes' code-length loops have no margin that survives a change of
  placement: a different strap pitch moved the routed setup by -0.2 ns.
- The flow's extraction reads the data paths about 1.3% slower than
  sign-off's (about 0.06 ns), kept as margin.
- The VSS drop in shift (1.58%) has little margin, at the west edge.
- The bench run `bitplanes` fails on the frozen RTL and on release 1.0: a
  Norm-6 bitplane of a picture one macroblock row high takes its skip
  decisions from the previous plane's mode. The bitplane ECO fixes it on the
  routed layout; its sign-off run eco-signoff-1 failed only the record check,
  and a full run with the recorded figures is still to be made. The flow's own timing reads
  -0.010 ns of setup on the ECO's layout where sign-off reads +0.080 ns
  (pending row `eco_routed_slack`).
- VC-1 escapes of modes 1 to 3 and nonzero DC differentials take two cycles
  in a lane, so on escape-dense content a lane retires about 0.53 codes a
  cycle. The rate still exceeds the need, at 3,222 Mb/s for 16 streams and
  881 Mb/s for one lane against 1,280 and 320 Mb/s (`runs/vc1_escapes.rst`).

The state channel's mouth had carried 753 nets in 251 um; the state store's
arbiter, write mux and response register now stand in a block west of the
mouth, so only the macro wrapper's 344 nets enter it (`runs/route_congestion.rst`).
The reset is built as a balanced tree, the SRAM read nets and clock inputs
are kept from repair, and the routed repair keeps every gaining round
(`runs/route_closure.rst`). The physical checks and their figures are
described in the physical checks document in `doc/`.

Sizing: trial synthesis gave 213,648 cells at eight lanes and 111,197 at four,
so `LANES` is 4 (16 streams), as the sizing rule of the specification asks.

Known limits of the function, all stated in the specification:

- VC-1 macroblock and block layers are parsed only in the first macroblock
  row of each slice, because the row above is not held in any memory: in I
  and BI pictures, and in progressive P and B pictures whose skip and direct
  planes are raw. Mixed-vector P pictures, coded planes and interlaced P and
  B pictures are skipped. The rest of a VC-1 slice is skipped, and its map
  record carries a partly-parsed flag. VC-1 motion vectors are not
  range-checked (MVDATA cannot describe a vector outside its range).
- MPEG-2 reconstructed motion vectors are not range-checked (the predictors
  do not fit the stream state); the differential and f_code checks are made.
- MPEG-2 scalable extensions are reported, not parsed, and MPEG-1 streams
  are reported as having no sequence extension.

Open items with their figures stand in `signoff/pending`.

## Use

The project needs the `signoff` command of this machine, the synthesis,
layout, simulation and equivalence tools listed in `tools/`,
Verilator, Python 3.11 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model tests, the bench sign-off check with mutants and coverage, the flow through detailed routing and the repair on the routed database at full size with its checks, early sign-off on the placed design, the scan enable proof and scan shift simulation, the four-state reset check, the equivalence check of the routed netlist, and the bitplane ECO's layout with its equivalence checks |
| `make bench` | Every bench run in Verilator and in the four-state simulator |
| `make model-test` | The reference model's own tests |
| `make cases` | Regenerates `tests/cases/` from the model |
| `make flow` | Synthesis, floorplan, scan swap, power grid, placement with scan stitching and the reset tree, clock tree, global and detailed routing, the repair on the routed database and the hold repair under the capture constraints (about 25 minutes), with the floorplan, log, global route and routed checks |
| `make scan-sim`, `make reset-xcheck` | Scan enable proof and scan shift simulation, and the four-state reset check, on the latest netlist |
| `make physical-checks` | IR drop, idle power, hold-buffer area and clock tree checks on the latest layout database |
| `make equivalence` | Equivalence of the final routed netlist with the RTL |
| `make views` | Hand-off views: abstract LEF, netlist, SDC, and a timing model and SPEF for each corner |
| `make signoff` | Layout to GDS and views, the full sign-off run in every mode on eight cores (`SIGNOFF_JOBS`), then the project's gate-level and physical checks and the timing model check; fails if the command fails or an own check fails. It needs about 30 GB of memory, so run nothing large beside it |
| `make release` | The sign-off command with its release bars, on the layout and views that make built |
| `make model-check` | The timing model of each corner against flat timing of the routed layout |
| `make ir-maps RUN=NAME`, `make integration-tables RUN=NAME` | IR drop pictures from the IR check's results, and the pin and supply tap tables of the integration notes |
| `make idle-power-gate` | Idle power against full load, with the bench's idle and workload runs simulated on the routed netlist (about three hours) |
| `make eco-bench` | Every bench run and the bitplane run on a copy of the RTL with the patch in `eco/` |
| `make eco-layout` | The bitplane fix made on the routed layout that `make flow` builds: the edit list, placement of the new cells, the incremental route and the repair, GDS, and the log and routed checks (about 13 minutes after `make flow`) |
| `make eco-equivalence` | The patched RTL against its synthesis, and that synthesis against the patched layout's netlist |
| `make eco-signoff`, `make eco-release` | The sign-off command on the patched layout (`signoff/orthoclase_sed_bitplane.toml`), at the sign-off and the release bars; about 30 GB of memory each |
| `make eco-checks`, `make eco-views`, `make eco-model-check`, `make eco-picture RUN=NAME` | The project's gate-level and physical checks, the hand-off views, the timing model check and the layout picture of the patched layout |
| `make picture RUN=NAME` | The layout picture `runs/layout.png` from the routed DEF, with cells coloured by unit, the SRAMs and the clock trunks |
| `make early` | Early sign-off on the placed DEF |

`build/` holds every result and is rebuilt from the committed files.

## Documents

The specification is in `doc/`: the plan with sizes, clocking, floorplan and
power grid, the interface (ports, registers, records, resets and ordering),
the units and their interfaces, MPEG-2 parsing and VC-1 parsing, and the
design review table with the test that covers each finding. `runs/` holds
the table of layout runs and a record of each run that decided something,
and `tools/` names the tools, their versions and the step that each runs.
