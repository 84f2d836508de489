Runs
====

Each row is one run of the layout flow at full size. Timing is at the slow
corner with 5% derates and 0.235 ns setup uncertainty, on ideal clocks before
the clock tree, with wires estimated from placement. Hold is not repaired
before the clock tree, so the hold column only shows where it starts. From
the ``l4-grt`` rows on, clocks are propagated through the built tree and
timing is on global routes after repair, and overflow counts the gcell edges
over capacity in the route check. The
``l4`` rows are at ``LANES`` = 4, the rows before them at eight lanes.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - grid-rails
     - placeholder (19 macros, top ports, random logic)
     - power grid failed, then placement
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 2.80
     - `Grid rails <grid_rails.rst>`_
   * - trial-synthesis
     - RTL without the VC-1 engine
     - synthesis
     - -2.94
     - -5,191
     -
     - not run
     - not run
     - 2.02
     - `Trial synthesis <trial_synthesis.rst>`_
   * - trial-place-1
     - RTL without the VC-1 engine
     - placement
     - -0.92
     - -62.2
     - -0.68
     - not run
     - not run
     - 2.43
     - `Lane-pair regions <region_density.rst>`_
   * - trial-place-2
     - RTL without the VC-1 engine
     - placement
     - -1.44
     - -14.5
     - -0.68
     - not run
     - not run
     - 2.43
     - `Lane-pair regions <region_density.rst>`_
   * - trial-place-3
     - RTL without the VC-1 engine
     - placement
     - -0.15
     - -0.50
     - -0.67
     - not run
     - not run
     - 2.43
     - `Platform views <platform_views.rst>`_
   * - full-1
     - full RTL, 213,032 cells
     - placement
     - -1.79
     - -216.3
     - -0.67
     - not run
     - not run
     - 3.42
     - `Lane-pair regions <region_density.rst>`_
   * - full-2
     - full RTL, 213,032 cells
     - placement
     - -1.06
     - -114.6
     - -0.67
     - not run
     - not run
     - 3.41
     - `Placement timing <placement_timing.rst>`_
   * - full-3
     - full RTL, 213,648 cells
     - placement
     - -1.75
     - -2,094.5
     - -0.67
     - not run
     - not run
     - 3.40
     - `Placement timing <placement_timing.rst>`_
   * - full-4
     - full RTL, 215,564 cells
     - placement
     - -1.76
     - -307.2
     - -0.68
     - not run
     - not run
     - 3.44
     - `Placement timing <placement_timing.rst>`_
   * - l4-place-1
     - ``LANES`` = 4, RTL before the timing fixes
     - placement, no setup repair
     - -0.77
     - -59.7
     - -0.67
     - not run
     - not run
     - 1.82
     - `Placed timing at four lanes <placement_lanes4.rst>`_
   * - l4-place-2
     - ``LANES`` = 4, RTL before the timing fixes
     - placement failed in setup repair
     -
     -
     -
     - not run
     - not run
     -
     - `Placed timing at four lanes <placement_lanes4.rst>`_
   * - l4-place-3
     - ``LANES`` = 4, RTL before the timing fixes
     - placement
     - 0.30
     - 0
     - -0.67
     - not run
     - not run
     - 1.83
     - `Placed timing at four lanes <placement_lanes4.rst>`_
   * - l4-place-4
     - ``LANES`` = 4, RTL before the timing fixes
     - placement
     - -2.57
     - not read
     - -0.67
     - not run
     - not run
     - 1.86
     - `Placed timing at four lanes <placement_lanes4.rst>`_
   * - l4-place-5
     - ``LANES`` = 4, 111,326 cells, idle register and crossbar slots
     - placement
     - 0.32
     - 0
     - -0.66
     - not run
     - not run
     - 1.84
     - `Placed timing at four lanes <placement_lanes4.rst>`_
   * - l4-flow-6
     - ``LANES`` = 4, 112,223 cells, scan inputs timed
     - placement and checks
     - 0.30
     - 0
     - -0.67
     - not run
     - not run
     - 1.82
     - `Floorplan at four lanes <floorplan_lanes4.rst>`_, `Flow checks <flow_checks.rst>`_
   * - l4-flow-7
     - ``LANES`` = 4, 112,099 cells
     - placement and early sign-off
     - 0.11
     - 0
     - -0.67
     - not run
     - not run
     - 1.81
     - `Placed timing at four lanes <placement_lanes4.rst>`_
   * - l4-flow-8
     - ``LANES`` = 4, 111,955 cells
     - placement and checks
     - -0.09
     - -0.09
     - -0.66
     - not run
     - not run
     - not read
     - `Placed timing at four lanes <placement_lanes4.rst>`_
   * - l4-flow-9
     - ``LANES`` = 4, 111,955 cells, SRAM read registers fixed
     - placement and checks
     - 0.03
     - 0
     - -0.66
     - not run
     - not run
     - not read
     - `Placed timing at four lanes <placement_lanes4.rst>`_
   * - l4-flow-10
     - ``LANES`` = 4, 111,955 cells, read registers packed by pin
     - placement, checks and early sign-off
     - 0.12
     - 0
     - -0.66
     - not run
     - not run
     - 1.82
     - `Placed timing at four lanes <placement_lanes4.rst>`_
   * - l4-grt-1
     - commit 7f662df, 111,507 cells, shift groups balanced, 16 chains
     - clock tree, global route failed on overflow
     - 0.30 (clock tree)
     - 0
     - 0.10
     - 93,622 edges (Metal5 via walls)
     - 446,295 (trial detailed route, first pass)
     - 1.85
     - `Global route congestion <route_congestion.rst>`_
   * - l4-grt-2
     - commit a2637c1, 111,507 cells, rails joined to TopMetal1 only
     - global route with repair, route check
     - -1.66
     - -171.3
     - 0.13
     - 9,290 edges (24,335 tracks)
     - not run
     - 1.85
     - `Global route congestion <route_congestion.rst>`_
   * - l4-grt-3
     - as l4-grt-2, TopMetal1 pairs 40 um apart
     - global route with repair, route check
     - -8.78
     - -10,820
     - 0.00
     - 16,989 edges (46,587 tracks)
     - not run
     - not read
     - `Global route congestion <route_congestion.rst>`_
   * - l4-grt-4
     - commit 8bb12f3, as l4-grt-2
     - global route with repair, route check
     - -1.66
     - -171.3
     - 0.13
     - 9,290 edges (24,335 tracks)
     - not run
     - 1.85
     - reproduces l4-grt-2 exactly
   * - l4-grt-5
     - commit bb4c1a5, 120,501 cells, VC-1 P and B first rows parsed
     - global route with repair, route check
     - -3.83
     - -8,554
     - -0.55
     - 15,990 edges (42,716 tracks)
     - not run
     - 1.99
     - `Global route congestion <route_congestion.rst>`_
   * - l4-grt-6
     - bb4c1a5; input logic in the free FIFO rows, bank channels sized by
       their logic and held by regions through global placement
     - global route with repair
     - -3.22
     - -4,283
     - +0.10
     - 12,007 edges (6,612 before repair)
     - not run
     - 1.98
     - `Global route congestion <route_congestion.rst>`_
   * - l4-grt-7
     - as l4-grt-6, 118,683 cells with the 64-bit state handover; state
       channel sized for its wires
     - global route with repair
     - -6.01
     - -6,303
     - 0.00
     - 4,149 edges (2,167 before repair)
     - not run
     - 1.93
     - `Global route congestion <route_congestion.rst>`_
   * - l4-grt-8
     - as l4-grt-7, hold repair only on global routes
     - global route with hold repair
     - -1.62
     - -1,281
     - +0.11
     - 1,981 edges (84 short of free tracks)
     - not run
     - 1.90
     - `Global route congestion <route_congestion.rst>`_
   * - l4-route-1
     - commit be3cf8b, 118,683 cells; hold at both corners, layer
       adjustments 0.65 / 0.5 / 0.15 / 0.15, Metal2 and Metal4 closed east
       of the bank column
     - detailed route, stopped in its eighth iteration
     - -1.00 (global routes)
     - -420
     - +0.08
     - 16,864 edges (42 short of free tracks)
     - 33,078 after five iterations, 2,540 after 72 minutes
     - 1.91
     - `Global route congestion <route_congestion.rst>`_
   * - fp13, fp14
     - floorplan of 36001a3 with the crossbar, state store (and in fp13 the
       error queue wrapper) held in place through global placement
     - global route
     - -1.02, -1.09
     - -261, not read
     - +0.10, +0.10
     - 15 and 146 edges short of free tracks (42 committed)
     - not run
     - 1.91
     - `Global route congestion <route_congestion.rst>`_
   * - l4-signoff-1
     - flow of 6cd0029 through five detailed-route iterations; final stage,
       GDS and views of 144ca99; sign-off in all four modes
     - GDS, sign-off run, own checks
     - -2.11 (sign-off, func slow); -1.52 (flow, extracted)
     - -894 (flow, extracted)
     - +0.07 (func, fast)
     - 16,864 edges (global route)
     - 30,492 router, 6,738 DRC deck, 1,605 LVS shorts
     - 1.91
     - `First sign-off run <signoff_first.rst>`_
   * - l4-grt-9
     - commit 83cfac4 on the placement of b8c2b80; tree built with the lane
       regions lifted, clock muxes at the clock pins, register port tree
       balanced against group 0
     - global route with hold repair
     - -0.45
     - -81
     - +0.09
     - 19,988 edges (1,124 short of tracks)
     - not run
     - 1.94
     - `Clock trees <clock_tree.rst>`_
   * - l4-grt-scan
     - flow of b8c2b80 through global routing; shift and capture timed with
       the scan constraints of e38e6b6
     - global route, scan mode timing
     - shift +8.00, capture +3.20 (slow)
     - 0 in both
     - shift -1.20, capture -1.94 (slow)
     - not read
     - not run
     - not read
     - `Scan mode timing <scan_mode_timing.rst>`_
   * - l4-fp15
     - trial floorplan, not committed: the crossbar and the whole state
       store in one strip the height of the core
     - global route
     - -0.73
     - not read
     - +0.10
     - 1 edge short of free tracks, 16,736 tracks over 115%
     - not run
     - 1.92
     - `Global route congestion <route_congestion.rst>`_
   * - l4-fp16
     - floorplan of c34e496: state store block at the state channel's mouth,
       outline 1.33:1
     - detailed route and repair (eco stage of 091d10c)
     - -1.04 (extracted); -1.48 (sign-off slack check, func slow)
     - -419 (extracted)
     - +0.08
     - 0 edges short of free tracks, 7,847 tracks over 115%
     - 0 router violations, sign-off antenna check clean
     - 1.92
     - `Global route congestion <route_congestion.rst>`_
   * - l4-route-5
     - l4-fp16 with the clock trees of 83cfac4, the reset tree and the SRAM
       read nets kept from repair (6f67486 without its later parts)
     - detailed route and repair
     - -1.79 (extracted); -2.34 (sign-off, func slow)
     - -412 (extracted)
     - +0.06
     - 0 edges short of free tracks, 8,685 tracks over 115%
     - 0 router violations
     - 1.93
     - `Route closure <route_closure.rst>`_
   * - l4-route-6
     - l4-route-5 repaired again with every gaining round kept
     - repair on the routed database
     - +0.01 (extracted)
     - 0
     - +0.06
     - as l4-route-5
     - 7 markers left by the last route
     - 1.93
     - `Route closure <route_closure.rst>`_
   * - l4-route-7
     - l4-route-6 with the layout tool aiming every stage at sign-off timing
     - detailed route and repair
     - -2.53 (extracted, sign-off view)
     - -4,091
     - +0.01
     - not read
     - not read
     - 2.15
     - `Route closure <route_closure.rst>`_, not kept
   * - l4-route-8
     - flow of 6f67486 (setup repair on global routes, port buffers, every
       gaining round kept), with the closed strip east of the banks
     - detailed route and repair
     - +0.02 (extracted); -0.44 (sign-off, func slow)
     - 0 (extracted); -170 (sign-off)
     - +0.06
     - not read
     - 2 Metal2 spacing markers at the closed strip
     - 1.96
     - `Route closure <route_closure.rst>`_
   * - l4-signoff-2
     - flow of 732c164, closures only beside the bank macros; sign-off in
       all four modes with ``--record``
     - GDS, sign-off run, own checks
     - +0.03 (extracted); -0.36 (sign-off, func slow)
     - 0 (extracted)
     - +0.08 (extracted)
     - 0 edges short of free tracks; 19,860 edges over the adjusted capacity
     - 0 router violations
     - 1.97
     - `Route closure <route_closure.rst>`_
   * - l4-route-9
     - flow of f7e22ff with routes read as sign-off reads each corner, scan
       output budget in the layout constraints
     - repair on the routed database; sign-off slack and electrical checks
     - +0.01 (slow wires); +0.088 (sign-off, every mode)
     - 0
     - +0.05 (fast wires); -0.028 (sign-off, capture output hold)
     - not read
     - 0 router violations
     - not read
     - `Route closure <route_closure.rst>`_
   * - l4-route-10 to l4-route-12
     - 20 um TopMetal1 straps by the grid builder, test_hold stage; Metal5
       straps moved off the rails, then kept clear of the SRAM grid
     - repair on the routed database
     - -0.21, -0.67, -0.28 (slow wires)
     - not read
     - +0.05 to +0.06
     - not read
     - 9,568 report lines of TopVia1 cut shorts, then 86 and 86 markers at
       one strap beside the banks
     - not read
     - `Route closure <route_closure.rst>`_
   * - l4-route-13
     - overlapping vias to TopMetal1 taken out
     - repair on the routed database; sign-off slack and electrical
       checks; physical checks
     - -0.13 (slow wires); -0.025 (sign-off, 5 endpoints)
     - -6.4
     - +0.06; +0.064 (sign-off)
     - not read
     - 5 Metal5 spacing markers
     - not read
     - `Route closure <route_closure.rst>`_
   * - l4-route-14
     - tree buffers sized up, first Metal5 notch fill
     - repair on the routed database
     - -0.17 (slow wires)
     - -21.4
     - +0.05
     - not read
     - 10 Metal5 spacing markers
     - not read
     - `Route closure <route_closure.rst>`_
   * - l4-route-15
     - notches filled to the pad's centre (commit fad0ec3 and 69eb4e9)
     - repair on the routed database; sign-off slack, electrical and
       clocks checks; physical checks
     - +0.01 (slow wires); met (sign-off, every mode and corner)
     - 0
     - +0.07 (fast wires)
     - 18,788 edges over the adjusted capacity, none short of free tracks
     - 0
     - 1.97
     - `Route closure <route_closure.rst>`_; floorplan check failed (lane
       pair 0 at 70.0%)
   * - l4-route-16
     - lane-pair regions of equal area, input zone and read gap at 69.5%
       (commit 02dcec8)
     - GDS, views
     - -0.05 (slow wires)
     - -0.16
     - +0.06 (fast wires)
     - 19,478 edges over the adjusted capacity, none short of free tracks
     - 0
     - 1.99
     - `Route closure <route_closure.rst>`_
   * - l4-route-17
     - one port buffer for each test clock, hold repair on both corners'
       wires (commit 9905a37)
     - GDS; sign-off slack and clocks checks
     - 0.000 (slow wires); +0.088 (sign-off)
     - 0
     - +0.051 (both corners' wires)
     - 19,102 edges over the adjusted capacity, none short of free tracks
     - 0
     - 1.98
     - `Closure at four lanes <closure_l4.rst>`_
   * - l4-route-18
     - supply relief stage on the routed database (commit 45aa831)
     - GDS, views; full sign-off l4-signoff-4, SIGNOFF PASS
     - +0.010 (slow wires); +0.083 (sign-off)
     - 0
     - +0.051 (both corners' wires); +0.036 (sign-off)
     - 19,102 edges over the adjusted capacity, none short of free tracks
     - 0
     - 1.98
     - `Closure at four lanes <closure_l4.rst>`_
   * - l4-route-18, rebuilt
     - ``make signoff`` from a clean checkout of commit f426254; DEF and
       netlist identical to l4-route-18
     - GDS, views; full sign-off l4-signoff-5, SIGNOFF PASS; release bars
       (l4-release-1)
     - +0.010 (slow wires); +0.083 (sign-off)
     - 0
     - +0.051 (both corners' wires); +0.036 (sign-off)
     - 19,102 edges over the adjusted capacity, none short of free tracks
     - 0
     - 1.98
     - `Release 1.0 <release_1_0.rst>`_
   * - eco-1
     - bitplane ECO on the release 1.0 layout, no tap buffers, every start
       cell free in the repair
     - GDS
     - -0.004 (slow wires)
     - -0.01
     - +0.051 (both corners' wires)
     - not run (incremental route)
     - 0
     - 1.98
     - `Bitplane ECO <eco_bitplane.rst>`_; 1,453 start cells moved, clock
       buffers among them
   * - eco-2
     - as eco-1, every start cell locked through the repair
     - GDS
     - -0.10 (slow wires)
     - about -9.6 (the repair's last reading)
     - +0.051 (both corners' wires)
     - not run (incremental route)
     - 0
     - 1.98
     - `Bitplane ECO <eco_bitplane.rst>`_
   * - eco-3
     - tap buffers on the window bits; registers and clock cells locked
       through the repair (``make eco-layout``)
     - GDS, views; sign-off eco-q1 (slack, frozen, equiv); full sign-off
       eco-signoff-1, SIGNOFF FAIL on record alone (no recorded figures)
     - -0.010 (slow wires); +0.080 (sign-off)
     - -0.02
     - +0.051 (both corners' wires); +0.035 (sign-off)
     - not run (incremental route)
     - 0
     - 1.98
     - `Bitplane ECO <eco_bitplane.rst>`_
   * - eco-4
     - as eco-3, the repair aiming at 0.03 ns in hand
     - GDS
     - -0.03 (slow wires)
     - -0.09
     - +0.051 (both corners' wires)
     - not run (incremental route)
     - 0
     - 1.98
     - `Bitplane ECO <eco_bitplane.rst>`_
   * - bp-route-1
     - RTL of release 1.0 with the bitplane fix taken in as in the ECO's
       patch (commit 6fff274); core sized from the netlist
     - routed repair; stopped there
     - -0.27 (slow wires)
     - -44.5
     - +0.067
     - not recorded
     - not recorded
     - not recorded
     - `RTL mends after release 1.0 <rtl_mends.rst>`_
   * - bp-route-2
     - the bitplane step's skip groups decided in the mode cycle's own
       branch (commit 9ff96a9); core sized from the netlist, a die of
       2450.9 x 1852.2 um over the area limit
     - detailed route; stopped at its eighth iteration with 4,523
       violations
     - -0.91 (global routes, after repair)
     - not recorded
     - +0.08
     - 36,162 edges before repair, 830 short of free tracks
     - not run
     - not recorded
     - `RTL mends after release 1.0 <rtl_mends.rst>`_
   * - mend-place-1
     - every mend (commit 7d028e5), frozen outline
     - floorplan; stopped, lane_pair_0 at 70.0% of its region over the
       69.5% target
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.93 (expected)
     - `RTL mends after release 1.0 <rtl_mends.rst>`_
   * - mend-place-2
     - as mend-place-1, regions sized at 70%
     - placement; floorplan check failed, regions at 71.1% and 70.1%
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 1.93
     - `RTL mends after release 1.0 <rtl_mends.rst>`_
   * - mend-place-3
     - as mend-place-1 on a 2463.36 x 1810.62 um core (1.36:1), not kept
     - placement; floorplan check failed, aspect 1.361 and lane_pair_0 at
       70.1%
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 1.94
     - `RTL mends after release 1.0 <rtl_mends.rst>`_
   * - mend-route-1
     - as mend-place-2, regions checked at 72% (commit e83c29b)
     - routed repair; supply relief stopped, since its route left 1,330 violations; sign-off partial mend-partial-1 (crossings pass; slack, electrical fail)
     - -0.58 (slow wires); -1.31 (sign-off), lanes -0.48
     - -200.7
     - +0.052 (both corners' wires); +0.063 (sign-off)
     - 33,499 edges over the adjusted capacity before repair, none short of
       free tracks
     - 154
     - 1.99
     - `RTL mends after release 1.0 <rtl_mends.rst>`_
   * - mend-place-4
     - every mend; FIFO channels and free rows filled to 69.5%, regions
       checked at 70% (commit 2d5d74b)
     - placement (69.4%, 69.3%); the clock tree stage stopped on an
       inverter pair on test_clk0
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 1.94
     - `Room for the mended lanes <lane_room.rst>`_
   * - mend-route-2
     - as mend-place-4, test clock nets kept from repair at placement
       (commit 2d5d74b)
     - routed repair; stopped in its fast-corner pass for the leaner RTL
     - -0.90 after the detailed route; -0.45 in the routed repair
     - -194.6 (routed repair)
     - +0.05
     - 30,773 edges over the adjusted capacity, 2,953 short of tracks
     - 146 after the detailed route
     - 1.95
     - `Room for the mended lanes <lane_room.rst>`_
   * - mend-place-5
     - as mend-route-2, routability-driven global placement
     - global route; not kept
     - -0.54
     - -54.3
     - +0.08
     - 32,393 edges, 4,606 short of tracks
     - not run
     - 1.95
     - `Room for the mended lanes <lane_room.rst>`_
   * - mend-place-6
     - as mend-route-2, FIFO free rows at 62%, arbiter strip given to the
       lanes, crossbar unfenced
     - global route; not kept (crossbar placed in the FIFO column)
     - -0.49
     - -3.02
     - +0.10
     - 30,163 edges, 3,040 short of tracks
     - not run
     - 1.98
     - `Room for the mended lanes <lane_room.rst>`_
   * - rel-grt-1
     - release 1.0 (commit f426254) run again to global routing
     - global route
     - -0.04
     - -0.05
     - +0.05
     - 27,546 edges, 39 short of tracks
     - not run
     - 1.90
     - `Room for the mended lanes <lane_room.rst>`_
   * - rel-grt-2
     - RTL of release 1.0 on the floorplan of mend-route-2
     - global route
     - -0.13
     - -0.21
     - +0.09
     - 29,347 edges, 2,131 short of tracks
     - not run
     - 1.89
     - `Room for the mended lanes <lane_room.rst>`_
   * - mend-place-7
     - leaner bitplane step (commit 5435573) on the floorplan of
       mend-route-2
     - global route
     - -0.35 (one clock gate enable; -0.015 on the rest)
     - -0.38
     - +0.10
     - 27,663 edges, 2,326 short of tracks
     - not run
     - 1.92
     - `Room for the mended lanes <lane_room.rst>`_
   * - mend-place-8
     - as mend-place-7, FIFO channels at 62%
     - global route; not kept (a region at 69.9%)
     - -0.15
     - -5.25
     - +0.07
     - 29,253 edges, 2,469 short of tracks
     - not run
     - 1.94
     - `Room for the mended lanes <lane_room.rst>`_
   * - mend-route-3
     - as mend-place-7, every detailed route bounded at eight iterations
       (commit 9f2471c)
     - GDS, views; sign-off partial runs mend-partial-2 (routed repair) and
       mend-partial-3 (final), full sign-off mend-signoff-1
     - -0.13 (slow wires); -0.046 (sign-off, lanes 1 and 2)
     - -9.75
     - +0.08 (fast wires); +0.043 (sign-off)
     - 27,663 edges over the adjusted capacity, 2,326 short of tracks
     - 0 (detailed route clean at its sixth iteration, 1,019 s)
     - 1.98
     - `Room for the mended lanes <lane_room.rst>`_
   * - mend-probe-1
     - mend-route-3's final database; four late nets that went round laid
       again under a length limit, then the routed repair (a probe)
     - routed repair
     - -0.12 (slow wires)
     - -4.11
     - not judged
     - as mend-route-3
     - 0
     - 1.98
     - `Closing the mended layout <mend_closure.rst>`_
   * - mend-route-4
     - mend-route-3 from its detailed route: clock buffers on over 800 um
       sized up, supply relief toward feeding strap pairs only
     - final; sign-off partial mend-partial-4 (slack, clocks)
     - -0.17 (slow wires); -0.076 (sign-off)
     - -15.56
     - +0.08 (fast wires); +0.045 (sign-off)
     - as mend-route-3
     - 0
     - 1.98
     - `Closing the mended layout <mend_closure.rst>`_
   * - mend-route-5
     - as mend-route-4, late nets over twice their reach laid again (7)
     - final; sign-off partial mend-partial-5 (slack, clocks)
     - -0.09 (slow wires); -0.012 (sign-off)
     - -1.14
     - +0.08 (fast wires); +0.044 (sign-off)
     - as mend-route-3
     - 0
     - 1.98
     - `Closing the mended layout <mend_closure.rst>`_
   * - mend-route-6
     - as mend-route-5 with a second pass of late nets (2 more)
     - final; sign-off partial mend-partial-6 (slack)
     - -0.09 (slow wires); -0.013 (sign-off)
     - -1.04
     - +0.08 (fast wires); +0.044 (sign-off)
     - as mend-route-3
     - 0
     - 1.98
     - `Closing the mended layout <mend_closure.rst>`_
   * - mend-route-7
     - as mend-route-5 at 1.6 times the reach (11 nets) (commit bb186b0)
     - GDS, views; sign-off partial mend-partial-7 (slack), full sign-off
       mend-signoff-2
     - -0.06 (slow wires); +0.034 (sign-off)
     - -0.68
     - +0.07 (fast wires); +0.044 (sign-off)
     - as mend-route-3
     - 0
     - 1.99
     - `Closing the mended layout <mend_closure.rst>`_

The synthesis row gives the estimate of synthesis itself, with ideal clocks
and wires by fanout. From l4-place-3 on, placement repairs setup.
