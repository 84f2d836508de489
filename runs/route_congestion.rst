Global route congestion
=======================

The first global route of the full design (commit 7f662df, after the clock
tree) overflowed on 93,622 gcell edges, almost all on the vertical layers,
and a trial detailed route of the same placement stopped with 446,295
violations after its first pass. This record gives the cause that was found
and fixed, and the congestion that remains.

Cause: via walls under the Metal5 straps
----------------------------------------

Each Metal5 strap of the power grid lay along a Metal1 rail of its net, and
the grid builder joined the two through one via array as long as the strap
(for example ``via1_2_2411520_220_1_5882``, 2,411 um of Metal2 to Metal4
metal with 5,882 cuts). That put a wall of Metal2, Metal3 and Metal4 across
every vertical routing track once every 60.48 um, so no vertical wire could
cross a strap. Lowering the utilization did not help, which pointed away
from cell density. Each trial ran floorplan to clock tree and one global
route (adjustments on Metal2 to Metal5):

.. list-table::
   :header-rows: 1

   * - Trial (placement flow of 7f662df)
     - Die share over 115%
     - Gcell edges short of tracks
   * - 62%, adjustments 0.15 / 0.1 / 0.05 / 0.05
     - 30%
     - 38,610
   * - 55%, adjustments 0.3 / 0.25 / 0.1 / 0.1
     - 28%
     - 43,034
   * - 50%, same adjustments
     - 23%
     - 42,514
   * - 50%, same adjustments, placement density 0.55
     - 22%
     - 42,709
   * - 62%, grid fixed, adjustments 0.3 / 0.25 / 0.1 / 0.1
     - 19%
     - 301

The grid stage now joins the rails to TopMetal1 only, at each strap
crossing, through via stacks four cuts wide, and adds the Metal5 straps
itself, each joined to the TopMetal1 straps of its net where they cross
(commit ae58809). Every supply pin stays connected and ``check_power_grid``
passes on both nets.

What remains
------------

With the grid fixed, the committed flow (commit a2637c1, synthesized
netlist of 111,507 cells) gives after the clock tree WNS +0.35 ns, hold
+0.10 ns and 94 hold buffers, and on global routes:

.. code-block:: text

   [WARNING GRT-9012] 19% of the die asks for more than detailed routing can fill, up to 162% near (1584.0, 1051.2) um.
   With 26072 tracks over 115% and 469 gcell edges short of free tracks
   worst slack max -4.28     (on global routes, before repair)
   worst slack max -1.66     (after repair)
   9290 gcell edges over capacity, 24335 tracks short   (route check, after repair)

The overflow now sits in a few places, which the congestion map (150 um
bins) shows clearly: the east side of the lane zone beside the bank stack
(x 1500 to 1650 um, y 450 to 1200 um), and the FIFO column channels where
lane cells in the free FIFO rows reach their lane through the gap beside
the macros. The nets over the east side belong mostly to the state store
(5,710 of the named nets there, besides repair buffers), whose four 256-bit
write buses and 256-bit response bus meet at the state macro's pins in the
middle of the bank stack, to the error queue and to the bank wrappers
(DR-14).

One further trial took the lane-pair regions out of the FIFO column and
gave those rows to the input logic. It cleared the FIFO column channels, but
the state store's crossing got worse (1,761 gcell edges short of tracks
against 301), so it was not kept. The next steps are to narrow the state
store's write path to one 64-bit word a cycle per lane, which removes 768 of
the 1,280 wires at that crossing, and then to take the lane cells out of
the FIFO column. Detailed routing is not run in the flow until global
routing is clear, and the overflow and the slack stand in the pending list.

The lanes then grew by about 2,000 cells each with the parsing of VC-1 P
and B first rows (commit bb4c1a5, 120,501 cells). The same flow gives WNS
+0.26 ns and hold +0.10 ns after the clock tree, and on global routes after
repair 15,990 gcell edges over capacity (42,716 tracks short), WNS -3.83 ns
and hold -0.55 ns, so the congestion has grown with the lanes.
