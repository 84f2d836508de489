Integration notes
=================

``orthoclase_sed`` reaches the chip as one flat hardened block in IHP SG13G2:
four decode lanes serving 16 streams, 10 SRAMs and about 121,300 synthesized
cells on an outline of 2445.12 x 1848.42 um. You place it as a macro, feed
it from the chip's TopMetal2 grid through its TopMetal1 supply taps, and
time it at chip level with its timing models.

This guide describes the block as the current RTL defines it. Its layout
figures are those of run mend-route-7 unless a table names another run:
that layout was made from the mended RTL by the flow of commit ``bb186b0``,
and sign-off run mend-signoff-2 judged it with SIGNOFF PASS.

Release 1.0 (commit ``f426254``, run l4-route-18, sign-off runs l4-signoff-4
and l4-signoff-5) is the earlier layout that sign-off passed. Its RTL has
the seven defects listed with the open items at the end of this guide. The
mended layout keeps release 1.0's outline, but its TopMetal1 straps and
supply taps stand 26 um further west and its pins moved along their edges,
so take the pin and tap tables of the layout that you integrate.

Outline and placement
---------------------

The block is a rectangle of 2445.12 x 1848.42 um (4.520 mm2) with its origin
at the lower left corner. The abstract LEF declares it ``CLASS BLOCK`` with
``FOREIGN orthoclase_sed 0 0``, so the LEF, the DEF and the GDS share that
origin. The core, where the rows and macros lie, runs from (5.28, 7.56) to
(2439.84, 1840.86).

Place the block in orientation N, FN, FS or S, never rotated by 90
degrees. Its pins lie on Metal2 on the north and south edges and on Metal3
on the west and east edges, which are those layers' preferred directions,
and its TopMetal1 straps run north to south. The floorplan assumes N: the
stream input faces the transport demultiplexer on the west and the report
port faces east toward the DMA. A mirrored placement moves these interfaces
to the opposite edge, and the port budgets below were set for the edges
given here.

The block's tracks are 0.48 um apart in x (Metal2 and Metal4) and 0.42 um
in y (Metal3 and Metal5), starting one pitch from the origin, and every
signal pin sits on one of them. Put the origin on a point of the chip's own
track grid so that the pins stay on the chip's tracks.

Pins
----

The generated tables in `Pins and supply taps <integration_tables.rst>`_
give every pin with its edge, layer and position, read from the routed
layout. Signal pins are 0.20 x 0.72 um on Metal2 (north and south) and
0.72 x 0.20 um on Metal3 (west and east), and reach the die edge. The bits
of a bus are not in order along the edge.

.. list-table:: Interfaces by edge (run mend-route-7)
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - Position along the edge (um)
   * - West
     - Stream input
     - ``in_tdata[63:0]``, ``in_tkeep[7:0]``, ``in_tid[3:0]``, ``in_tuser``,
       ``in_tlast``, ``in_tvalid``, ``in_tready``
     - y = 774 to 1074, at mid-height
   * - East
     - Report output
     - ``rpt_tdata[63:0]``, ``rpt_tlast``, ``rpt_tvalid``, ``rpt_tready``
     - y = 405 to 550, beside the lowest bank channel
   * - North
     - Register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[11:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``reg_irq``
     - x = 15 to 751, over the input zone and the FIFO column
   * - South
     - Clocks
     - ``core_clk``, ``test_clk0`` to ``test_clk3``
     - x = 1202.88 to 1206.72, side by side
   * - South
     - Core reset and test
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - x = 759 to 1651, between the error queue and the bank column

Every port has a buffer of its own inside the block. The constraints drive
each input from an ``sg13g2_buf_4`` and load each output with 10 fF, so a
stronger load or a weaker driver at chip level must be timed again.

.. list-table:: Port budgets outside the block
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - Budget outside the block
   * - Stream input (all ``in_*``)
     - ``core_clk``
     - func, mbist
     - 2.9 ns, inputs and ``in_tready``
   * - Report output (all ``rpt_*``)
     - ``core_clk``
     - func, mbist
     - 4.3 ns, outputs and ``rpt_tready``
   * - Register port (``reg_*`` but ``reg_clk``)
     - ``reg_clk``
     - func, mbist
     - 18 ns, ``reg_rst_n`` included
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - func, mbist
     - 3.9 ns (the chains are idle, the ports are bounded only)
   * - ``core_rst_n``
     - none
     - func, mbist
     - at most one core period (7.843 ns) from the pin to the reset
       synchronizer, no hold check
   * - ``scan_in[4g+3:4g]``, ``scan_out[4g+3:4g]``
     - ``test_clk<g>``
     - shift
     - 9 ns
   * - Stream input, report output and register port
     - ``test_clk0``
     - shift
     - 9 ns (``in_tready`` also has a 20 ns bound from ``test_clk3``)
   * - Every port but the clocks, ``test_mode`` and ``scan_en``
     - ``test_clk`` (on ``test_clk0``)
     - capture
     - 9 ns

A budget is the time that everything outside the block may take, on the way
in and on the way out, and the minimum outside delay is 0 for hold. Budgets
count from the mean clock arrival at the block's registers, not from the
edge at the clock pin, so the block's own insertion delay does not eat into
them. The 9 ns of the test modes belongs to the tester, and the chip's pads
and wires between the tester and the block must come out of it.

Keep-outs and free layers
-------------------------

The abstract LEF obstructs Metal1 to Metal5 over the whole block, apart from
the pin shapes, and TopMetal1 from x = 9.28 to 2429.28 um over its full
height. Route nothing of the chip over the block on those layers. The two
narrow TopMetal1 strips at the west and east ends are open in the abstract
but lie inside the outline, so treat them as blocked too.

TopMetal2 is left to the chip. The block draws nothing on it, so the chip's
power grid and long signals can cross the block on TopMetal2.

Inside the block, the SRAMs block Metal1 to Metal4, and Metal2 and Metal4 are
closed between the bank column and the east die edge. None of this changes
what the abstract already obstructs.

Each signal pin in the LEF carries its antenna data (gate area and the metal
and cut areas on the block's side). Where the chip's antenna check cannot
see across the block's edge, put an ``sg13g2_antennanp`` diode beside each
input of the block.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.20 V nominal (1.08 V at
the slow corner). The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins are tied to
``VDD`` inside the block. The grid has Metal1 rails in every row, Metal5
straps east to west, and TopMetal1 straps north to south, 20 um wide, 80 um
apart and 3 um between ``VDD`` and ``VSS``, as the plan's power grid section
describes.

Supply taps
~~~~~~~~~~~

Five TopMetal1 straps of each net end in a tap at the south edge
(y = 0 to 10 um) and another at the north edge (y = 1838.42 to 1848.42 um),
20 taps in all. Each tap is a 20 x 10 um pin shape. The ``VDD`` taps stand at
x = 259.28, 739.28, 1219.28, 1699.28 and 2179.28 um (centres), and each
``VSS`` tap 23 um east of a ``VDD`` tap. The generated tables list all 20 and
are checked against the feed points that sign-off is given.

Connect every tap. Drop the chip's TopMetal2 straps onto the tap shapes
through TopVia2, or run chip TopMetal1 into them from outside the outline.
The IR drop figures below hold every tap at the supply and count nothing of
the chip's grid.

Static IR drop
~~~~~~~~~~~~~~

The limit is 2% per rail at 1.25 times the larger of full-load functional
and shift power, and in a hierarchy the drops of the levels add. The drop
that the block takes from its taps was measured by the IR drop check on the
routed layout at the typical corner, with the workload's activity in
functional mode and the shift activity model (half of the shift cycles at
every flop, every clock gate open). A static drop grows in proportion to the
current, so the fourth column is the third times 1.25, and the last column
gives what is left of the 2% for the chip.

.. list-table:: Block drop and the share left for the chip (run mend-route-7)
   :header-rows: 1

   * - Case
     - Power (current at 1.20 V)
     - Drop at measured power, VDD / VSS
     - Drop at 1.25 times, VDD / VSS
     - Left of 2% for the levels above, VDD / VSS
   * - Functional workload
     - 79.3 mW (66.1 mA)
     - 1.46% / 0.87%
     - 1.82% / 1.09%
     - 0.18% / 0.91% (2.1 / 10.9 mV)
   * - Scan shift
     - 113.8 mW (94.9 mA)
     - 1.38% / 1.45%
     - 1.73% / 1.81%
     - 0.27% / 0.19% (3.3 / 2.3 mV)

Shift has the larger power, so it sets the 2% case, and both modes meet it.
Over the two modes the block leaves the chip's grid above the taps 2.1 mV on
``VDD`` (the functional workload, whose worst ``VDD`` drop lies at the lanes'
west edge beside the FIFO column) and 2.3 mV on ``VSS`` (scan shift, worst
at x = 824 um, y = 779 um, at the same edge). Static drop follows the
current, so a chip whose grid takes more than that share in scan test must
shift more slowly: at 40 MHz instead of 50 MHz the block's own shift drop
falls by a fifth. How the 2% is shared between the block and the chip is for
the chip team to set. The pictures of each rail's drop in ``runs/``
(``ir_func_VDD.png`` and the other three) show where the drop lies.

For the chip's power budget, the workload run gives 77.9 mW of standard-cell
power and 1.4 mW in the SRAMs at the typical corner, and the idle run
5.68 mW of standard-cell power with no stream active (run mend-route-7,
idle power check with the RTL bench's activity). Simulated on the routed
netlist of release 1.0 (run l4-route-18; not run on mend-route-7), the same
workload drew 65.0 mW of standard-cell power and 1.2 mW in the SRAMs, and
the idle run 5.73 mW. Use the larger, propagated figure for the supply
budget, because the simulation counts no glitches.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Modes
     - Reaches
   * - ``core_clk``
     - ``core_clk``
     - 7.843 ns
     - func, mbist
     - 12,168 registers through four group clock muxes and the root clock
       gates, and the 15 SRAM clock pins
   * - ``reg_clk``
     - ``reg_clk``
     - 40 ns, asynchronous to ``core_clk``
     - func, mbist
     - the register port's 88 registers
   * - ``test_clk0`` to ``test_clk3``
     - ``test_clk0`` to ``test_clk3``
     - 20 ns, rising at 0, 5, 10 and 15 ns
     - shift
     - shift group ``g`` on ``test_clk<g>``; the register port on
       ``test_clk0``
   * - ``test_clk``
     - ``test_clk0``
     - 20 ns
     - capture
     - all 12,256 registers

The timing models' arcs start at the clock pins, so they carry the block's
insertion delay. When you build the chip's clock tree, give each clock pin
of the block the mean arrival below as its insertion delay. The chip's
registers on the block's interfaces then switch with the block's port
registers, which is what the port budgets assume. The four test clocks must
reach the block with their 5 ns stagger, each on its own net.

The table gives the arrival of the rising edge at the block's registers,
measured from the edge at the clock pin with propagated clocks on extracted
wires and without derates. SRAM clock pins are left out.

.. list-table:: Clock arrival at the registers in ns, earliest / mean / latest (skew), run mend-route-7
   :header-rows: 1

   * - Clock, mode
     - Slow (1.08 V, 125 C)
     - Typical (1.20 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - ``core_clk``, func
     - 2.196 / 2.378 / 2.709 (0.513)
     - 1.433 / 1.534 / 1.792 (0.358)
     - 0.992 / 1.049 / 1.263 (0.271)
   * - ``reg_clk``, func
     - 2.705 / 2.713 / 2.729 (0.024)
     - 1.761 / 1.768 / 1.777 (0.015)
     - 1.210 / 1.216 / 1.223 (0.013)
   * - ``test_clk0``, shift
     - 2.076 / 2.141 / 2.331 (0.255)
     - 1.322 / 1.368 / 1.503 (0.182)
     - 0.884 / 0.923 / 1.028 (0.144)
   * - ``test_clk1``, shift
     - 2.468 / 2.554 / 2.736 (0.268)
     - 1.573 / 1.631 / 1.787 (0.214)
     - 1.059 / 1.108 / 1.239 (0.180)
   * - ``test_clk2``, shift
     - 2.232 / 2.316 / 2.429 (0.197)
     - 1.427 / 1.491 / 1.566 (0.140)
     - 0.971 / 1.019 / 1.068 (0.097)
   * - ``test_clk3``, shift
     - 2.249 / 2.349 / 2.761 (0.513)
     - 1.456 / 1.523 / 1.815 (0.358)
     - 1.005 / 1.050 / 1.276 (0.271)
   * - ``test_clk``, capture
     - 2.076 / 2.333 / 2.754 (0.678)
     - 1.322 / 1.500 / 1.813 (0.491)
     - 0.884 / 1.022 / 1.273 (0.389)

Every row comes from the clock tree check on that layout, which reports the
capture clock as well but limits it in nothing. Insertion delay is limited
to 3.0 ns in the core domain, and skew to 0.7 ns in the core domain and in
each shift group, and both are met at every corner. In capture the four
groups' trees meet on ``test_clk0``. Each tree is balanced within its own
group, and their means differ by up to 0.41 ns, which gives the capture
row its spread. Sign-off times capture with these arrivals and meets setup
and hold in it. ``reg_clk`` has no limit of its own.

The SRAM clock pins switch ahead of the registers of their own wrapper, so
that the macro inputs keep their hold. This lead is 0.70 to 1.26 ns at the
slow corner, 0.45 to 0.80 ns at the typical and 0.30 to 0.54 ns at the fast,
over the 15 macro clock pins (run mend-route-7). It is internal to the block
and does not change what the chip sees at the pins.

Resets
------

Both resets are active low, assert asynchronously and are released through
a two-flop synchronizer in their own clock domain. The interface document
(section Resets) gives what each clears, alone and together, and the block
needs no order between them. No ``reg_clk`` register is reset by
``core_rst_n``. The register port brings the core's reset state to ``reg_clk``
through a two-flop synchronizer that the port reset clears.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - After the release
   * - ``core_rst_n``
     - ``core_clk``
     - 4 ``core_clk`` cycles (31.4 ns)
     - the first beat is taken at the 19th rising edge of ``core_clk``
       (interface specification, section Resets), no register access is
       carried out for 16 ``core_clk`` cycles after the release, and every
       stream must be configured again
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 ``reg_clk`` cycles (160 ns)
     - the first register transfer is taken in the first cycle in which
       ``reg_req`` is high

A synchronizer needs its clock running to release its reset, and the
minimum lengths count cycles of a running clock. In the test modes the
synchronizers are bypassed and both resets act directly on the registers,
so the tester holds them high while the chains shift. In capture they are
tester inputs with the 9 ns budget.

Scan
----

Scan is full. The 12,256 registers fall into four shift groups, each clocked
by its own test clock in shift and holding four chains, and every chain
stays inside its group, so there is no lockup latch. Chains are ordered by
placement, so their contents and lengths change with each layout: generate
the tester's patterns from the final netlist and its chain report
(``build/flow/scan_chains.rpt``), which names the first and last flop of
each chain.

.. list-table:: Scan chains (run mend-route-7)
   :header-rows: 1

   * - Group
     - Shift clock
     - Chains
     - Ports
     - Lengths
     - Flops
   * - 0
     - ``test_clk0``
     - 0 to 3
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 802, 802, 802, 802
     - 3,208
   * - 1
     - ``test_clk1``
     - 4 to 7
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - 772, 773, 772, 773
     - 3,090
   * - 2
     - ``test_clk2``
     - 8 to 11
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - 752, 753, 752, 753
     - 3,010
   * - 3
     - ``test_clk3``
     - 12 to 15
     - ``scan_in[15:12]``, ``scan_out[15:12]``
     - 737, 737, 737, 737
     - 2,948

Group 0 holds lane 0, the scanner, the error queue, the report path, the
registers and the register port. Group 1 holds lane 1, the dispatcher and
bank 0, group 2 lane 2, the crossbar, the state store and bank 1, and group 3
lane 3, banks 2 and 3 and the memory BIST controller. The units document
lists each unit's group. A full load takes 802 shift cycles (16.0 us at
50 MHz).

The tester's supply limits the peak current, so the groups shift on edges
5 ns apart. In capture every group clock mux takes ``test_clk0`` while
``scan_en`` is low, so all four groups capture on that one pin and
``test_clk1`` to ``test_clk3`` are not used. Run the tester as follows:

#. Set ``test_mode`` to 1 and keep it there for the whole scan test. Hold
   ``core_rst_n`` and ``reg_rst_n`` high while the chains shift.
#. With every test clock low, raise ``scan_en``. Every root clock gate is
   then forced open from the first shift edge.
#. Shift with the four test clocks at 20 ns and a 50% duty cycle, rising at
   0, 5, 10 and 15 ns. Drive ``scan_in[4g+k]`` and strobe ``scan_out[4g+k]``
   against ``test_clk<g>`` within the 9 ns budget.
#. Stop the test clocks low and lower ``scan_en``.
#. Pulse ``test_clk0`` for capture and hold the other three low. Every port
   is timed against this clock with the 9 ns budget.
#. Stop ``test_clk0`` low, raise ``scan_en`` and shift the response out while
   the next pattern shifts in.

``scan_en`` and ``test_mode`` are held constant in every timed mode, so no
constraint times their changes. Change them only while the test clocks are
stopped, and leave time for the ``scan_en`` buffer tree, whose delay has not
been reported. In functional use tie both low. ``scan_in`` then reaches no
register, and ``scan_out`` carries the functional value of each chain's last
flop.

A gate-level shift simulation of the routed netlist shifts random data and
a walking one through all 16 chains with the four staggered clocks, and a
proof from the cells' Liberty functions shows that ``scan_en`` alone selects
every scan input and opens every root clock gate. Both pass on run
mend-route-7. No test patterns have been generated for the block, so its
fault coverage is not known.

Memory BIST
-----------

A March C- test covers all 10 SRAMs at once, both ports of each two-port
macro, and is started and read through the register port. It runs on
``core_clk``, timed at 127.5 MHz in the mbist mode, with ``test_mode`` and
``scan_en`` low. The interface document (section Memory BIST) gives the
register fields.

#. Disable every stream (``STREAM_CFG[s]`` bit 0 to 0) and wait until
   ``STATUS`` bit 0 (idle) reads 1.
#. Write 1 to ``BIST`` bit 0 (address ``0x008``). If ``BIST`` bit 3
   (refused) then reads 1, a stream was still enabled or the block was not
   idle, and nothing ran.
#. Wait about 10,500 ``core_clk`` cycles (82 us at 127.5 MHz). ``in_tready``
   stays low meanwhile. With ``IRQ_ENABLE`` bit 2 set, ``reg_irq`` rises at
   the end.
#. Read ``BIST``. Bit 1 (done) is 1, and bit 2 is 1 when every macro passed.
   Bits 17:8 name each failing macro.
#. Clear ``IRQ_STATUS`` bit 2 by writing 1 to it, and configure the streams
   again. The end of BIST has cleared every stream's state-valid and
   map-valid bits.

.. list-table:: Failing macro mask
   :header-rows: 1

   * - ``BIST`` bit
     - Macro
     - Instance
   * - 8 to 11
     - Slice FIFOs of lanes 0 to 3
     - ``g_lane[i].u_slice_fifo.u_ram.u_macro``
   * - 12 to 15
     - Damage banks 0 to 3
     - ``g_bank[b].u_map_bank.u_ram.u_macro``
   * - 16
     - State macro
     - ``u_state_store.g_ram[0].u_ram.u_macro``
   * - 17
     - Error queue
     - ``u_error_queue.u_ram.u_macro``

The test names a failing macro, not the failing address or bit. The bench's
``bist`` run passes on the RTL, and in sign-off run mend-signoff-2 it passed
on the synthesized and on the routed netlist of mend-route-7 (gate-level
items ``synth/test=bist`` and ``final/test=bist``), with every other bench
run.

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/flow/views/``, and ``make gds`` the merged GDS. Each corner is
written in sessions of its own, and every view of a corner rests on that
corner's SPEF.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``orthoclase_sed.lef``
     - Abstract: outline, signal pins, supply taps, obstructions and antenna
       data
   * - ``orthoclase_sed.v``
     - Routed netlist, flat, with the unit paths in the instance names
   * - ``orthoclase_sed_CORNER.spef``
     - Extracted parasitics for ``slow``, ``typ`` and ``fast``, with the
       capacitance at 1.12, 1.0 and 0.88 times nominal and the technology
       LEF's via resistances, read the way sign-off reads each corner
   * - ``orthoclase_sed_CORNER.lib``
     - Timing model of the functional mode at 1.08 V and 125 C, 1.20 V and
       25 C, or 1.32 V and -40 C
   * - ``orthoclase_sed_MODE_CORNER.sdc``
     - Constraints of ``func``, ``mbist``, ``shift`` and ``capture`` at each
       corner, standing alone
   * - ``build/flow/final.gds``
     - Layout, merged from the routed DEF with the cells' and SRAMs' GDS
   * - ``build/flow/final_pg.v``
     - Routed netlist with the supply connections, for chip-level LVS

The mode constraints in ``constraints/`` count the port budgets from the
mean clock arrival at the block's registers through an SDC procedure of the
sign-off command. The copies in the views write each such delay as a plain
number from the edge at the clock pin instead: the budget plus that
corner's mean arrival for an input, and the budget less it for an output.
They therefore hold only for this layout and corner, and need nothing
outside the kit's views. The timing models are written from the functional
copy without its driving cells, because a driving cell would be counted
into every arc.

The views of run mend-route-7 hold all three corners and the four modes'
constraints, and ``make model-check`` found each corner's model within
5.1 ps (slow), 2.0 ps (typical) and 1.6 ps (fast) of flat timing of the routed layout on 92 arcs.

The timing models cover the functional mode only. Time the mbist, shift and
capture modes of the block flat, with its netlist, the corner's SPEF and the
mode's constraints. Timing flat across the chip and the block has not been
run.

Pin tables
----------

The pin and tap tables are written from the routed DEF. Run this from the
repository root after a new layout, naming the run:

.. code-block:: sh

   python3 scripts/integration_tables.py build/flow/final.def signoff/supply_taps.toml --run mend-route-7

The script prints the pin count of each edge and compares the supply taps
with the sign-off feed points. It exits with status 1 and names the file and
line when the DEF is missing, when a line of its pin section cannot be read
(seen on a copy with one pin's location cut), when the pin section has no
end (seen on a DEF cut short), when a pin touches no die edge, and when the
taps differ from the feed points (seen with one tap moved by 1 um).

Open items
----------

Sign-off run mend-signoff-2 gave SIGNOFF PASS on mend-route-7. The items below
stay open in ``signoff/pending`` from the flow's own readings and the bench
runs, with their figures.

.. list-table:: Open items (runs mend-route-7 and mend-signoff-2)
   :header-rows: 1

   * - Item
     - Figure
     - What it means for you
   * - Global route overflow
     - 27,663 gcell edges over the capacity that the layer adjustments
       leave, 2,326 of them short of free tracks
     - None, because the detailed route and every repair after it end
       clean
   * - Setup in the flow's own readings
     - -0.35 ns on global routes (one clock gate enable) and -0.06 ns on
       the flow's extraction after the routed repairs; sign-off reads
       +0.034 ns
     - None for this layout. A new placement or route may move the lanes'
       code-length loop by a few hundredths of a nanosecond either way
   * - VC-1 escapes take two cycles
     - 3,222 Mb/s on 16 escape-dense streams, 881 Mb/s on one lane, against
       1,280 and 320 Mb/s
     - None at the rated load. The margin is smaller on escape-dense VC-1
       content
   * - Defects of release 1.0
     - seven bench tests fail on release 1.0's RTL and pass on the mended
       RTL (run record *RTL mends after release 1.0*)
     - None for mend-route-7, which has the mends. Release 1.0 reads a
       one-row Norm-6 or Diff-6 VC-1 bitplane with the previous plane's
       skip decisions; can overwrite the first segment through a lane after
       power-up; reports the last macroblock of an MPEG-2 picture of
       exactly 8,192 macroblocks; keeps the macroblock layer on or carries a
       wrong address after a fault in a repeated VC-1 slice header; loses
       the map record of a disable or timeout before a picture's map open;
       and can hang the register port or mix two transfers on a core reset
       close to a ``reg_clk`` edge

These were not checked at all: metal density and fill, since the sign-off
command does not check density; scan test patterns and their fault coverage;
the mbist, shift and capture modes at chip level; and the drop of the chip's
grid added to the block's.
