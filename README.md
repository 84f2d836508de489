# orthoclase-sed

orthoclase-sed checks the MPEG-2 and VC-1 Advanced Profile elementary streams
of up to 16 broadcast programs after the transport demultiplexer. It takes the
streams on a 64-bit AXI4-Stream input, finds start codes at eight byte
positions a cycle, hands each slice and header to one of four decode lanes
that parse down to the macroblock layer with every code table in logic, and
sends an error record for each syntax or bound fault and a damage map of one
bit per macroblock for each picture on a 64-bit report stream. It is one flat
hardened block, `orthoclase_sed`, in IHP SG13G2 at 127.5 MHz, with 10 SRAMs
and about 122,000 synthesized cells.

![Layout of run mend-route-7, the mended RTL's final database, drawn from its DEF: cells coloured by unit, SRAMs in grey, clock trunks in black; the FIFO column with the error queue at its south end on the west, the four lanes in the middle, and the bank column with the state macro between banks 1 and 2 on the east](runs/layout.png)

## Status

The RTL, its specification, the reference model and the testbench are
complete at full size. **RTL freeze** was declared at commit `028a29f`, and
release 1.0 was laid out from it. Verification of release 1.0 then found
seven defects of the RTL, the one-row VC-1 bitplane fault among them, and a
shift IR check that took the SRAMs as deselected while they were not. All of
them are mended in the RTL, each with a bench test that fails before its
mend and passes after it (`runs/rtl_mends.rst`). On the mended RTL every
default bench run passes in Verilator and in the four-state simulator (26 of
26), and the sign-off command's bench, coverage and mutant checks pass (run
mend-bench-2: lines 95.9%, branches 93.0%, mutants 26 of 30 and 15 of 20;
`runs/mutants.rst` gives each survivor's catching test or the reason none
can catch it).

**The layout of the mended RTL, run mend-route-7, passes sign-off in every
mode (run mend-signoff-2, `runs/signoff_mend_signoff_2.txt`: SIGNOFF PASS, 30 checks passed),
and every project check passes on it.** It is laid out from synthesis on the
outline frozen at RTL freeze (2445.12 x 1848.42 um, 4,519,600 um2 against
the die area limit of 4,519,700 um2). The FIFO column's channels and free
rows take the input logic at the lane regions' density and the VC-1
bitplane step is lean, so the lane-pair regions placed at 68.9% and 68.4%,
under the plan's 70% (`runs/lane_room.rst`). Three repairs on the routed
database closed what mend-route-3 had left open (`runs/mend_closure.rst`):
clock buffers that drive over 800 um round the FIFO macros are sized up,
which brings the capture mode's port registers within 0.6 ns of their mean;
the supply relief moves hot cells only toward strap pairs that feed their
own rows, which takes the shift IR drop to 1.38% on VDD and 1.45% on VSS;
and the late nets of the lanes' code-length loop that the router took far
round are laid again under a length limit before a last repair, which takes
setup from -0.046 ns to +0.034 ns in sign-off. The flow's own extraction
still reads the loop at -0.06 ns (TNS -0.68 ns), 0.09 ns below sign-off,
and that reading stays listed as `routed_slack`. The release bars were not
run on it.

**Release 1.0 is commit `f426254`**, laid out from the RTL frozen at
`028a29f`, which has the defects of `runs/rtl_mends.rst`. The sign-off
command passed it (runs l4-signoff-5 and l4-release-1,
`runs/release_1_0.rst`), with setup +0.083 ns and hold +0.036 ns at worst
over every mode and corner, and the project's own checks passed on it. The
bitplane ECO on that layout (`eco/`, run at commit `2f1f194`) was never
signed off, and the mended RTL takes its fix.

The table gives the mended RTL's layout, run mend-route-7, made from the
RTL and flow of commit `bb186b0`, which later commits leave unchanged (a
clean clone rebuilt the same routed DEF and netlist), and judged by sign-off
run mend-signoff-2 and the project's own checks on the files of commit `d621b2b`;
mend-bench-2 is the sign-off bench run on the same RTL.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Clock | 127.5 MHz (7.843 ns), every corner | setup +0.034 ns, hold +0.044 ns in sign-off; the flow's own routed reading -0.06 ns | mend-signoff-2, mend-route-7 | met in sign-off; flow reading open (pending) |
| Global route | no overflow before detailed routing | 27,663 gcell edges over the adjusted capacity, 2,326 short of free tracks | mend-route-7 (global route of mend-route-3) | open (pending) |
| Detailed route | no router violations | 0 after the detailed route and after every repair | mend-route-7 | met |
| Lane-pair regions | at most 70% at the first placement (plan) | 68.9% and 68.4% | mend-route-7 | met |
| DRC, LVS, antennas | clean | clean | mend-signoff-2 | met |
| Electrical | slew, capacitance, fanout limits | 37 of 37 items pass | mend-signoff-2 | met |
| Clock skew at the ports | at most 0.6 ns | every mode and register within (35 of 35 clock items pass) | mend-signoff-2 | met |
| Clock-domain crossings | sign-off crossings check | 12 of 12 pass, with the register port's narrowed waivers | mend-signoff-2 | met |
| Throughput (`FIGURE es_mbps`) | 1,280 Mb/s for 16 streams (locked goal) | 2,443 Mb/s; escape-dense VC-1 3,222 Mb/s | mend-signoff-2, bench run vc1_escapes | met |
| Size | about 100,000 cells | 121,269 cells at `LANES` = 4 | synthesis, mend-route-7 | LANES chosen by trial synthesis |
| Die area | at most 4,519,700 um2 | 4,519,600 um2 (2445.12 x 1848.42 um, frozen outline) | mend-signoff-2 | met |
| Scan shift simulation | every chain shifts | 16 of 16 chains, 12,256 flops; scan enable proof passes | routed netlist, mend-route-7 | met |
| Four-state reset check | no control output unknown after reset | none unknown | routed netlist, mend-route-7 | met |
| Insertion delay, skew | core 3.0 ns and 0.7 ns; shift groups 0.7 ns | core 2.71 ns, skew 0.51 ns (slow); shift groups skew at most 0.51 ns | clock tree check, mend-route-7 | met |
| Static IR drop | 1.6% per rail at measured power | shift VDD 1.38%, VSS 1.45% (113.8 mW); functional VDD 1.46%, VSS 0.87% (79.3 mW), with the SRAM inputs at their shift activity in shift | IR check, mend-route-7 | met |
| Idle power | at most 15% of full load | 7.30% with the RTL bench's activity (5.68 of 77.86 mW) | idle power check, mend-route-7 | met |
| Hold-buffer area | under 2% of cell area | 0.52% (908 cells) | hold area check, mend-route-7 | met |
| Bench runs | all pass | 26 of 26 on the RTL; the sign-off command's runs on the RTL and the synthesized and routed netlists pass (gatesim 24 of 24) | bench, mend-signoff-2 | met |
| Timing model | within 25 ps of flat timing | 92 arcs at each corner, within 5.1 ps (slow), 2.0 ps (typical) and 1.6 ps (fast) | model check, mend-route-7 | met |
| Equivalence, layout netlist against RTL | proven | routed netlist equal to the RTL | equivalence check and sign-off, mend-route-7 | met |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 95.9% lines, 93.0% branches; 27 of 30 and 15 of 20 in mend-signoff-2 (26 of 30 in mend-bench-2) | mend-bench-2, mend-signoff-2 | met |

The static IR drop of each rail at 1.25 times the measured power, drawn from
mend-route-7's final database: [functional VDD](runs/ir_func_VDD.png),
[functional VSS](runs/ir_func_VSS.png), [shift VDD](runs/ir_shift_VDD.png),
[shift VSS](runs/ir_shift_VSS.png).

Not done yet, and known weaknesses:

- The flow's own extraction reads the lanes' code-length loop at -0.06 ns
  on mend-route-7, where sign-off reads +0.034 ns. Sign-off is the judge,
  but the margin rests on the last repair and on laying eleven late nets
  again, and a new placement or route may lose it: mend-route-4, which
  changed only five clock buffers and the supply relief's targets, read
  0.03 ns worse in sign-off than mend-route-3 (`runs/mend_closure.rst`).
- Global routing leaves 27,663 gcell edges over the adjusted capacity; the
  detailed route then ends clean, but it lays some late nets far round, in
  the west half of the lanes beside the FIFO channels.
- The lane regions keep little margin: repair at placement put them 1.0 to
  2.2 points over their expected density in these runs, so a lane that grows
  by about 1.5% would cross 70% (`runs/lane_room.rst`).
- `test=bist` checks only that BIST passes with the right length, so a BIST
  that drops its active bit early also passes it; the idle and BIST fault
  runs are the ones that catch such a change.
- The register port's reset sweep passes on the previous RTL as well, since
  a zero-delay simulation cannot show the race; the crossing check is what
  shows the mend.
- The bench holds `scan_en` low, so nothing in it watches the macro enables
  in shift.
- VC-1 escapes of modes 1 to 3 and nonzero DC differentials take two cycles
  in a lane, so on escape-dense content a lane retires about 0.53 codes a
  cycle. The rate still exceeds the need, at 3,222 Mb/s for 16 streams and
  881 Mb/s for one lane against 1,280 and 320 Mb/s (`runs/vc1_escapes.rst`).

The physical checks and their figures are described in the physical checks
document in `doc/`.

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
| `make ci` | The test command: model tests, the bench sign-off check with mutants and coverage, the whole flow at full size through detailed routing and the repairs on the routed database with its checks, early sign-off on the placed design, the scan enable proof and scan shift simulation, the four-state reset check, and the equivalence check of the routed netlist (about 66 minutes on 15 cores) |
| `make bench` | Every bench run in Verilator and in the four-state simulator |
| `make model-test` | The reference model's own tests |
| `make cases` | Regenerates `tests/cases/` from the model |
| `make flow` | Synthesis, floorplan, scan swap, power grid, placement with scan stitching and the reset tree, clock tree, global and detailed routing, the repair on the routed database, the supply relief and the hold repair under the capture constraints (about 45 minutes), with the floorplan, log, global route and routed checks |
| `make scan-sim`, `make reset-xcheck` | Scan enable proof and scan shift simulation, and the four-state reset check, on the latest netlist |
| `make physical-checks` | IR drop, idle power, hold-buffer area and clock tree checks on the latest layout database |
| `make equivalence` | Equivalence of the final routed netlist with the RTL |
| `make views` | Hand-off views: abstract LEF, netlist, SDC, and a timing model and SPEF for each corner |
| `make signoff` | Layout to GDS and views, the full sign-off run in every mode on eight cores (`SIGNOFF_JOBS`, with extra options in `SIGNOFF_ARGS`), then the project's gate-level and physical checks and the timing model check; fails if the command fails or an own check fails. It needs about 30 GB of memory, so run nothing large beside it |
| `make release` | The sign-off command with its release bars, on the layout and views that make built |
| `make model-check` | The timing model of each corner against flat timing of the routed layout |
| `make ir-maps RUN=NAME`, `make integration-tables RUN=NAME` | IR drop pictures from the IR check's results, and the pin and supply tap tables of the integration notes |
| `make idle-power-gate` | Idle power against full load, with the bench's idle and workload runs simulated on the routed netlist (about three hours) |
| `make picture RUN=NAME` | The layout picture `runs/layout.png` from the routed DEF, with cells coloured by unit, the SRAMs and the clock trunks |
| `make early` | Early sign-off on the placed DEF |

`build/` holds every result and is rebuilt from the committed files. The bitplane
ECO's scripts in `eco/` are outside the build; they run at commit `2f1f194`.

## Documents

The specification is in `doc/`: the plan with sizes, clocking, floorplan and
power grid, the interface (ports, registers, records, resets and ordering),
the units and their interfaces, MPEG-2 parsing and VC-1 parsing, and the
design review table with the test that covers each finding. `runs/` holds
the table of layout runs and a record of each run that decided something,
and `tools/` names the tools, their versions and the step that each runs.
