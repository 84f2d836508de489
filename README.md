# orthoclase-sed

orthoclase-sed checks the MPEG-2 and VC-1 Advanced Profile elementary streams
of up to 16 broadcast programs after the transport demultiplexer. It takes the
streams on a 64-bit AXI4-Stream input, finds start codes at eight byte
positions a cycle, hands each slice and header to one of four decode lanes
that parse down to the macroblock layer with every code table in logic, and
sends an error record for each syntax or bound fault and a damage map of one
bit per macroblock for each picture on a 64-bit report stream. It is one flat
hardened block, `orthoclase_sed`, in IHP SG13G2 at 127.5 MHz, with 10 SRAMs
and about 120,000 cells.

![Layout after the clock tree: FIFO column at the west with the error queue at its south end, lanes in the middle, bank column at the east](runs/place.png)

## Status

The RTL, its specification, the reference model and the testbench are
complete at full size, and every bench run passes. The layout flow runs
from synthesis through floorplan, scan flop swap, power grid, placement,
scan stitching (16 chains in four balanced shift groups) and the clock tree
to global routing. Timing is met after the clock tree, but global routing
still overflows, so detailed routing, GDS and the full sign-off run have not
been done, and the design is **not signed off**. The layout figures below
come from commit `bb4c1a5` (flow run l4-grt-5 in `runs/`), and the physical
check figures from the clock tree database of commit a2637c1, before the
lanes grew by the VC-1 P and B first-row parsing (physical checks document).

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Clock | 127.5 MHz (7.843 ns), slow corner | WNS +0.26 ns, hold +0.10 ns after the clock tree; WNS -3.83 ns, hold -0.55 ns on global routes after repair | l4-grt-5 | met after the tree, open on routes |
| Global route | no overflow before detailed routing | 15,990 gcell edges over capacity | l4-grt-5 | open (pending) |
| Throughput (`FIGURE es_mbps`) | 2,560 Mb/s (locked goal, written for 32 streams); 1,280 Mb/s for 16 streams | 2,484 Mb/s with 16 streams offered back to back | bench, workload | locked goal open (pending), 16-stream need met |
| Size | about 100,000 cells | 120,501 cells at `LANES` = 4 | l4-grt-5 | LANES chosen by trial synthesis |
| Utilization | 62% at first placement | 62.0% | l4-grt-5 | met |
| Shift groups | equal flop counts, 16 balanced chains | 3,194 / 3,083 / 3,195 / 2,941 flops, chains of 735 to 799 | l4-grt-5 | met |
| Scan shift simulation | every chain shifts | 16 of 16 chains, walking one and pattern | placed netlist | met |
| Four-state reset check | no control output unknown after reset | none unknown | placed netlist | met |
| Insertion delay, skew | 3.0 ns, 0.7 ns, every corner | 2.76 ns, 0.56 ns worst (slow corner) | clock tree check | met |
| SRAM clock lead | about 1.0 ns at the slow corner | 0.79 to 1.02 ns (clock tree stage report) | l4-grt-5 | met |
| Hold buffers | under 2% of cell area | 0.038% after the clock tree | hold area check | met so far |
| Static IR drop | 1.6% per rail at measured power | shift 1.28%; functional 1.70% on VSS | IR check, clock tree database | open (pending) |
| Idle power | at most 15% of full load | 5.97% | idle power check, earlier clock tree run | met |
| Bench runs | all pass | 12 of 12 | bench, Verilator | met |
| Early sign-off on the placed design | constraints complete in every mode | lock, sdc, constrained, exceptions pass | CI | met |
| Equivalence, layout netlist against RTL | proven | not proven within the budget | equivalence check | open (pending) |
| Coverage | 90% lines and branches | 94.4% lines, 91.2% branches (before the P and B first-row parsing) | sign-off coverage check | met; in CI from RTL freeze |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30, 15 of 20 control | second run of the draw (mutant record in `runs/`) | open (pending): one short over all modules |
| DRC, LVS, antennas | clean | not routed in detail | | open |

The routing problem is recorded in `runs/`: the first grid joined each
Metal1 rail to a Metal5 strap through a via array as long as the die, which
walled off every vertical track; with that fixed, the remaining overflow
sits where the state store's lane buses and the bank wrappers meet the bank
stack, and where lane cells sit in the FIFO column. The physical checks and
their figures are described in the physical checks document in `doc/`.

Sizing: trial synthesis gave 213,648 cells at eight lanes and 111,197 at four,
so `LANES` is 4 (16 streams), as the sizing rule of the specification asks.
The locked throughput goal of 2,560 Mb/s was written for 32 streams; with 16
streams the bench reaches 2,484 Mb/s, twice what they need.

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
| `make ci` | The test command: model tests, the bench sign-off check, the flow through global routing at full size with its checks, early sign-off on the placed design, the scan shift simulation, the four-state reset check and the equivalence check |
| `make bench` | Every bench run in Verilator and in the four-state simulator |
| `make model-test` | The reference model's own tests |
| `make cases` | Regenerates `tests/cases/` from the model |
| `make flow` | Synthesis, floorplan, scan swap, power grid, placement with scan stitching, clock tree and global routing, with the floorplan, log and route checks |
| `make scan-sim`, `make reset-xcheck` | Scan shift simulation and four-state reset check on the latest netlist |
| `make physical-checks` | IR drop, idle power, hold-buffer area and clock tree checks on the latest layout database |
| `make equivalence` | Equivalence of the global-route netlist with the RTL |
| `make signoff` | Layout to GDS, the physical and gate-level checks, and the full sign-off run (needs a clean route) |
| `make early` | Early sign-off on the placed DEF |

`build/` holds every result and is rebuilt from the committed files.

## Documents

The specification is in `doc/`: the plan with sizes, clocking, floorplan and
power grid, the interface (ports, registers, records, resets and ordering),
the units and their interfaces, MPEG-2 parsing and VC-1 parsing, and the
design review table with the test that covers each finding. `runs/` holds
the table of layout runs and a record of each run that decided something,
and `tools/` names the tools, their versions and the step that each runs.
