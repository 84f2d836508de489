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

Not done in these runs: a repair margin on the routed database that would
cover the difference to sign-off (a trial with 0.5 ns was started and not
finished), and a register stage on the SRAM clock gate enables.
