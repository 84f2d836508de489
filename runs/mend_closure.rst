Closing the mended layout
=========================

Run mend-route-3 left three items open after sign-off run mend-signoff-1:
setup at -0.046 ns on the lanes' code-length loop (22 endpoints), one port
register of the capture mode 3 ps over its 0.6 ns skew limit, and the
project's IR check at 1.625% on VDD in scan shift against 1.6%. The outline,
floorplan, placement, clock tree and routes up to the detailed route stay
those of mend-route-3; each run here starts from its routed database
(``route.odb``) and changes only the stages after it. The paths, nets and
rails named below were read from mend-route-3's database, its sign-off
reports and its IR check's pin voltages.

Causes found
------------

Port skew in capture
~~~~~~~~~~~~~~~~~~~~

Lane 0's slice FIFO write-port enable register (``u_port_a.en_q``) hangs on
the dispatcher's gated tree. Its leaf buffer ``clkbuf_leaf_0__1230_``
(``sg13g2_buf_4``, three registers on 62 um) took 0.50 ns in sign-off
timing, because its input net came from ``clkbuf_5_3__f__1230_``
(``sg13g2_buf_8``) in the channel above the lane's FIFO macro: that net ran
1,832 um, east to the FIFO column's edge, west to the input zone and back,
round the macro between the two channels. The tree builder clusters by
distance, and the trunk layers give vertical wires no way across a macro.
Timing of mend-route-3 in OpenSTA, the timer that sign-off runs, with
sign-off's slow parasitics, put the register 0.060 ns earlier with the driver sized to
``sg13g2_buf_16`` and 0.113 ns earlier with the leaf also sized to
``sg13g2_buf_8`` (a probe, not a flow run). The repair stage now sizes every
clock buffer that drives more than 800 um of routed wire to
``sg13g2_buf_16``, five buffers on this layout (824 to 1,832 um), then
legalizes only those and routes their nets again.

Shift IR drop on VDD
~~~~~~~~~~~~~~~~~~~~

The 18 pins over 1.6% stood on one VDD rail at y = 774.7 um, x = 757 to
781 um, the west end of a lane row. The lanes' rows begin at 755.04 um
beside the FIFO column; the TopMetal1 pair nearest them has its VDD strap at
729 to 749 um, over the macros' edge, so these VDD rails reach their first
strap at 809 um and their west 54 um are fed from one side. The supply
relief stage had moved ``rebuffer15406`` (32.6 uW in shift) from 788.6 um
toward the middle of that pair, and the legalizer put it at 779.4 um, on
the unfed end. The stage now reckons a pair as feeding a row piece only
where both straps' centre lines cross the piece, and moves a hot cell only
toward such a pair; it reports the hot cells on a piece that no pair feeds
(none on these layouts).

Setup on the code-length loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's worst path in lane 2 ran through ``net14319``, one
``sg13g2_buf_8`` driving one ``sg13g2_a221oi_1`` 316 um away over 1,584 um
of wire: the global route had taken it 540 um east and back round the
crowded west half of the lane (349 fF, 0.77 ns for the gate and wire). The
routed repair had tried new ways for such nets as a whole (179 of them) and
took them back, since the worst path got worse. Held to a length limit, and
only the nets of paths that still miss setup, they routed short and clean.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change from mend-route-3
     - Flow, slow wires: WNS, TNS (ns)
     - Sign-off setup (ns)
     - Shift IR drop (project's check)
   * - mend-probe-1
     - mend-route-3's final database; the 4 nets of missing paths over
       150 um and twice their reach laid again under a length limit, then
       the routed repair on each corner's wires (a probe)
     - -0.13, -9.75 before; -0.12, -4.11 after
     - not run
     - not run
   * - mend-route-4
     - clock buffers on over 800 um sized up; supply relief toward feeding
       pairs only
     - -0.17, -15.56
     - -0.076, 42 endpoints (mend-partial-4); the clocks check passes
     - VDD 1.372%, VSS 1.443% (113.6 mW)
   * - mend-route-5
     - as mend-route-4, then late nets over 150 um and 2.0 times their
       reach laid again (7 nets) and a last repair
     - -0.09, -1.14
     - -0.012, 4 endpoints in lane 0 (mend-partial-5); the clocks check
       passes
     - VDD 1.365%, VSS 1.428% (113.8 mW)
   * - mend-route-6
     - as mend-route-5 with a second pass (2 more nets)
     - -0.09, -1.04
     - -0.013, the same 4 endpoints (mend-partial-6)
     - not run
   * - mend-route-7
     - as mend-route-5 at 1.6 times the reach (11 nets)
     - -0.06, -0.68
     - +0.034, hold +0.044 (mend-partial-7)
     - VDD 1.382%, VSS 1.445% (113.8 mW)

The repair's own trajectory moves its result: mend-route-4 differs from
mend-route-3 only in the five clock buffers and the relief's targets, and
read 0.04 ns worse in the flow and 0.03 ns worse in sign-off. The late nets
then gained most. In mend-route-7 the eleven nets went from 234 to 1,585 um
of wire down to 145 to 875 um, and every route after them ended with no
violation. Sign-off reads the routed layouts 0.06 to 0.09 ns better than the
flow's own extraction does (mend-route-3: -0.13 against -0.046 ns, on the
same path), so the flow's reading of -0.06 ns stays listed as
``routed_slack``.

The experiments ran in build folders of their own, each from a copy of
mend-route-3's stages up to the detailed route, with the stage hashes of
placement to detailed routing written anew for the added hook file, which
those stages do not read. mend-route-7's flow is commit ``bb186b0``.

Sign-off of mend-route-7
------------------------

``make signoff SIGNOFF_ARGS=--record`` on mend-route-7 (run mend-signoff-2,
``runs/signoff_mend_signoff_2.txt``) gave SIGNOFF PASS with 30 checks
passed: setup +0.034 ns and hold +0.044 ns at worst over every mode and
corner, 35 of 35 clock items (the capture port register within its 0.6 ns),
DRC, LVS, antennas, the electrical limits, the gate-level bench runs and
equivalence. The project's own checks in the same run passed: IR drop in
shift 1.382% on VDD and 1.445% on VSS at 113.8 mW, and in the functional
workload 1.458% and 0.871% at 79.3 mW; idle power 7.30% of full load; 908
hold cells (0.52% of the cell area); core insertion 2.709 ns and skew
0.513 ns at the slow corner; the timing model within 5.1 ps of flat timing
on 92 arcs; the scan shift simulation of 16 chains and the four-state reset
check. A clean clone ran ``make ci`` in 66 minutes, beside the sign-off
run, and built a final DEF and netlist identical to these.
