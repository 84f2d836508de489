Route closure
=============

With the state store in a block at its channel's mouth (runs l4-fp16 and
later, described in the global route congestion record) the detailed route
ends clean after five iterations in about four minutes, where it had
stopped with about 900 violations after 100 minutes. The flow now goes on to
an eco stage on the routed database: the repair on extracted wires, antenna
repair on the detailed routes, a route of the changed nets to its end, and
the rows filled again. This record covers the runs that took the routed
layout towards sign-off timing.

First routed layout of the new floorplan
----------------------------------------

The sign-off slack and electrical checks on l4-fp16 gave:

.. code-block:: text

   fail recovery/func/slow_1p08V_125C: -0.86311 ns (at least 0),
        u_core_reset_sync.stage2_q$_DFF_PN0_/Q to g_bank[3].u_map_bank.record_data[136]$_DFFE_PN0P_/RESET_B;
        267 of 10287 endpoints miss
   fail setup/func/slow_1p08V_125C: -1.4842 ns (at least 0),
        g_lane[3].u_lane.u_window.buffer[92]$_DFF_PN0_/Q to g_lane[3].u_lane.u_mpeg2.event_reg[71]$_DFF_PN0_/D
   fail capacitance/func/slow_1p08V_125C: 30 pins over;
        worst u_state_store.g_ram[0].u_ram.u_macro/A_DOUT[19] 113.4 fF (at most 64)

The reset path ran through 38 buffers in series (``load_slew*``,
``rebuffer*``, ``fanout*``) from the reset synchronizer at the south edge to
bank 3 at the north-east corner, 7.4 ns of buffers. Repair had grown the
reset net into chains while mending slew and setup on its branches. The
SRAM read nets had a repair buffer between the macro pin and its anchored
read register, and the legalizer had moved the buffers of the state macro
up to 300 um west, past the macro outputs' 64 fF limit.

Placement now takes the buffers off every net that reaches 500 or more
reset pins through buffers alone, and builds a tree for it by halving its
loads by place: fanout 8 at the leaves and 4 above, 2,048 buffers in six
levels and a root buffer for the two reset nets of the core. The tree's nets
are kept from later buffering, and repair may still resize its cells. The
SRAM output nets are kept from repair too. On the next layout (l4-route-5)
the recovery miss was gone and the electrical check was down to 4 slew and
4 capacitance pins, all on crossbar and bank nets, plus 78 ports without a
buffer.

Repair on the routed database
-----------------------------

The repair on extracted wires kept only its first round on l4-route-5 and
left setup at -1.79 ns; each later round was taken back because the total
slack came out a little worse. With every gaining round kept and the extra
rounds allowed (l4-route-6), the same layout went to +0.01 ns with no
failing endpoint. The worst paths had been weak cells on long lane wires:

.. code-block:: text

     5    0.280    1.795    1.391    5.184 ^ g_lane[3].u_lane._19930_/Y (sg13g2_nor2_2)
     1    0.115    1.475    1.177   11.045 ^ g_lane[3].u_lane._22800_/Y (sg13g2_xnor2_1)

A trial with the layout tool aiming every stage at the sign-off timer's view
(l4-route-7) read -2.53 ns and 4,091 ns of total slack after the same
repair, with 11% more cell area, and was not kept. Setup repair on global
routes came back once the reset could no longer be rebuilt there: on
l4-route-8 global routes read -0.20 ns (-1.51 before), and the routed repair
closed at +0.02 ns.

The flow's extracted timing reads better than sign-off's. On l4-route-8 the
sign-off slack check gave -0.44 ns at the slow corner where the flow gave
+0.02:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.44236 ns (at least 0),
        u_csr.stream_enable[2]$_DFFE_PN0P_/Q to sram_clock_gate_2/GATE; 990 of 25617 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -0.66975 ns (at least 0),
        u_report_tx.rpt_tdata[32]$_DFFE_PN0P_/Q to scan_out[3]

The worst paths are now the enables of the SRAM clock gate copies, which
stand at the macros' clock pins about 1 ns ahead of the registers, fed from
the registers in the input zone across the die.

The last layout of l4-route-8 also had two Metal2 spacing markers against
the strip east of the bank column that Metal2 and Metal4 are closed on. The
strip now covers only the rows beside the bank and state macros, so that the
channels' own wires at the core edge keep their spacing; the route of
l4-signoff-2 ends with no marker.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup on global routes (ns)
     - Setup after the routed repair (ns)
     - Sign-off func setup, slow (ns)
   * - l4-fp16
     - state store block, routed repair of 091d10c
     - -0.75
     - -1.04
     - -1.48, with recovery -0.86
   * - l4-route-5
     - clock trees of 83cfac4, reset tree, SRAM read nets kept
     - -1.51
     - -1.79
     - -2.34, no recovery miss
   * - l4-route-6
     - every gaining repair round kept
     - -1.51
     - +0.01
     - not run
   * - l4-route-8
     - setup repair on global routes, port buffers
     - -0.20
     - +0.02
     - -0.44
   * - l4-signoff-2
     - closures beside the bank macros only (732c164)
     - -0.23
     - +0.03
     - -0.36, output setup -0.21 (runs/signoff_l4_2.txt)

The difference to sign-off found in these runs is explained in the next
section; the repair margin trial of 0.5 ns was dropped for it.

Extraction as sign-off reads it
-------------------------------

The difference between the flow's extracted timing and sign-off's had two
causes, found by timing the routed layout of l4-signoff-2 (rebuilt from
commit ``f7e22ff``, which gave the same -0.358 ns at sign-off) in the layout
tool with each change alone:

- Via resistance. The platform's wire values (``setRC.tcl``), which the
  estimates before routing use, write 2 milliohm into the database for every
  via; extraction takes the via resistance from there. Sign-off takes the
  technology LEF's values, 20 ohm a cut on Via1 to Via4. With the LEF's vias
  the flow read -0.03 ns where it had read +0.03 ns.
- Capacitance. Sign-off's parasitics of the slow corner carry a capacitance
  unit of 1.12 pF, those of the fast corner 0.88 pF, and the typical corner's
  1.0: the same extraction, scaled by corner. With the LEF's vias and 1.12
  times the capacitance the flow read -0.41 ns against sign-off's -0.36 ns.

Every stage that extracts (detailed route, eco, the new test_hold stage,
final, views and the project's physical checks) now sets the LEF's via
resistances and reads the routes through a copy of the platform's rules with
the corner's capacitance (``flow/corner_rules.py``, written into the build
folder at run time): the slow corner's for setup and the electrical limits,
the fast corner's for hold, and each view's own. The routed repair then aims
at what sign-off reads.

On the first layout repaired so (l4-route-9) the repair closed at +0.01 ns
on the slow corner's wires, and sign-off's slack and electrical checks gave
+0.088 ns of setup in every mode and no pin over a limit. The one new miss
was hold in scan capture at the fast corner:

.. code-block:: text

   fail output_hold/capture/fast_1p32V_m40C: -0.027989 ns (at least 0),
        u_reg_port.rdata_q[12]$_DFF_PN0_/Q to reg_rdata[12]; 34 of 117 endpoints miss
   fail hold/capture/fast_1p32V_m40C: -0.016496 ns (at least 0),
        g_lane[0].u_slice_fifo.read_pointer[3]$_DFFE_PN0P_/Q to g_lane[0].u_slice_fifo.wr_free[4]$_DFF_PN1_/D

In capture every register runs on ``test_clk``, and the port budgets count
from its mean arrival over all registers. The register port's tree has no
unit clock gate and no group test clock mux in its path, so its registers
switch 0.16 ns before that mean. The layout constraints time the functional
clocks and could not show it. A ``test_hold`` stage after ``eco`` now reads
the capture constraints and repairs hold on the fast corner's wires; on the
next layouts sign-off hold was +0.064 ns in every mode.

Grid and clock tree on the routed layouts
-----------------------------------------

The project's IR drop check still failed on l4-route-9 (6 um TopMetal1
straps), so the straps went to 20 um (the plan's power grid section has the
trial on one layout). Built by the grid builder at that width, they brought
three kinds of router markers, one run each:

- l4-route-10: 9,568 lines of TopVia1 cut shorts. The core's Metal5 straps
  lay on rails of their own net, and their via to a 20 um strap overlapped
  the rail's via stack. The straps now run along the middle of a row.
- l4-route-11 and l4-route-12: 86 markers at the one VDD strap that reaches
  over the halo of bank 0 and bank 1. The grid builder draws the SRAM grid's
  Metal5 straps out to that strap's edge, where they shorted the core's
  Metal5 straps and overlapped rail stacks. The core's straps now keep 1 um
  from every SRAM grid strap, and the smaller of two overlapping vias to
  TopMetal1 is taken out.
- l4-route-13 and l4-route-14: 5, then 10 Metal5 spacing markers where an
  SRAM grid strap passes a rail stack's Metal5 pad. The gap is now filled
  from the strap to the pad's centre (a first fill that ended at the via's
  box, which also holds the Metal4 enclosure, left the gaps open).

l4-route-15 and l4-route-16 route clean. The project's IR drop check on
l4-route-15 gives 1.20% (VDD) and 1.13% (VSS) in the functional workload and
1.28% and 1.36% in shift; l4-route-16's figures are in the physical checks
document.

The clock tree check of l4-route-13, on the wires as sign-off reads them,
failed at the slow corner: core insertion 3.148 ns and skew 0.951 ns. The
late registers were lane 1's window buffer, behind one tree buffer:

.. code-block:: text

     2    0.192    0.614    0.547    1.883 ^ clkbuf_leaf_1__1247_/X (sg13g2_buf_2)
     1    0.020    0.152    0.421    2.304 ^ g_lane[1].u_lane_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)

The clock tree stage now sizes up every tree buffer whose edge is over
0.15 ns on estimated wires (this one read 0.27 ns there; the next highest
0.17 ns was already the largest buffer). On l4-route-15 the check passes at
every corner: core insertion 2.804 ns and skew 0.609 ns at the slow corner.

Runs of the routed repair
-------------------------

The routed repair works in a crowded lane zone, and its result moved from
run to run with small changes of the grid, by up to 0.7 ns. In every miss the
worst paths ran from a lane's window buffer to its VC-1 context or MPEG-2
event register, through one or two weak cells on nets that the detailed
route had taken round (one of 961 um on loads 444 um apart). The repair
takes back changes whose nets it cannot route again ("Round these, 2363
cell(s) are put back as they were").

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup on global routes (ns)
     - Setup on slow wires after detailed route (ns)
     - Setup after the routed repair (ns)
     - Sign-off, slow setup (ns)
   * - l4-route-9
     - extraction as sign-off, scan output budget (6 um straps)
     - -0.83
     - -1.04
     - +0.01
     - +0.088; capture hold -0.028
   * - l4-route-10
     - 20 um straps by the grid builder, test_hold stage
     - +0.08
     - not read
     - -0.21 (three rounds)
     - not run
   * - l4-route-11
     - Metal5 straps in the middle of a row, eight rounds
     - +0.10
     - -0.74
     - -0.67
     - not run
   * - l4-route-12
     - Metal5 straps clear of the SRAM grid straps
     - -0.03
     - not read
     - -0.28
     - not run
   * - l4-route-13
     - overlapping vias taken out
     - -0.38
     - -1.28
     - -0.13
     - -0.025 (5 endpoints); hold +0.064
   * - l4-route-14
     - tree buffers sized up, first notch fill
     - +0.09
     - -0.82
     - -0.17
     - not run
   * - l4-route-15
     - notches filled to the pad's centre
     - +0.01
     - not read
     - +0.004
     - met in every mode and corner
   * - l4-route-16
     - lane-pair regions of equal area, input zone and read gap at 69.5%
     - +0.07
     - -0.64
     - -0.05
     - +0.023 (functional, slow), met in every mode; capture hold -0.012 at the slow corner (l4-signoff-3)

Trials that were not kept, each in a build folder of its own:

- Estimates before routing at the sign-off corners (the platform's wire
  values with the corner's capacitance and the LEF's vias at placement,
  clock tree and global route): after the repair and reroute on global
  routes the two layouts read -0.00 and -1.14 ns, the detailed route read
  -0.85 and -2.61 ns, and the routed repair was at -1.19 ns on both when it
  was stopped.
- A setup margin of 0.4 ns for the repair on global routes: the repair ended
  at +0.20 ns, 0.2 ns short of its aim, the reroute after it took that back
  (-0.37 ns, as -0.38 ns without the margin), and the routed repair was at -1.44 ns after two
  rounds when it was stopped.
- Repairs that may spend 10% of area for 1% of the period (8 times the
  layout tool's default): the routed repair ended at -0.55 ns.
- The layout tool's own rework of a routed clock tree for useful skew of
  0.3 ns on l4-route-13: its one round read -0.143 ns and was taken back.

l4-route-15 failed the floorplan check (lane pair 0 at 70.0% at placement,
limit 70%), and a rerun with the regions split by area put the other pair at
70.2%: repair at placement moves the lanes' cell area by about 1% from run to
run. l4-route-16 gives the lanes 9 um more width (the plan's floorplan
section) and places them at 68.4% and 69.4%.

Open in these runs: the lane zone's crowding, which makes the routed
repair's result depend on small changes elsewhere.
