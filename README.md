# orthoclase-sed

orthoclase-sed checks the MPEG-2 and VC-1 Advanced Profile elementary streams
of up to 16 broadcast programs after the transport demultiplexer. It takes the
streams on a 64-bit AXI4-Stream input, finds start codes at eight byte
positions a cycle, hands each slice and header to one of four decode lanes
that parse down to the macroblock layer with every code table in logic, and
sends an error record for each syntax or bound fault and a damage map of one
bit per macroblock for each picture on a 64-bit report stream. It is one flat
hardened block, `orthoclase_sed`, in IHP SG13G2 at 127.5 MHz, with 10 SRAMs
and about 119,000 cells.

![Layout of run l4-signoff-1, drawn from its GDS: FIFO column with the error queue at its south end on the west, the four lanes in the middle, and the bank column with the state macro between banks 1 and 2 on the east](runs/layout.png)

## Status

The RTL, its specification, the reference model and the testbench are
complete at full size, and every bench run passes. The layout flow runs
from synthesis through floorplan, scan flop swap, power grid, placement,
scan stitching (16 chains in four balanced shift groups), the clock tree,
global and detailed routing, to GDS and the hand-off views. The first
sign-off run in all four modes (func, mbist, shift, capture) has been made
on a routed layout with GDS (run l4-signoff-1, `runs/signoff_first.rst`):
SIGNOFF FAIL, with 19 checks passed. The detailed route of that layout
stopped after five iterations with 33,078 router violations, so most of its
layout misses are the router's; the committed flow now routes for nine
iterations and leaves about 900 (run l4-route-3). The design is **not signed
off**, and RTL freeze is not declared.

Figures come from run l4-signoff-1 (layout flow of commit `6cd0029`,
final stage of `144ca99`, sign-off configuration of `36001a3`) unless a row
names another run. The sign-off configuration and constraints changed after
that run (crossings listed, reset held in shift); their effect was checked by
rerunning single checks on the same layout, as the record says.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Clock | 127.5 MHz (7.843 ns), every corner | func setup -2.11 ns at the slow corner, +1.54 typical, +2.14 fast; hold +0.07 ns worst (fast); scan modes miss hold by up to 1.71 ns | l4-signoff-1 | open (pending) |
| Global route | no overflow before detailed routing | 42 gcell edges short of free tracks; 16,864 edges over the reduced capacity; 753 nets through the 251 um mouth of the state channel | l4-route-1 | open (pending) |
| Detailed route | no router violations | 33,078 after five iterations (l4-signoff-1); about 900 after nine (l4-route-3) | l4-signoff-1, l4-route-3 | open (pending) |
| DRC, LVS, antennas | clean | 6,738 deck faults, 1,605 LVS shorts (no opens), 207 antenna nets | l4-signoff-1 | open (pending) |
| Electrical | slew, capacitance, fanout limits | 57 pins over slew and 47 over capacitance (slow corner), 57 ports without a buffer | l4-signoff-1 | open (pending) |
| Throughput (`FIGURE es_mbps`) | 2,560 Mb/s (locked goal, written for 32 streams); 1,280 Mb/s for 16 streams | 2,328 Mb/s with 16 streams offered back to back | bench, workload | locked goal open (pending), 16-stream need met |
| Size | about 100,000 cells | 118,673 cells at `LANES` = 4 (138,609 placed with tree, repair and fill) | l4-signoff-1 | LANES chosen by trial synthesis |
| Utilization | 62% at first placement | 61.3% (floorplan check) | l4-route-1 | met |
| Scan shift simulation | every chain shifts | 16 of 16 chains, 12,229 flops, walking one and pattern | routed netlist, l4-signoff-1 | met |
| Four-state reset check | no control output unknown after reset | none unknown | routed netlist, l4-signoff-1 | met |
| Insertion delay, skew | 3.0 ns, 0.7 ns, every corner | core 3.17 ns, skew 0.53 ns (slow); shift groups up to 4.30 ns, test_clk0 skew 1.26 ns | clock tree check, l4-signoff-1 | open (pending) |
| Static IR drop | 1.6% per rail at measured power | functional VDD 2.17%, shift VDD 1.81% (project check); 0.71% in the sign-off command's check | IR check, l4-signoff-1 | open (pending) |
| Idle power | at most 15% of full load | 6.31% (4.65 of 73.7 mW) | idle power check, l4-signoff-1 | met |
| Hold-buffer area | under 2% of cell area | 0.77% | hold area check, l4-signoff-1 | met |
| Bench runs | all pass | 12 of 12, 12 extra BIST fault runs, and the gate-level runs of the sign-off command | l4-signoff-1 | met |
| Equivalence, layout netlist against RTL | proven | sign-off equiv passes on the routed netlist; the project's proof passes on the global-route netlist; the sign-off rtl check does not pair the SRAM clock gate copies | l4-signoff-1, CI | rtl check open (pending, tool:) |
| Crossings | every crossing listed and of its scheme | 12 of 12 items after the entries were added | single-check rerun on l4-signoff-1 | met |
| Coverage | 90% lines and branches | 95.5% lines, 92.4% branches | l4-signoff-1 | met, in CI |
| Mutants | 26 of 30, 14 of 20 control | 90.0% of all, 80.0% of control | l4-signoff-1 | met |

Not done yet, and known weaknesses:

- CI runs the flow through global routing only; the detailed route takes
  about 100 minutes and its violations are not yet few enough to extract
  cleanly. CI's equivalence proof is on the global-route netlist.
- No repair on extracted wires, no antenna repair after detailed routing and
  no electrical repair after global routing yet; the reset is distributed by
  a chain of repair buffers rather than a tree.
- The reg_clk tree is not balanced against the core tree, which matters in
  the test modes, where test_clk0 drives both.
- The sign-off run with `--record` (`runs/signoff.csv`) waits for a route
  without shorts.
- RTL freeze is not declared: the route calls for an RTL change first.

The remaining route violations sit in the corners of the state channel's
west mouth, where 753 nets cross 251 um and the placer also put the
crossbar into the state channel; the next step is an RTL change that sends
the state to the lanes one 64-bit word a cycle (about 190 fewer wires there;
`runs/route_congestion.rst`). Earlier routing work in the same record: the bank logic
had spread into the wrong channels and reached its pins across the macros,
lane cells in the FIFO column reached their lane through the narrow rows
between the macros, and the state store's 1,280 lane wires met at one
channel mouth. Bank channels are now sized by their logic and held to it in
global placement, the FIFO column's free rows hold the input logic, and the
lanes hand their state to the store in 64-bit words. The physical checks and
their figures are described in the physical checks document in `doc/`.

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
| `make ci` | The test command: model tests, the bench sign-off check, coverage, the flow through global routing at full size with its checks, early sign-off on the placed design, the scan shift simulation, the four-state reset check and the equivalence check |
| `make bench` | Every bench run in Verilator and in the four-state simulator |
| `make model-test` | The reference model's own tests |
| `make cases` | Regenerates `tests/cases/` from the model |
| `make flow` | Synthesis, floorplan, scan swap, power grid, placement with scan stitching, clock tree and global routing, with the floorplan, log and route checks; `make check-droute` adds the detailed route (about 100 minutes, not in CI) |
| `make scan-sim`, `make reset-xcheck` | Scan enable proof and scan shift simulation, and the four-state reset check, on the latest netlist |
| `make physical-checks` | IR drop, idle power, hold-buffer area and clock tree checks on the latest layout database |
| `make equivalence` | Equivalence of the global-route netlist with the RTL |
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
