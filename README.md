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

![Layout after the clock tree at commit bb4c1a5: FIFO column at the west with the error queue at its south end, lanes in the middle, bank column at the east](runs/place.png)

## Status

The RTL, its specification, the reference model and the testbench are
complete at full size, and every bench run passes. The layout flow runs
from synthesis through floorplan, scan flop swap, power grid, placement,
scan stitching (16 chains in four balanced shift groups), the clock tree and
global routing to a detailed route at full size. The detailed route stops
after five iterations with router violations left, no repair on extracted
wires has been run yet, and neither GDS nor the full sign-off run has been
made, so the design is **not signed off**. Layout figures below come from run
l4-route-1 in `runs/` (commit `be3cf8b`, whose flow is that of `6cd0029` up
to global routing), unless a row names another run. The
picture is still the clock tree of commit `bb4c1a5`. The physical check
figures come from the clock tree database of commit a2637c1 and have not
been measured on the new floorplan.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Clock | 127.5 MHz (7.843 ns), slow corner | WNS +0.29 ns, hold +0.10 ns after the clock tree (both corners); WNS -1.00 ns, hold +0.08 ns on global routes | l4-route-1 | met after the tree, open on routes (pending) |
| Global route | no overflow before detailed routing | 42 gcell edges short of free tracks; 16,864 edges over the reduced capacity | l4-route-1 | open (pending) |
| Detailed route | no router violations | 32,527 violations after five iterations at commit 6cd0029; extraction then refuses the route (10,669 layout faults), so the stage stops there and is not in CI | l4-route-2 | open (pending) |
| Throughput (`FIGURE es_mbps`) | 2,560 Mb/s (locked goal, written for 32 streams); 1,280 Mb/s for 16 streams | 2,328 Mb/s with 16 streams offered back to back | bench, workload | locked goal open (pending), 16-stream need met |
| Size | about 100,000 cells | 118,683 cells at `LANES` = 4 | synthesis | LANES chosen by trial synthesis |
| Utilization | 62% at first placement | 61.3% (floorplan check) | l4-route-1 | met |
| Scan shift simulation | every chain shifts | 16 of 16 chains, walking one and pattern | placed netlist of bb4c1a5 | met there, to repeat on the routed netlist |
| Four-state reset check | no control output unknown after reset | none unknown | placed netlist of bb4c1a5 | met there, to repeat |
| Insertion delay, skew | 3.0 ns, 0.7 ns, every corner | 2.76 ns, 0.56 ns worst (slow corner) | clock tree check, a2637c1 | to repeat |
| Static IR drop | 1.6% per rail at measured power | shift 1.28%; functional 1.70% on VSS | IR check, a2637c1 | open (pending) |
| Idle power | at most 15% of full load | 5.97% | idle power check, earlier clock tree run | to repeat |
| Bench runs | all pass | 12 of 12, and 12 extra BIST fault runs | bench, Verilator and four-state simulator | met |
| Equivalence, layout netlist against RTL | proven | proven through the synthesized netlist (global-route netlist of bb4c1a5) | equivalence check | met there; CI proves the global-route netlist |
| Coverage | 90% lines and branches | 95.5% lines, 92.4% branches | sign-off coverage check | met, in CI |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 control | sign-off mutants check | met |
| DRC, LVS, antennas | clean | no GDS yet | | open |

The routing work is recorded in `runs/route_congestion.rst`: the bank logic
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
| `make flow` | Synthesis, floorplan, scan swap, power grid, placement with scan stitching, clock tree and global routing, with the floorplan, log and route checks; `make check-droute` adds the detailed route, which cannot end yet because extraction refuses a route with shorts |
| `make scan-sim`, `make reset-xcheck` | Scan shift simulation and four-state reset check on the latest netlist |
| `make physical-checks` | IR drop, idle power, hold-buffer area and clock tree checks on the latest layout database |
| `make equivalence` | Equivalence of the global-route netlist with the RTL |
| `make views` | Hand-off views: abstract LEF, netlist, SDC, and a timing model and SPEF for each corner |
| `make signoff` | Layout to GDS and views, the physical and gate-level checks, and the full sign-off run (not run yet) |
| `make early` | Early sign-off on the placed DEF |

`build/` holds every result and is rebuilt from the committed files.

## Documents

The specification is in `doc/`: the plan with sizes, clocking, floorplan and
power grid, the interface (ports, registers, records, resets and ordering),
the units and their interfaces, MPEG-2 parsing and VC-1 parsing, and the
design review table with the test that covers each finding. `runs/` holds
the table of layout runs and a record of each run that decided something,
and `tools/` names the tools, their versions and the step that each runs.
