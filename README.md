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

![Layout of run l4-route-16, drawn from its GDS: FIFO column with the error queue at its south end on the west, the four lanes in the middle, and the bank column with the state macro between banks 1 and 2 on the east](runs/layout.png)

## Status

The RTL, its specification, the reference model and the testbench are
complete at full size, and every bench run passes. **RTL freeze** is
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

The full sign-off run in all four modes (run l4-signoff-3, flow and
configuration of commit `02dcec8`, layout of run l4-route-16, recorded in
`runs/signoff.csv`, report lines in `runs/signoff_l4_3.txt`) gave
SIGNOFF FAIL with 27 checks passed, failed slack and clocks, and the
throughput goal open. Setup is met in every mode and corner (functional +0.023 ns at
the slow corner), and the electrical, parasitics, antenna, routing, LVS, IR,
equiv, rtl, gatesim, drc, mutants and coverage checks pass. It failed on hold in scan capture at the slow
corner (-0.012 ns, 2 endpoints in the register port) and on port register
skew on `test_clk0` in shift and capture (1.13 ns against 0.6 ns): in this
layout the register port's tree takes `test_clk0` late, behind a weak port
buffer and a repair buffer on the test clock net. The project's checks on the
same layout: scan shift and the reset check pass; idle power 7.5% and hold
buffers 0.62% pass; IR drop passes in the functional workload (0.98% and
0.92%) and misses in shift by 0.013% at 5 pins (VDD 1.613%); the clock tree
check fails for shift group 0 (insertion 4.42 ns, skew 1.23 ns at the slow
corner) from the same late register port tree. These items stand in
`signoff/pending`. The previous layout (l4-route-15) passed sign-off's slack,
electrical and clocks checks and every project check, but failed the
floorplan check (a lane-pair region at 70.0%). The design is **not signed
off**.

Figures come from runs l4-signoff-3 and l4-route-16 (commit `02dcec8`) unless
a row names another run.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Clock | 127.5 MHz (7.843 ns), every corner | setup met in every mode and corner (functional +0.023 ns at the slow corner); hold met except scan capture at the slow corner, -0.012 ns at 2 endpoints | l4-signoff-3 | open (pending) |
| Port register skew | sign-off clocks check | `test_clk0` 1.13 ns in shift (slow), 0.68 ns (typical), `test_clk` 0.91 ns in capture (slow), limit 0.6 ns; functional clocks met | l4-signoff-3 | open (pending) |
| Global route | no overflow before detailed routing | no gcell edge short of free tracks; 19,478 edges over the capacity the layer adjustments leave | l4-route-16 | open (pending, route clean) |
| Detailed route | no router violations | 0 after the detailed route, the routed repair and the capture hold repair | l4-route-16 | met |
| DRC, LVS, antennas | clean | sign-off drc, lvs and antenna checks pass (density not checked by the command) | l4-signoff-3 | met |
| Electrical | slew, capacitance, fanout limits | every pin within its limits in every mode; every port buffered | l4-signoff-3 | met |
| Throughput (`FIGURE es_mbps`) | 2,560 Mb/s (locked goal, written for 32 streams); 1,280 Mb/s for 16 streams | 2,328 Mb/s with 16 streams offered back to back | bench, workload | locked goal open (pending), 16-stream need met |
| Size | about 100,000 cells | 118,673 cells at `LANES` = 4 | synthesis | LANES chosen by trial synthesis |
| Utilization | 62% at first placement | 62.1% (floorplan check); lane-pair regions 68.4% and 69.4% (limit 70%) | l4-route-16 | met |
| Scan shift simulation | every chain shifts | 16 of 16 chains, 12,229 flops, with random functional inputs; scan enable proof passes | final netlist, l4-route-16 | met |
| Four-state reset check | no control output unknown after reset | none unknown | final netlist, l4-route-16 | met |
| Insertion delay, skew | 3.0 ns, 0.7 ns, every corner | core 2.72 ns, skew 0.51 ns (slow); shift groups 1 to 3 up to 2.79 ns and 0.33 ns; group 0 4.42 ns and 1.23 ns (slow), skew 0.77 ns (typical); SRAM lead 0.70 to 1.29 ns | clock tree check, l4-route-16 | open (pending) |
| Static IR drop | 1.6% per rail at measured power | functional VDD 0.98%, VSS 0.92%; shift VDD 1.613% at 5 pins, VSS 1.57% (project check); sign-off ir check passes | IR check, l4-route-16 | open (pending) |
| Idle power | at most 15% of full load | 7.5% (5.65 of 75.6 mW) | idle power check, l4-route-16 | met |
| Hold-buffer area | under 2% of cell area | 0.62% (1,037 cells) | hold area check, l4-route-16 | met |
| Bench runs | all pass | 16 of 16 items and 24 gate-level runs of the sign-off command | l4-signoff-3 | met |
| Equivalence, layout netlist against RTL | proven | sign-off rtl and equiv pass on the routed netlist (214 of 39,857 compare points by 20,000 random cycles); the project's proof passes in CI | l4-signoff-3, CI | met |
| Crossings | every crossing listed and of its scheme | 12 of 12 | l4-signoff-3 | met |
| Coverage | 90% lines and branches | 95.5% lines, 92.4% branches | l4-signoff-3 | met, in CI |
| Mutants | 26 of 30, 14 of 20 control | 90.0% of all, 80.0% of control; the seven survivors are listed in `runs/mutants.rst` | l4-signoff-3 | met |

Not done yet, and known weaknesses:

- The register port's tree takes `test_clk0` late in l4-route-16: the test
  clock's port buffer is a `sg13g2_buf_1` that drives a long branch, with a
  repair buffer on it, ahead of the register clock mux. This one cause gives
  the capture hold miss, the port register skew in shift and capture and the
  clock tree check's miss for shift group 0. The flow keeps repair off the
  functional clock inputs, not yet off the test clock branches.
- The capture hold stage repairs on the fast corner's wires only; the miss at
  the slow corner is not seen by the flow.
- The lane zone is crowded: the routed repair's result moved by up to 0.7 ns
  from run to run with small changes to the grid, and the lanes' cell area at
  placement by about 1%. The flow's own reading of l4-route-16 is -0.05 ns
  (listed as routed_slack), about 0.07 ns below sign-off's.
- The shift IR drop misses at 5 pins around one repair buffer.
- The global route counts 19,478 gcell edges over the capacity that the
  layer adjustments leave, though no edge is short of free tracks and the
  detailed route closes.

The state channel's mouth had carried 753 nets in 251 um; the state store's
arbiter, write mux and response register now stand in a block west of the
mouth, so only the macro wrapper's 344 nets enter it (`runs/route_congestion.rst`).
The reset is built as a balanced tree, the SRAM read nets and clock inputs
are kept from repair, and the routed repair keeps every gaining round
(`runs/route_closure.rst`). The physical checks and their figures are
described in the physical checks document in `doc/`.

Sizing: trial synthesis gave 213,648 cells at eight lanes and 111,197 at four,
so `LANES` is 4 (16 streams), as the sizing rule of the specification asks.
The locked throughput goal of 2,560 Mb/s was written for 32 streams; with 16
streams the bench reaches 2,328 Mb/s, 1.8 times what they need.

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
| `make ci` | The test command: model tests, the bench sign-off check with mutants and coverage, the flow through detailed routing and the repair on the routed database at full size with its checks, early sign-off on the placed design, the scan enable proof and scan shift simulation, the four-state reset check and the equivalence check of the routed netlist |
| `make bench` | Every bench run in Verilator and in the four-state simulator |
| `make model-test` | The reference model's own tests |
| `make cases` | Regenerates `tests/cases/` from the model |
| `make flow` | Synthesis, floorplan, scan swap, power grid, placement with scan stitching and the reset tree, clock tree, global and detailed routing, the repair on the routed database and the hold repair under the capture constraints (about 25 minutes), with the floorplan, log, global route and routed checks |
| `make scan-sim`, `make reset-xcheck` | Scan enable proof and scan shift simulation, and the four-state reset check, on the latest netlist |
| `make physical-checks` | IR drop, idle power, hold-buffer area and clock tree checks on the latest layout database |
| `make equivalence` | Equivalence of the final routed netlist with the RTL |
| `make views` | Hand-off views: abstract LEF, netlist, SDC, and a timing model and SPEF for each corner |
| `make signoff` | Layout to GDS and views, the full sign-off run in every mode, then the project's gate-level and physical checks; fails if the command fails or an own check fails |
| `make picture` | The layout picture `runs/layout.png` from the GDS |
| `make early` | Early sign-off on the placed DEF |

`build/` holds every result and is rebuilt from the committed files.

## Documents

The specification is in `doc/`: the plan with sizes, clocking, floorplan and
power grid, the interface (ports, registers, records, resets and ordering),
the units and their interfaces, MPEG-2 parsing and VC-1 parsing, and the
design review table with the test that covers each finding. `runs/` holds
the table of layout runs and a record of each run that decided something,
and `tools/` names the tools, their versions and the step that each runs.
