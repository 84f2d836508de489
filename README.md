# orthoclase-sed

orthoclase-sed checks the MPEG-2 and VC-1 Advanced Profile elementary streams
of up to 16 broadcast programs after the transport demultiplexer. It takes the
streams on a 64-bit AXI4-Stream input, finds start codes at eight byte
positions a cycle, hands each slice and header to one of four decode lanes
that parse down to the macroblock layer with every code table in logic, and
sends an error record for each syntax or bound fault and a damage map of one
bit per macroblock for each picture on a 64-bit report stream. It is one flat
hardened block, `orthoclase_sed`, in IHP SG13G2 at 127.5 MHz, with 10 SRAMs
and about 119,000 cells (1.97 mm2 of standard cells placed and routed).

![Layout of run l4-signoff-2, drawn from its GDS: FIFO column with the error queue at its south end on the west, the four lanes in the middle, and the bank column with the state macro between banks 1 and 2 on the east](runs/layout.png)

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
trees, global and detailed routing, a repair stage on the routed database,
to GDS and the hand-off views in about 15 minutes, and CI runs all of it
through the repaired route and proves the routed netlist against the RTL.
The detailed route ends clean. The full sign-off run in all four modes on
that layout (run l4-signoff-2, flow and configuration of commit `732c164`,
recorded in `runs/signoff.csv`, report lines in `runs/signoff_l4_2.txt`)
gave SIGNOFF FAIL with 23 checks passed: routing, DRC, LVS, antennas,
clocks, crossings, structure, rtl and equiv pass, and the failures were
pending rows that the run showed to be mended (removed since). Open: setup
at the slow corner (-0.36 ns functional, -0.21 ns on one scan output), one
pin 3% over its capacitance limit, the static IR drop of the project's
check, and the locked throughput goal. The design is **not signed off**.

Figures come from run l4-signoff-2 unless a row names another run.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Clock | 127.5 MHz (7.843 ns), every corner | func and BIST setup -0.36 ns at the slow corner (736 endpoints, lane window to MPEG-2 event register), output setup -0.21 ns to scan_out[3]; typical and fast met; hold met in every mode; shift and capture met | l4-signoff-2 | open (pending) |
| Global route | no overflow before detailed routing | no gcell edge short of free tracks; 19,860 edges over the capacity the layer adjustments leave | l4-signoff-2 | open (pending, route clean) |
| Detailed route | no router violations | 0, clean after the fifth iteration, and 0 after the repair stage | l4-signoff-2 | met |
| DRC, LVS, antennas | clean | sign-off drc, lvs and antenna checks pass (density not checked by the command) | l4-signoff-2 | met |
| Electrical | slew, capacitance, fanout limits | one pin over capacitance (618 fF against 600) at the slow corner; every port buffered | l4-signoff-2 | open (pending) |
| Throughput (`FIGURE es_mbps`) | 2,560 Mb/s (locked goal, written for 32 streams); 1,280 Mb/s for 16 streams | 2,328 Mb/s with 16 streams offered back to back | bench, workload | locked goal open (pending), 16-stream need met |
| Size | about 100,000 cells | 118,673 cells at `LANES` = 4 | l4-signoff-2 | LANES chosen by trial synthesis |
| Utilization | 62% at first placement | 61.6% (floorplan check); lane-pair regions 69.4% and 69.1% (limit 70%) | l4-signoff-2 | met |
| Scan shift simulation | every chain shifts | 16 of 16 chains, 12,229 flops, with random functional inputs; scan enable proof passes | final netlist, l4-signoff-2 | met |
| Four-state reset check | no control output unknown after reset | none unknown | final netlist, l4-signoff-2 | met |
| Insertion delay, skew | 3.0 ns, 0.7 ns, every corner | core 2.36 ns worst, skew 0.37 ns (slow); shift groups up to 2.40 ns, skew up to 0.29 ns; SRAM lead 0.67 to 1.11 ns | clock tree check, l4-signoff-2 | met |
| Static IR drop | 1.6% per rail at measured power | functional VDD 1.70%, VSS 1.90%; shift VDD 1.83%, VSS 1.66% (project check); sign-off ir check passes | IR check, l4-signoff-2 | open (pending) |
| Idle power | at most 15% of full load | 7.7% (5.80 of 75.4 mW) | idle power check, l4-signoff-2 | met |
| Hold-buffer area | under 2% of cell area | 0.51% (838 cells) | hold area check, l4-signoff-2 | met |
| Bench runs | all pass | 16 of 16 items and 24 gate-level runs of the sign-off command | l4-signoff-2 | met |
| Equivalence, layout netlist against RTL | proven | sign-off rtl and equiv pass on the routed netlist (219 of 39,857 compare points by 20,000 random cycles); the project's proof passes in CI | l4-signoff-2, CI | met |
| Crossings | every crossing listed and of its scheme | 12 of 12 | l4-signoff-2 | met |
| Coverage | 90% lines and branches | 95.5% lines, 92.4% branches | l4-signoff-2 | met, in CI |
| Mutants | 26 of 30, 14 of 20 control | 90.0% of all, 80.0% of control | l4-signoff-2 | met |

Not done yet, and known weaknesses:

- The flow's extracted timing reads about 0.4 ns better than sign-off's on
  the same layout, so the repair on the routed database closes where
  sign-off still misses; a repair margin for that difference was not tried
  to its end, and aiming the layout tool at sign-off timing made the
  repairs worse (`runs/route_closure.rst`).
- The IR drop of the project's check is over 1.6% on both rails; the
  TopMetal1 pairs are still 80 um apart.
- The global route counts 19,860 gcell edges over the capacity that the
  layer adjustments leave, though no edge is short of free tracks and the
  detailed route closes.
- The run record of l4-signoff-2 is the report excerpt and the run tables;
  a run record of its own in `runs/` has not been written.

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
| `make flow` | Synthesis, floorplan, scan swap, power grid, placement with scan stitching and the reset tree, clock tree, global and detailed routing, and the repair on the routed database (about 15 minutes), with the floorplan, log, global route and routed checks |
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
