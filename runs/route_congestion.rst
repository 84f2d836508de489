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

Bank channels, the state store and the FIFO column
--------------------------------------------------

A count of the cells in each bank channel of the bb4c1a5 placement showed
the cause of the east side overflow. Without a region, the placer had put
2,622 cells of bank 2 and 1,774 of bank 1 into the channel under the state
macro, and 1,302 cells of the state store into the channel of banks 2 and 3.
Their nets then crossed a bank macro and the state macro, which block Metal1
to Metal4, so every such wire needed a vertical track where there is none.
The overflow in the FIFO column came from lane cells in its free rows, whose
nets reached the rest of their lane only through the rows between the FIFO
macros.

Each trial below ran the layout stages from the floorplan (or from
placement) to global routing, and is judged at the first global route and
after the hold repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - WNS after the tree (ns)
     - Edges over capacity, first route
     - Edges over capacity, after repair
   * - l4-grt-5 (bb4c1a5)
     - committed flow
     - +0.26
     - 14,999
     - 15,990
   * - fp3
     - input logic in the free FIFO rows, lane cells out of them; bank
       channels sized by their logic, with fences for each bank pair
     - -1.45
     - over 20,000
     - over 20,000
   * - fp4
     - as fp3, with inclusive regions in place of the fences
     - -1.55
     - over 20,000
     - over 20,000
   * - fp9
     - as fp4, regions released after global placement
     - +0.34
     - 6,612
     - 12,007
   * - fp10
     - as fp9, lanes hand their state over in 64-bit words, state channel
       sized for its 580 wires, crossbar in a strip beside the lanes
     - +0.19
     - 2,167
     - 4,149
   * - fp11
     - as fp10, hold repair only on global routes
     - +0.19
     - 2,167
     - 1,981

The fences held the bank logic in its channel, but repair buffers join no
group, so the legalizer put buffers of bank nets outside the fence, across
the macros (a read path buffer of bank 2 stood under the state macro, and
its read register missed setup by 1.3 ns). Inclusive regions behaved the
same in this placer. Releasing the regions once global placement has put the
bank cells in their channels keeps the cells there and leaves the buffers
free (fp9).

The state channel's mouth was then the worst place: 1,280 wires of the four
256-bit write buses and the 256-bit response met the store there. The lanes
now hand the state over one 64-bit word a cycle, word 0 with the request and
words 1 to 3 in the next three cycles, which leaves 580 wires between the
store and the rest. The floorplan sizes the state channel for them, at half
the tracks of Metal3 and Metal5 (250 um).

On global routes, electrical and setup repair rebuilt the reset tree along
detours (RSZ-9970 names 930 nets ahead of set and reset pins) and took the
worst slack from -1.53 to -6.01 ns in fp10, and the router then reported
twice the overflow. The global route stage now repairs hold only, and setup
is repaired on extracted wires after detailed routing. fp11 leaves 84 gcell
edges short of free tracks, which the router judges as closable, with WNS
-1.62 ns on global routes (lane code-length loops and the map records from
bank 2 to the report transmitter) and hold +0.11 ns.

Detailed routing
----------------

A first detailed route of fp11 (six threads) stood at 70,029 violations
after the first pass and at 3,719 after the eighth, 68 minutes in, with the
count halving every ten to fifteen minutes. The violations of a second trial
lay in three places: the mouths of the bank channels, the lane zone, and the
few tracks between the bank column and the east die edge, through which the
router took vertical wires past the bank macros (state store and buffer nets,
about a sixth of all violations there). For the committed flow (run
l4-route-1):

* Metal2 and Metal4 are closed between the bank macros and the east die edge.
* Global routing keeps back 65% of Metal2, 50% of Metal3 and 15% of Metal4 and
  Metal5 (0.3, 0.25, 0.1 and 0.1 before), so that the detailed router finds
  free tracks on the lower layers.
* Hold is repaired at the fast corner as well from the clock tree on.
* The detailed route stops after seven iterations, so that the flow stays
  within the time of a CI run, and the repair on extracted wires follows.

With these, the global route leaves 42 gcell edges short of free tracks (84
and 364 in the trials before), WNS -1.00 ns and hold +0.08 ns on global
routes, and the detailed route stood at 33,078 violations after its fifth
iteration (54,220 in fp11).

At commit 6cd0029 the detailed route stopped after five iterations with
32,527 violations (run l4-route-2), and extraction of that route stopped
with RCX-0577 (10,669 faults of the layout, no parasitics kept), so the
stage fails before its timing report. CI therefore runs the flow through
global routing, and the detailed route stage stays outside it until the
route is clean enough to extract.

The state channel's mouth
-------------------------

A longer detailed route of the same global route (run l4-route-3: the
global route of l4-route-1, routed in detail with up to 30 iterations on
eight threads; its first seven iterations gave the same counts as the
six-thread trial, 33,078 after five and 1,536 after seven, and the eighth
927) leaves its violations mostly in one place. Of the 1,652 violations
that the seven-iteration trial reported last, 1,193 lay in
x 1500 to 1650 um, y 750 to 1100 um, and within that at the two corners
where the state channel opens to the west (x 1575 to 1625 um, at the top of
bank 1 at y 792 um and under the state macro at y 1043 um), on Metal2 to
Metal5, mostly shorts.

A count of the nets of the global-route database that join a pin west of
the bank column (x < 1625 um) with a pin inside the state channel gives 753
nets through its 251 um mouth: 235 driven by the state store, 397 by repair
buffers (mostly on the 256-bit response bus, which fans out to four lanes),
and the rest from the lanes and the error queue. The placer also put the
crossbar into the state channel (1,688 of its 1,877 cells at x 1800 to
2200 um, y 800 to 1030 um), between the two bank channels that it feeds, so
its wires from the lanes come in through the mouth and its wires to the
banks go out through it again. With Metal3 kept at half its tracks for
global routing and Metal5 under its straps, the mouth offers roughly 700
horizontal tracks, fewer than the nets that cross it.

Two trials of the floorplan stage, judged at global routing, held the units
in place through global placement with inclusive regions, released after it
like the bank channels:

.. list-table::
   :header-rows: 1

   * - Trial (floorplan of 36001a3)
     - Change
     - WNS after the tree (ns)
     - Gcell edges short of free tracks
     - Tracks over 115%
     - Nets through the mouth
   * - committed
     - none
     - +0.29
     - 42
     - 7,241
     - 753
   * - fp13
     - crossbar held to the strip, state store to its channel, error queue
       wrapper to the band above its macro
     - +0.26
     - 15
     - 12,155
     - 933
   * - fp14
     - crossbar and state store held, error queue free
     - +0.21
     - 146
     - 21,890
     - 869

Neither was kept: both put more nets through the mouth, the error queue's
band drew its wires across the south lane band, and the router judged both
less likely to close. The mouth has to carry fewer wires. The next step is
in the RTL: the store sends the lanes the state one 64-bit word a cycle, as
the lanes already send it, and each lane keeps the first three words, which
takes about 190 wires out of the mouth for about 500 more registers; the
other is to open the state store to the lane zone (its macro above the lane
zone, with the store's logic in a band beside the lanes), which needs room
that the lane bands at 67% do not have at this outline.

The state store's block
-----------------------

Of the 753 nets through the mouth, the state macro's wrapper needs only
344. The rest come from the store's arbiter, its write mux and its 256-bit
response register, which the placer had put inside the channel beside the
macro, so the lanes' write words and the response to the four lanes crossed
the mouth. The floorplan now gives those cells a block of the lane zone west
of the mouth (197 x 302 um, twice the mouth's height), holds the crossbar in
its strip, and sizes the state channel for the wrapper alone (151 um). Both
regions hold their cells through global placement only, like the bank
channels. The block takes 41,400 um2 from the lane-pair regions, so the
outline went from 1.30:1 to 1.33:1 at the same core area, and the lane-pair
regions run at 69.2% and 67.6% at the first placement (70% allowed).

A first trial (fp15) held the crossbar and the whole state store in one strip
the height of the core. The placer spread the store over 900 um of the strip
and the overflow moved into the lane zone beside it (16,736 tracks over
115%), so the store got a block of its own (fp16).

.. list-table::
   :header-rows: 1

   * - Run
     - Gcell edges short of free tracks
     - Tracks over 115%
     - Worst place (share of what the router can fill)
     - WNS on global routes (ns)
     - Detailed route
   * - committed (fp of 36001a3)
     - 42
     - 7,241
     - state channel mouth, 153%
     - -1.00
     - about 900 violations after nine iterations, 100 minutes
   * - fp15, one strip
     - 1
     - 16,736
     - lane zone beside the strip, 176%
     - -0.73
     - not run
   * - fp16, store block (c34e496)
     - 0
     - 7,847
     - lane zone by the FIFO column, 152%
     - -0.75
     - clean after the fifth iteration, 4 minutes

On fp16 the repair on the routed database (eco stage of 091d10c) took setup
from -1.46 to -1.04 ns on extracted wires, added antenna jumpers on 414 nets
(the 30% margin) and left no router violation, no antenna violation and no
unrouted net. The sign-off command's antenna check passed on that layout.
