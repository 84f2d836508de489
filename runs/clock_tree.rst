Clock trees (l4-grt-9)
======================

The clock tree stage builds one tree from ``core_clk`` through the four group
clock muxes and the root clock gates to 12,143 registers, and one from
``reg_clk`` through the register port's mux to its 86 registers. In the test
modes ``test_clk0`` drives both group 0's mux and the register port's mux.
The specification (section Clocking) limits insertion delay to 3.0 ns and skew
to 0.7 ns in the core domain and in each shift group, at every corner.

Both runs below start from the same placed database (floorplan and placement
of commit ``b8c2b80``) and run the clock tree and global route stages. The
run before the change reproduces the global-route figures of l4-route-1
exactly. Insertion and skew come from the clock tree check on the clock tree
database, with parasitics estimated from placement and no derates.

Cause
-----

The tree of the committed flow ran its trunks back and forth across the lane
zone. The clock path to the core reset synchronizer, about 450 um from the
clock pins, is typical (slow corner, run before the change)::

   clkbuf_0_core_clk                 (1603,125)  0.106 ns
   clkbuf_leaf_0_core_clk            (774,956)   0.584
   g_group[0].u_clock_mux            (792,741)   0.939
   clkbuf_leaf_0__1231_              (1604,658)  1.455
   clkbuf_2_0_0__1231_               (774,1278)  1.981
   clkbuf_3_1_0__1231_               (1630,877)  2.392
   clkbuf_4_8__f__1231_              (780,597)   2.695
   u_core_reset_sync.stage1_q/CLK    (773,284)   3.142

Every one of the 2,544 tree cells stood outside the lane regions, at x below
800 um or above 1,588 um, because the tree builder keeps its cells out of the
exclusive lane regions, and the lane zone lies between those two edges. The
tree had 11 levels, 373 mm of wire and an insertion of 3.14 ns.

The clock muxes had been placed at x = 792 um, beside the region, and the tree
builder then moved the group muxes into the die. The flow's constraints
define no test clock, so the test clocks reached the muxes on data wires.
``test_clk2`` went through a ``sg13g2_buf_1`` and took 1.63 ns from its test
mux to the group mux, which put group 2 at 3.90 ns in shift. In shift the
register port's registers had 1.73 ns of insertion against up to 2.95 ns for
group 0's other registers, which gave test_clk0 its skew of 1.22 ns.

Fix
---

The clock tree stage now takes the regions down while the tree is built and
sets them up again afterwards, and the tree's cells join the region they
stand in (809 of 2,490 do). The eight clock muxes are placed in the lowest row
beside the clock pins and held there. After the tree, buffers go in after the
register port's mux until its mean arrival behind the mux is within half a
buffer of group 0's. One ``sg13g2_buf_2`` brings it from 1.468 to 1.856 ns
against 1.922 ns. The tree now has 12 levels and 258 mm of wire.

Results
-------

.. list-table:: Clock tree check, insertion / skew in ns
   :header-rows: 1

   * - Group
     - Slow, before
     - Slow, after
     - Typical, before
     - Typical, after
     - Fast, before
     - Fast, after
   * - ``core_clk``
     - 3.142 / 0.563
     - 2.301 / 0.351
     - 2.248 / 0.490
     - 1.518 / 0.243
     - 1.711 / 0.459
     - 1.066 / 0.175
   * - ``test_clk0``
     - 2.947 / 1.220
     - 1.912 / 0.169
     - 2.192 / 0.911
     - 1.302 / 0.144
     - 1.736 / 0.728
     - 0.965 / 0.163
   * - ``test_clk1``
     - 3.232 / 0.358
     - 2.332 / 0.259
     - 2.162 / 0.257
     - 1.532 / 0.160
     - 1.511 / 0.233
     - 1.065 / 0.096
   * - ``test_clk2``
     - 3.903 / 0.530
     - 2.127 / 0.149
     - 2.629 / 0.374
     - 1.458 / 0.172
     - 1.864 / 0.292
     - 1.072 / 0.173
   * - ``test_clk3``
     - 2.997 / 0.287
     - 2.097 / 0.084
     - 2.039 / 0.200
     - 1.447 / 0.100
     - 1.465 / 0.144
     - 1.075 / 0.119
   * - SRAM lead
     - 0.444 to 1.238
     - 0.657 to 1.157
     - 0.258 to 0.847
     - 0.424 to 0.758
     - 0.147 to 0.607
     - 0.287 to 0.524

The check passes in all six sessions after the change and failed in four
before it. The SRAM lead stays below the plan's aim of 1.2 to 1.3 ns: the
bank macros lead by 0.66 to 0.69 ns and the slice FIFOs' write ports by 0.95
to 1.16 ns.

Timed on global routes at the slow corner (without derates, by the same
arrival measure) the core tree reaches 2.45 ns with 0.47 ns of skew (3.50 and
0.73 before), the shift groups 2.06 to 2.48 ns (3.13 to 4.28), test_clk0's
skew is 0.35 ns (1.32), and in capture, where ``test_clk0`` drives every
group, the registers span 1.71 to 2.51 ns (1.81 to 4.73).

.. list-table:: Flow timing at the slow corner
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS after the clock tree (ns)
     - +0.29
     - +0.40
   * - Hold WNS after the clock tree (ns)
     - +0.10
     - +0.10
   * - Setup WNS / TNS on global routes (ns)
     - -1.00 / -420
     - -0.45 / -81
   * - Hold WNS on global routes (ns)
     - +0.08
     - +0.09
   * - Hold cells (clock tree and global route stages)
     - 1,378
     - 1,245 (0.77% of cell area)
   * - Gcell edges over capacity (route check)
     - 16,864
     - 19,988
   * - Edges short of tracks (router's last count)
     - 159
     - 1,124
   * - Standard-cell area (mm2)
     - 1.91
     - 1.94

Before the change the worst global-route path ran through a
``sg13g2_nor4_1`` in lane 3's VC-1 engine that drives a detoured wire (78 fF,
1.74 ns); after it the worst path lies in the scanner. Note that this figure
moves with the router's detours: the same tree without the register port's
buffer gave -1.64 ns on global routes, through the same ``sg13g2_nor4_1`` in
lane 1 (125 fF, 2.66 ns), with TNS -224 ns.

Global routing is more congested after the change. The logic nets are as long
as before (7.68 m of half-perimeter wire against 7.71 m), but the setup repair
behind the tree now rebuilds the reset and ``scan_en`` buffer trees about
twice as long: 596 mm and 564 mm against 284 mm and 293 mm. Both trees are
identical before that repair in the two runs (429 mm and 333 mm), so the
difference comes from the repair's choices, not from the clock wires, which
fell from 353 mm to 235 mm.

Not checked
-----------

- No detailed route, extraction or sign-off run was made on the new tree, so
  the sign-off command's ``clocks`` check (port skew) and the shift and
  capture hold misses of l4-signoff-1 are not rechecked.
- The clock tree check reads a global-route database with parasitics
  estimated from placement, so its figures for that database equal those of
  the clock tree database. The figures on global routes above come from a
  separate timing session that routed the database again.
- The capture mode has no limit in the clock tree check; its spread is only
  measured above.
- The SRAM lead was not raised toward 1.2 to 1.3 ns.
