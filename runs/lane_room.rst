Room for the mended lanes
=========================

The mended RTL's lanes needed 70.0% of their regions on the outline frozen at
RTL freeze, and placed at 71.1% and 70.1% (mend-place-2), over the plan's
70%. Run mend-route-1 then routed with 369 violations left and missed setup.
The outline and the die area limit stay, so the lanes had to get room from
the other zones, or lose cells. These runs find both. Each was taken through
placement and global routing (about six minutes from the netlist) before any
was routed in detail.

Where the room went
-------------------

The floorplan sized the input zone, the read gap, the arbiter strip and the
state store block at the regions' density, but the FIFO column's free rows
and its channels at the zone density of 62%. Those rows hold most of the
input logic (scanner, dispatcher, CSR block) in 470 um of the column's
height, 685 um wide: at 62% they left 68,000 um2 of the input logic for a
79.2 um input zone west of the column.

.. list-table:: Lane-pair regions on the frozen outline
   :header-rows: 1

   * - Run
     - Change
     - Input zone, read gap (um)
     - Expected at placement
     - Placed
     - Global route after repair
   * - mend-place-2
     - every mend (commit 7d028e5), regions sized at 70%
     - 79.2, 26.4
     - 69.8%, 69.9%
     - 71.1%, 70.1%
     - not run (mend-route-1: -0.27 ns, 33,499 edges over the adjusted
       capacity)
   * - mend-place-4
     - FIFO channels and free rows filled to 69.5%, regions sized at 69.5%
       (commit 2d5d74b)
     - 60.0, 23.5
     - 68.0%, 68.0%
     - 69.4%, 69.3%; the clock tree stage then stopped on an inverter pair
       that repair had put on test_clk0
     - not reached
   * - mend-route-2
     - as mend-place-4, the test clock nets kept from repair at placement
     - 60.0, 23.5
     - 68.0%, 68.0%
     - 69.9%, 69.7%
     - -0.02 ns, TNS -0.05 ns; 30,773 edges, 2,953 short of tracks
   * - mend-place-5
     - as mend-route-2, routability-driven global placement
     - 60.0, 23.5
     - 68.0%, 68.0%
     - 69.5%, 69.6%
     - -0.54 ns, TNS -54.3 ns; 32,393 edges, 4,606 short; not kept
   * - mend-place-6
     - as mend-route-2 with the FIFO rows back at 62%, the arbiter strip given
       to the lanes and the crossbar left unfenced
     - 76.8, 23.5
     - 66.6%, 66.7%
     - 68.5%, 67.6%
     - -0.49 ns; 30,163 edges, 3,040 short; not kept: the placer put the
       crossbar in the FIFO column's free rows, 800 um west of the banks
       (-2.44 ns at placement)
   * - mend-place-7
     - as mend-route-2 with the leaner bitplane step (commit 5435573)
     - 60.0, 23.5
     - 67.4%, 67.4%
     - 68.9%, 68.4%
     - -0.35 ns on one clock gate enable (CSR to the crossbar's gate), -0.015
       ns on the rest, TNS -0.38 ns; 27,663 edges, 2,326 short
   * - mend-place-8
     - as mend-place-7 with the FIFO channels at 62%
     - 60.0, 26.4
     - 67.6%, 67.7%
     - 69.2%, 69.9%
     - -0.15 ns, TNS -5.25 ns; 29,253 edges, 2,469 short; not kept, a
       region at 69.9%

The TopMetal1 straps had to move for mend-place-4: with the input zone at
60 um, the rails of two rows beside the FIFO macros crossed only a ``VDD``
strap (the first pair stood at 35 to 78 um), and the power grid stage
stopped on two cut-off ``VSS`` rail pieces. The first ``VDD`` strap is now
centred 14 um into the core, so that the first pair lies within the input
zone.

Repair at placement put each region 0.3 to 3.0 points over its expected
density in these runs and the probes below (1.0 to 2.2 points for the
mended netlists, 3.0 once, for one region of the probe with the release
bitplane step), so a region expected much above 67% is not sure of 70%.

What the lane's cells cost
--------------------------

Synthesis of the mended RTL with the bitplane step of release 1.0 put back
(a probe, not a design: it has the one-row bitplane defect) gave 19,391
cells a lane against 19,682 with the fix, so the fix alone cost 291 cells
(3,879 um2 a lane at placement). The fix had decided a tileless plane in
the mode cycle by testing the divided tile counts (``tile_rows != 0 &&
tiles_across != 0``), and the end-of-group checks after the step ran on the
mode cycle's outputs as well. Commit 5435573 compares the width and height
instead (a plane has tiles when it is at least 2 x 3 or 3 x 2 macroblocks,
by its tiling) and lets the mode cycle set its own end. ``scripts/rtl_miter/
bitplane_miter.sh`` proves the new step equal to the previous one by a SAT
miter of the two modules (it fails on a copy whose ROWSKIP plane of no rows
does not end). Each lane is now 19,559 cells, 249,524 um2 at placement.

Global routing against release 1.0
----------------------------------

Release 1.0's own commit (f426254), run again through global routing on
this machine, gave 27,546 gcell edges over the adjusted capacity and 39
short of free tracks, where its record gives 19,102 (run l4-route-18). The
release RTL on the mend-route-2 floorplan gave 29,347 edges and 2,131 short,
with the regions at 66.5% and 67.1%. So the narrower input zone and the
denser FIFO column cost routing room west of the lanes that the lanes' own
density does not explain: mend-route-2's detailed route (2,371 s) left 146
violations, 84 of them at two places, the east corner of the lowest FIFO
macro where its channel meets the read gap (x 750 to 800 um, y 550 to 600
um) and the input zone beside the same macro (x 0 to 50 um, y 500 to 550
um), where the scanner's wires run north and south past the macros. Its
setup after the detailed route read -0.90 ns (the error queue to the report
and SRAM clock gates, a FIFO's write count to the dispatcher, and the lanes
at -0.79 ns), and the routed repair reached -0.45 ns (TNS -194.6 ns) with
about 370 pins at or over their limits before it was stopped for the
leaner RTL.

The leaner layout, mend-route-3
-------------------------------

Run mend-route-3 takes the leaner bitplane step through the whole flow on
the floorplan of mend-route-2 (commit 9f2471c, which also stops each route
after the repairs at eight iterations). It reproduced mend-place-7 through
global routing, and the detailed route then ended clean after its sixth
iteration, in 1,019 s against 2,371 s for mend-route-2.

::

   [INFO DRT-0199]   Number of violations = 112.
   [INFO DRT-0195] Start 6th optimization iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO RCX-0910] Routed: setup slack -1.427, total -587.980, hold slack 0.035, pins at or over limits 468.
   [INFO RCX-0911] Round 5 kept: setup slack -0.168, total -14.849, hold slack 0.059, pins at or over limits 320.

.. list-table:: Stages of mend-route-3
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup, flow's reading (ns)
     - Router violations
   * - detailed route
     - 1,019
     - -1.43
     - 0
   * - routed repair
     - 484
     - -0.160
     - 0
   * - supply relief
     - 795
     - -0.131
     - 0
   * - capture hold repair
     - 37
     - -0.13
     - 0

The flow from the netlist to the final database took 43 minutes. Sign-off
read the routed repair's database at -0.073 ns (mend-partial-2, 29
endpoints) and the final one at -0.046 ns (mend-partial-3), with every
electrical item passing in both:

::

   PASS  electrical   37 of 37 items passed, 525 s
   FAIL  slack        76 of 78 items passed, 526 s
           fail setup/func/slow_1p08V_125C: -0.046292 ns (at least 0), g_lane[2].u_lane.u_window.buffer[91]$_DFF_PN0_/Q to g_lane[2].u_lane.u_vc1.ctx[35]$_DFFE_PN0P_/D; 22 of 25671 endpoints miss, by 0.4842 ns in all

What is left is the lanes' code-length loop: from the bit window's
registers through the code decode to the VC-1 bitplane stage register
(``ctx[34:36]``) and back into the window, in lanes 1 and 2. The path has
about 7.2 ns of logic and wire, and its first gates after the window drive
45 to 82 fF each. The routed repair stops there because no round gains: on
copies of the routed database, a repair that aims at +0.1 ns and one that
may spend more area on a near miss both ended their passes at
-0.145 to -0.15 ns in the flow's reading, and a high-effort repair took the
same rounds as the normal one. The window's registers both start and end
the loop, so moving their clocks does not help.

The full sign-off run mend-signoff-1 on this layout passed 28 checks and
failed two: slack (-0.046 ns, func and mbist modes) and clocks, where lane 0's
slice FIFO write-port enable register is clocked 0.603 ns after the mean of
the port registers in capture mode against 0.6 ns. That register hangs on the
dispatcher's gated tree, whose last leaf buffer to it (a ``sg13g2_buf_4``)
takes 0.54 ns. Of the project's own checks, the IR check failed in scan shift
with 1.625% on VDD against 1.6%, at the lanes' west edge beside the FIFO
column (mend-route-1 read 1.397% there before the column was filled and the
straps moved); idle power (7.29%), hold cells (0.53%), the clock tree and the
timing model passed. A clean clone ran ``make ci`` in 66 minutes and built a
final DEF and netlist identical to these.

The run record *Closing the mended layout* takes these three items up from
mend-route-3's routed database.
