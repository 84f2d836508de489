Specification
=============

``orthoclase_sed`` watches the MPEG-2 (ISO/IEC 13818-2) and VC-1 Advanced
Profile (SMPTE 421M) elementary streams of up to 16 broadcast programs after
the transport demultiplexer. The plan's original goal was 32 programs on
eight lanes. Trial synthesis set ``LANES`` to 4 under the sizing rule (see
Sizes), so the block as built has four lanes and 16 streams. It sends a
record for each syntax or bound error that it finds, and for each picture a
damage map of one bit per macroblock that tells which macroblocks a decoder
could not reconstruct. It is one flat hardened block in IHP SG13G2, closed
at 127.5 MHz (7.843 ns) in the slow corner (1.08 V, 125 C).

What the ports, registers and records do is given in the interface document,
the hierarchy and the signals between units in *Units and their interfaces*,
and the syntax that the lanes check in *MPEG-2 parsing* and *VC-1 parsing*.
This document gives the data flow, the sizes and margins, the clocking, the
floorplan and the power grid.

Data flow
---------

Bytes enter on the west edge and records leave on the east edge.

1. The scanner takes one 64-bit beat a cycle and finds start codes
   (``00 00 01 xx``) at all eight byte positions. A three-byte history for each
   stream finds codes that straddle beats and chunks, and is cleared at a
   discontinuity. In VC-1 streams it removes emulation prevention bytes. It
   cuts the input into segments of one stream, each ending at a chunk
   boundary, before a start code, or at 256 bytes. The limit counts payload
   bytes, without the four start code bytes and, in VC-1 streams, after the
   emulation prevention bytes are removed. Up to two zero bytes at the end of
   a chunk are held back as a possible start code prefix and go into the
   stream's next segment, where they count toward its 256 bytes. When the
   stream's last segment left its unit open, or the chunk carries a
   discontinuity, and the chunk begins with a start code (or completes one
   with the held zeros), an empty segment is written first.
2. The dispatcher keeps, for every stream, the lane it is bound to and its
   count of outstanding segments. A stream with outstanding segments stays on
   its lane, so that its segments are parsed in order. An idle stream goes to
   the lane with the most free FIFO space. The segment is written with a
   descriptor into that lane's slice FIFO, one 32-bit word a cycle.
3. Each lane reads its FIFO, loads the stream's 256-bit state at a segment
   start, parses, and writes the state back at the segment end. It retires
   one code a cycle, escapes included, with every code table of both
   standards in logic. It sends error records to the error queue and map
   requests to the crossbar.
4. The state store holds the stream states in one 64x64 macro, with a
   state-valid bit per stream in flops.
5. The map crossbar gives each damage bank its own arbiter over all lanes.
   Each bank holds the maps of four streams and turns each request into
   masked writes, and reads a map out as a record when its picture closes.
6. The error queue holds error records in a two-port 512x32 macro. The report
   transmitter sends whole error and map records on the report port.
7. The register port crosses from the 25 MHz register clock into the core
   domain, where the configuration, status and counter registers lie.
8. The memory BIST controller runs a march test over all 10 macros, started
   and read through the register port.

A segment counts as done only when its state write-back and all its map and
error requests have been accepted. Only then may the dispatcher move its
stream to another lane. A map readout follows every clear of its picture and
precedes every clear of the next, because one stream's requests come from
one lane at a time and each bank applies its requests in order.

Sizes
-----

``LANES`` sets the size, and everything below follows from it. The plan
started from 8 lanes and accepted 4 to 10 after trial synthesis, at the
value whose cell count comes nearest 100,000. Trial synthesis at the slow
corner gave 213,648 cells at ``LANES`` = 8 and 111,197 at ``LANES`` = 4 (a lane
with both syntax engines is about 17,000 cells), so ``LANES`` is 4 and the
block serves 16 streams. The runs' records give the counts.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Streams
     - 4 x LANES
     - 16
   * - Slice FIFOs (``RM_IHPSG13_2P_512x32_c2_bm_bist``)
     - LANES
     - 4
   * - Damage banks (``RM_IHPSG13_1P_512x64_c2_bm_bist``)
     - LANES, 4 streams of 8,192 bits each
     - 4
   * - State macros (``RM_IHPSG13_1P_64x64_c2_bm_bist``)
     - ceil(LANES / 4), 16 streams of 4 x 64 bits each
     - 1
   * - Error queue (``RM_IHPSG13_2P_512x32_c2_bm_bist``)
     - 1
     - 1
   * - SRAMs
     - 2 x LANES + ceil(LANES / 4) + 1
     - 10
   * - ``in_tid`` width
     - ceil(log2(streams))
     - 4

A stream's 8,192 map bits cover 1920x1088 (120 x 68 = 8,160 macroblocks), so
a 512-word bank of 64 bits holds four streams of 128 words.

The macros take 1.40 mm2 from the kit's LEF: 5 x 0.1507 mm2 for the two-port
512x32 (685.49 x 219.77 um), 4 x 0.1501 mm2 for the 512x64 (784.48 x 191.34
um) and 0.0505 mm2 for the 64x64 (784.48 x 64.36 um).

Throughput
~~~~~~~~~~

Each stream may peak at 80 Mb/s, so 16 streams need 1,280 Mb/s, or 1.25
bytes a cycle at 127.5 MHz. The FIFO write port takes 4 bytes a cycle, less
one cycle a segment for its descriptor (3.9 bytes a cycle with 184-byte
chunks). Each lane carries four streams, 320 Mb/s or 2.51 bits a cycle.
Retiring one code a cycle, a lane keeps up while the mean code is longer
than 2.51 bits, and the coefficient codes of a broadcast stream average
about 4.6 bits. A segment costs the lane a state load and a store, 4 words
each on a 64-bit macro port.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
   * - ``core_clk``
     - ``core_clk``
     - 7.843 ns
     - func, mbist
   * - ``reg_clk``
     - ``reg_clk``
     - 40 ns, asynchronous to ``core_clk``
     - func, mbist
   * - ``test_clk0`` to ``test_clk3``
     - ``test_clk0`` to ``test_clk3``
     - 20 ns, rising at 0, 5, 10 and 15 ns
     - shift
   * - ``test_clk``
     - ``test_clk0``
     - 20 ns
     - capture

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
   * - func
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable register 0
   * - mbist
     - ``test_mode`` 0, ``scan_en`` 0
   * - shift
     - ``test_mode`` 1, ``scan_en`` 1
   * - capture
     - ``test_mode`` 1, ``scan_en`` 0

The mbist mode sets no value on the BIST enable register, so that both of
its transitions are timed at the core period into the wrappers and the root
clock gates.

The test clocks have a 50% duty cycle. The flops fall into four shift groups,
and group ``g`` holds lane ``g`` and a share of the common logic. Each group's clock mux selects ``core_clk`` in functional use,
``test_clk<g>`` in shift and ``test_clk0`` in capture, so capture runs from a
single tester channel and the staggered edges apply only to shift. Root clock
gates follow the muxes, one for each unit. They are open while their unit has
work or BIST runs, and ``scan_en`` forces them open, so an idle block keeps
only the clock roots and the register port running.

The four clock pins and ``core_clk`` enter together near the middle of the
south edge. The farthest register is about 2.9 mm of wire away, so the
trunks run on Metal5 under a non-default rule to keep the insertion delay
within 3.0 ns. The SRAM clock pins are driven from a shorter branch so that
they switch about 1.0 ns before the registers around them at the slow
corner, aiming at 1.2 to 1.3 ns. With that lead, data from a wrapper's input
register changes about 1.5 ns after the macro's edge, above the macros' input
hold of 0.95 to 1.12 ns at the slow corner, and the read data (6.4 to 6.7 ns)
still reaches its capture register with about 1.5 ns to spare.

The clock tree stage takes the SRAM clock pins off the register tree before
the tree is built. Each macro clock pin then gets a copy of its unit's root
clock gate, with the same clock, enable and test enable, placed at the pin,
so the macro's edge follows the gate's input instead of the tree below the
gate. Trunk nets, which drive no register, and these branches are held to
Metal4 and Metal5. At the slow corner the lead measures 0.79 to 1.02 ns, a
little short of the 1.2 ns aimed at, and hold repair adds only 59 cells.

The tree builder sizes a buffer by the sinks it drives, so a buffer that
feeds two unit clock gates far away can be a small one on a long wire. Once
the tree stands, every tree buffer whose output edge is slower than 0.15 ns
on estimated wires at the slow corner takes the next larger size. One
``sg13g2_buf_2`` on 190 fF, whose edge read 0.27 ns on estimates and 0.61 ns
on the routed wires, had made a lane's registers 0.6 ns late (core insertion
3.15 ns and skew 0.95 ns at the slow corner); sized up to ``sg13g2_buf_8`` it
left 2.80 ns and 0.61 ns. The tree builder also clusters by distance, so a
buffer in one channel of the FIFO column can drive leaf buffers in the next,
and its wire then runs round the macro between them. The repair on the
routed database sizes every clock buffer that drives more than 800 um of
routed wire up to ``sg13g2_buf_16``: one ``sg13g2_buf_8`` on 1,832 um had put
a slice FIFO's write-port register 0.603 ns after the port registers' mean in
scan capture, over the 0.6 ns limit.

In scan capture every register runs on ``test_clk``, and the port budgets
count from that clock's mean arrival over all registers. The register port's
tree has no unit clock gate and no group test clock mux in its path, so its
registers switch about 0.16 ns before that mean at the fast corner, and its
outputs can miss hold there. The flow repairs hold under the capture
constraints on the routed database (stage ``test_hold``).

Timing budget
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 7.843
   * - Setup uncertainty
     - -0.235
   * - 5% OCV on data path and non-common clock
     - -0.38
   * - Scan flop clock-to-output and setup (``sg13g2_sdfrbpq_1``)
     - -0.71
   * - Logic
     - 6.52

The lane's code-length loop (window, table select, length decode, pointer
add, barrel shift) must fit the 6.5 ns of logic in one cycle.

Port budgets count from the mean clock arrival at the registers, so the
clock insertion delay does not reduce them. The port registers must still
lie close to that mean, so the input and report registers sit at their pins.

Resets
------

``core_rst_n`` and ``reg_rst_n`` assert asynchronously and are released
through a two-flop synchronizer in their own domain. Their effects and
minimum lengths are given in the interface document. In test modes the
synchronizers are bypassed.

Scan
----

Scan is full, with 16 chains, four in each shift group, on ``scan_in[15:0]``
and ``scan_out[15:0]``. The four groups hold about equal numbers of flops
(the unit table in the units document gives the split, within 5% of the
mean). Chains are balanced within a group to one flop and ordered by
placement: the stitching script orders each group's flops along a Hilbert
curve over the die and cuts that order into four equal runs, so each chain
stays compact and follows the leaf clusters that the clock tree later forms
over the same placement. No chain leaves its group, so none needs a lockup
latch.
A crossing, if one is ever needed, goes only into the group clocked 5 ns
later, through a lockup latch, because a latch on a 10 or 15 ns crossing
opens on the capturing edge. No chain ends on a synchronizer's first stage.
Flops are swapped for scan flops after the floorplan and stitched after the
first global placement.

Floorplan
---------

The outline is a rectangle about 1.3:1, wider than tall. Utilization is
standard-cell area over core area less the macros' LEF area, measured at the
first legal placement of the scan netlist, and starts at 62%. The floorplan
script takes the synthesized cell area with every flop at its scan size
(1.74 mm2), allows 9% for growth at placement, and sizes the core for 62% of
what the macros leave: 1.40 + 1.90 / 0.62 = 4.46 mm2, or 2435 x 1833 um
(1.33:1) in whole rows and sites. The ratio is 1.33 rather than 1.30 because
the lane zone also holds the state store's block (below), and the wider
outline keeps the lane-pair regions under 70%. The outline is fixed at RTL
freeze from the measured area.

Zones from west to east:

.. list-table::
   :header-rows: 1

   * - Zone
     - Width (um)
     - Contents
   * - Input
     - 76
     - Stream pins at mid-height and the input logic that the FIFO column
       has no room for
   * - FIFO column
     - 685
     - The error queue at the south end with its pins facing north into a
       91 um band, then the two slice FIFO pairs, each facing a 76 um
       channel. The rows that the macros leave free hold the scanner, the
       dispatcher, the registers and the BIST controller.
   * - Lanes
     - 888
     - Two lane-pair regions of equal area, a 26 um read gap on the west
       side, a 33 um strip for the crossbar on the east side, and beside it
       a 197 x 302 um block for the state store at the state channel's mouth
   * - Bank column
     - 784
     - Banks 0 and 1 facing a 439 um channel that holds their logic and the
       report transmitter, the state macro facing down into a 151 um channel
       that holds its wrapper, and banks 2 and 3 facing a 397 um channel

The FIFO column holds 5 x 223 um of macros in its 1833 um, and the bank
column 4 x 193 + 68 = 839 um, so both fit with room to spare, and the
floorplan script stops when a stack does not fit. The lane zone is narrower
than a two-port macro, so the error queue stands at the south end of the
FIFO column. Each lane-pair region is a band of the lane zone, the two of
equal area once the state store's block is taken out (0.74 mm2 each, for
0.50 mm2 of lane cells at placement). The input zone, the
read gap, the FIFO channels and the free rows of the FIFO column are filled
to the regions' 69.5% rather than the zone density of 62%. With the input
zone and read gap at 62% and the bands split by height, the lower pair ran at
70.0% on one placement and the upper at 70.2% on the next, since repair at
placement moved the lanes' cell area by 1% from run to run; with the FIFO
column at 62%, the mended RTL's lanes needed 70.0% of their regions. Filled
to 69.5%, the column takes most of the input logic and the input zone
narrows to its 60 um minimum, which gives the lanes 19 um more of width: the
mended lanes need 67.4% and placed at 68.9% and 68.4%. The TopMetal1 straps start 14 um
into the core (see Power grid), so that the rails of the input zone's rows
beside the FIFO macros cross a strap of each net. Lane cells are kept
out of the FIFO column, because from there they reached the rest of their
lane only through the rows between the macros, and those rows overflowed.
No region may exceed 70% density at the first placement: the floorplan
script stops when a region would need more than 69.5%, and the floorplan
check fails a placed region above 70%.

A bank channel is sized for the logic that faces into it, at the zone
density of 62%, and the height left over is shared in proportion. Global
placement holds each bank's logic to the channel that its macro's pins face,
through a region that is released once the cells stand, so that repair
buffers stay free. Placed by wire length alone, half of a bank's logic went
to the next channel and reached its pins across the macros in between, which
block every vertical layer. The state channel holds only the state macro's
wrapper and is sized for its wires: 344 nets join the wrapper to the rest of
the state store, and at half the tracks of Metal3 and Metal5 they need a
151 um mouth. The rest of the state store (the arbiter, the write mux and the
256-bit response register) stands in its own block west of the mouth, held
there through global placement like the bank logic, so that the response to
the four lanes and their write words never cross the mouth. With the whole
store in its channel, over 700 nets crossed a 250 um mouth and the router
could not close it. The lanes hand their state to the store in 64-bit words
(see the unit descriptions).
The layout records give every figure of the derivation.

Macros keep orientations N and FN or S and FS, never rotated, so their Metal4
supply pins stay vertical. They block Metal1 to Metal4, so vertical signal
routes pass only through the logic zones, and every signal enters a macro
channel through its mouth. Every SRAM read is captured by a register in its
channel with no logic before it, and placement fixes those registers in the
rows beside the macro's pin edge, because a 6.97 ns read leaves little of the
period for wire.

Power grid
----------

Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps carry
VDD and VSS, evenly interleaved in narrow pairs as in the paper on power and
ground distribution noise in deep submicron circuits, which cuts the loop
inductance and the drop together. TopMetal2 belongs to the chip. The supply
enters at five TopMetal1 taps for each rail on the north edge and five on
the south edge, evenly spaced, and these are the feed points given to
sign-off. Metal5 straps cross every macro to reach its Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins.

The rails rise to TopMetal1 only, at each strap crossing, through via stacks
four cuts wide, so Metal2 and Metal4 lose under 2 um of tracks at each
crossing. The core's Metal5 straps run between the macros, along the middle
of a row, and meet TopMetal1 only. A rail is never joined to a Metal5 strap
laid along it, because that joint is one via array as long as the strap, and
its Metal2 to Metal4 metal closes every vertical routing track (the global
route congestion record in runs/ shows the effect); a strap laid on a rail
would also put its via to TopMetal1 on the rail's own stack. Metal5 straps
keep 1 um from the SRAM grids' straps, which the grid builder draws out past
a macro's halo to the edge of a TopMetal1 strap that reaches over the halo.
Where two vias to TopMetal1 still overlap, the smaller is taken out, and where
an SRAM grid strap passes a rail's stack closer than the Metal5 spacing, the
gap is filled.

TopMetal1 pairs stand 80 um apart, 20 um wide with 3 um between VDD and VSS,
the first VDD strap centred 14 um into the core, which keeps every rail within
40 um of a way up, except the VSS rails of the last 68 um at the east edge,
where the 31st VDD strap leaves no room for a VSS strap, and the VDD rails of
the lanes' rows, which begin at 755 um beside the FIFO column: the pair there
has its VDD strap over the macros' edge, so these rails reach their first VDD
strap at 809 um. A pair feeds a row piece only where both its straps cross
it, and the supply relief stage moves cells that draw much in shift only
toward such a pair (one 32.6 uW buffer moved toward the pair over the FIFO
column's edge had taken that row end to 1.625% of drop). Only five straps of a net
carry taps; the others take their current through the Metal5 straps and
their vias to TopMetal1, so the strap width, which sets both the strap's
resistance and the cuts at each crossing, decides most of the drop, and it
costs no routing, since TopMetal1 carries no signal. A pair then covers 54%
of TopMetal1 (the kit allows 25 to 70%, and a strap up to 30 um wide needs no
slit). The grid was rebuilt on one routed layout (commit ``f7e22ff``) to
choose, with the functional workload's activity and the extraction of that
time (nominal rules):

.. list-table::
   :header-rows: 1

   * - TopMetal1 straps
     - VDD drop
     - VSS drop
   * - 6 um, 80 um pitch
     - 1.71%
     - 1.90%
   * - 12 um, 80 um pitch
     - 1.47%
     - 0.99%
   * - 20 um, 80 um pitch
     - 1.33%
     - 0.87%
   * - 6 um, 60 um pitch
     - 1.10%
     - 1.32%
   * - 6 um widened to 20 um after the grid is built, vias of 6 um
     - 1.60%
     - 1.80%

A shorter pitch also works, but each extra strap puts a via stack through
Metal2 to Metal5 at every rail (pairs 40 um apart had raised global route
overflow from 1,924 to 5,744 gcell edges on an earlier layout).

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Joined to
   * - Metal1 rails
     - 0.44
     - 3.78 (every row)
     - TopMetal1, four cuts a crossing
   * - Metal5, core
     - 2.0
     - 60.48 (VDD and VSS one row apart)
     - TopMetal1
   * - Metal5, over each macro
     - 2.0
     - 20.0
     - macro pins on Metal4, TopMetal1
   * - TopMetal1
     - 20.0
     - 80.0 (VDD and VSS 3.0 apart)
     - Metal1, Metal5, supply taps

The static drop limit is 2% per rail at 1.25 times the larger of full-load
functional and shift power, so the drop at the measured power must stay
within 2 / 1.25 = 1.6%. Shift may set the case, because ``scan_en`` opens every
clock gate.

Routing
-------

Signals route on Metal2 to Metal5, on tracks at 0.48 um (vertical) and
0.42 um (horizontal) that match the cell grid. Global routing keeps back 65%
of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5, because pin access
crowds the lower layers and a crowded Metal2 slows detailed routing most.
Metal2 and Metal4 are closed between the bank column and the east die edge,
so that no vertical wire tries to pass the bank macros there.

Timing is repaired in this order: setup at placement, setup and hold after
the clock tree at both corners, setup and hold on global routes (the reset
tree and the SRAM read nets kept from it, since it had rebuilt the reset
along detours), setup and hold on extracted wires after detailed routing,
and hold under the scan capture constraints on extracted wires. Where the
lanes' wires crowd, the detailed router lays some nets of the code-length
loop several times as long as their pins' reach, so after the repair on
extracted wires every net of a path that still misses setup, with over
150 um of wire and more than 1.6 times its pins' half perimeter, is held to
1.3 times that half perimeter plus 40 um and routed again, and the repair
runs once more.

Extracted wires are read as sign-off reads each corner: the technology LEF's
via resistance (20 ohm a cut on Via1 to Via4), and the platform's extraction
rules with the capacitance scaled to 1.12 times nominal at the slow corner
and 0.88 times at the fast one. Setup and the electrical limits are repaired
on the slow corner's wires and hold on the fast corner's. With nominal rules
and the platform's 2 milliohm vias, the flow had read +0.03 ns on a layout
where sign-off read -0.36 ns.

Idle power
----------

With no stream active, the standard-cell power must be at most 15% of its
full-load value on the final netlist, with the testbench's ``idle`` and
``workload`` runs giving the activity.

Workload
--------

The sustained workload offers all 16 streams back to back, in 184-byte
chunks interleaved as a transport multiplexer sends them, with the code
statistics given in the test cases' README. The testbench prints
``FIGURE es_mbps N``, the elementary-stream rate accepted at the core clock.
The 16 streams need 1,280 Mb/s at their 80 Mb/s peak. The locked goal of
2,560 Mb/s was set for 32 streams. The bench reaches 2,443 Mb/s since each
lane hands its state to the store in four 64-bit words, three cycles more a
segment (2,484 Mb/s with the 256-bit write bus, 2,632 Mb/s before the lanes
parsed the first macroblock row of VC-1 P and B pictures). That is 1.9 times
what 16 streams need, so that goal stays open as written for 32 streams.
