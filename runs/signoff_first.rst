First sign-off run in every mode (l4-signoff-1)
===============================================

The first run of the sign-off command on a routed layout with GDS, in all
four modes (func, mbist, shift and capture), with the project's own checks
on the same layout.

Layout
------

* Flow of commit 6cd0029 through detailed routing: the global route of run
  l4-route-2, routed in detail for five iterations (end iteration 4), 33,078
  router violations left.
* Final stage, GDS and the slow-corner views of commit 144ca99, which
  extracts the route for timing through the extraction hook (the common
  extraction refuses a route with shorts, RCX-0577, 10,669 faults).
* Sign-off configuration of commit 36001a3, run with ``-j 6``; 2 hours 8
  minutes.

The route is far from clean, so the layout-level results below describe this
first pass and not the design: most of them come from the router's
violations. The picture in the README (``runs/layout.png``, written by
``make picture`` with ``scripts/layout_picture.py``) is drawn from this GDS.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL orthoclase_sed (not signed off): 19 passed; failed: rtl,
   structure, crossings, routing, antenna, drc, lvs, slack, clocks,
   electrical, record; open: goals; not applicable: frozen, levels, faults

Passed: lock, rebuilt, design, size, placement, bench, grid, coverage (95.5%
lines, 92.4% branches), macros, parasitics, corners, power (78.0 mW), ir,
exceptions, constrained, sdc, gatesim, equiv, mutants (90.0% of all, 80.0% of
control).

Misses, the report's lines, and what follows
--------------------------------------------

structure (mended, commit of this record):

.. code-block:: text

   fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1]

The register port takes byte addresses of 32-bit registers and ignores bits
1:0 (interface specification). Listed under ``[[allow]]``; a rerun of the
check alone on the same layout passes.

crossings (mended):

.. code-block:: text

   fail unlisted/func: 8107 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
   u_core_reset_sync.stage2_q (core_clk), u_core_reset_sync.stage2_q (core_clk) to
   u_reg_port.u_ack_sync.stage2_q (reg_clk), u_csr.irq (core_clk) to u_reg_port.u_irq_sync.stage1_q (reg_clk) and 6 more

The configuration listed no crossing. It now lists the three handshake and
interrupt synchronizers, the held access and read data as qualified by them,
the core reset into its synchronizer (functional and BIST modes), the core
reset into the acknowledge synchronizer, and the reset as a timed input in
capture, where the synchronizers are bypassed. A rerun of the check alone
passes (12 of 12 items).

slack:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.1064 ns (at least 0), g_lane[3].u_lane.u_window.buffer[93]$_DFF_PN0_/Q
        to g_lane[3].u_lane.u_mpeg2.event_reg[66]$_DFF_PN0_/D; 1734 of 25617 endpoints miss, by 1526 ns in all
   fail recovery/shift/slow_1p08V_125C: -11.755 ns (at least 0), core_rst_n to
        g_lane[3].u_lane.u_vc1.ctx[110]$_DFFE_PN0P_/RESET_B; 10246 of 10287 endpoints miss
   fail setup/shift/slow_1p08V_125C: -8.8755 ns (at least 0), in_tvalid to sram_clock_gate_7/GATE; 3118 of 25617 endpoints miss
   fail hold/capture/slow_1p08V_125C: -1.3421 ns (at least 0), u_reg_reset_sync.stage2_q$_DFF_PN0_/Q to
        u_core_reset_sync.stage1_q$_DFF_PN0_/SCD; 441 of 25617 endpoints miss
   fail output_hold/capture/slow_1p08V_125C: -1.7066 ns (at least 0), u_reg_port.rdata_q[10]$_DFF_PN0_/Q to reg_rdata[10]; 102 of 117 endpoints miss

The functional miss lies on the lanes' code-length loop, on wires that the
unfinished route lengthens; the flow's own timing of the same extracted route
gave -1.52 ns. Setup is met at the typical and fast corners (+1.54 and +2.14 ns), and hold in func and
mbist at all three (+0.21, +0.13 and +0.07 ns). The
shift constraints timed the raw core reset against all four staggered group
clocks; the tester holds both resets released while the chains shift, so the
shift constraints now hold them by case analysis; a rerun of the slack check
alone on the same layout then had no recovery or removal miss left (57 of
78 items passed). What remains in shift are paths from stream inputs to the
clock gates' enables (-8.88 ns to ``sram_clock_gate_7/GATE``), which scan_en
makes irrelevant by holding every gate open, and ``in_tready`` from the BIST
flag (-6.47 ns), both timed against the staggered group clocks. The scan-mode hold and
output-hold misses come from the register port's registers, which take
test_clk0 through the reg_clk tree, 1 to 2 ns shorter than the core tree
(see clocks).

clocks:

.. code-block:: text

   fail port_skew/capture/slow_1p08V_125C/test_clk: 2.1341 ns (at most 0.6), u_reg_port.hold_wdata_q[29]$_DFFE_PP_/CLK
        at 2.684, mean 4.818; 5429 of 10336 port registers over

The reg_clk tree is built on its own and is not balanced against the core
tree, which test modes put on the same test clock.

electrical:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 57 pins over; worst g_bank[3].u_map_bank._4405_/A2 3.637 ns (at most 2.507),
        rebuffer1987/X 3.569 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 47 pins over; worst rebuffer1987/X 567.9 fF (at most 300),
        u_map_crossbar.bank_req[143]$_DFFE_PN0P_/Q 530 fF (at most 300)
   fail port_buffers: 57 ports meet logic with no buffer or pad between: core_rst_n, in_tid[0], in_tid[1], in_tid[3], in_tvalid and 52 more

The crossbar sits in the state channel (route congestion record), so its
requests to bank 3 run out of the channel's mouth and round bank 2; global
routing repairs hold only, and nothing repairs slew and capacitance on the
routed wires yet. The reset distribution is a chain of about 25 repair
buffers from the core reset synchronizer (setup report, recovery group),
which is to be rebuilt as a tree.

routing, lvs, drc, antenna:

.. code-block:: text

   fail shorts: 17176 shorts: net20859 to u_scanner.seg_acc[5] on Metal2 at 5.280 369.600 um, ...   (routing)
   fail shorts: 1605 shorts: scan_in[12] [ANTENNA_28/A (1798.32, 1332.45)] with scan_in[13] ...    (lvs)
   fail rule/M2.b: 3535 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' ...                   (drc)
   fail nets: 207 nets break an antenna rule: in_tdata[0] on Metal4 at hold57085/A (ratio 205.92, at most 200.00), ...

All four follow from the router's violations after five iterations. LVS
finds no open and no device fault besides the shorts.

rtl:

.. code-block:: text

   error registers: 415 of 12242 registers' next states are undecided, with differences elsewhere
   fail macros: 15 of 2974 macro inputs differ from the RTL: u_state_store.g_ram[0].u_ram.u_macro/A_CLK, ...
   note: 14 registers of the final netlist have no partner: sram_clock_gate_1, sram_clock_gate_10, ...

The clock tree stage copies each unit's clock gate for its SRAM branch
(DR-13), with the same cell and the same GATE and CLK nets. The equiv check
of the same run, which compares the layout netlist with the synthesized one,
passes with these copies, and the project's own equivalence proof accepts
them as cloned gates; the rtl check does not pair them. The row in the
pending list starts with 'tool:'. Renaming the copies after their original
gates has not been tried.

record: ``runs/signoff.csv has no row for orthoclase_sed``. The run was not
made with ``--record``, since its layout is not the one to compare later runs
with.

goals: ``bench_es_mbps: 2328 (at least 2560)``, open as before.

The project's own checks on the same layout
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift simulation (routed netlist)
     - pass: 16 chains, longest 799, 12,229 flops, walking one and pattern
   * - Four-state reset check (routed netlist)
     - pass
   * - Hold-buffer area
     - pass: 1,378 hold cells, 14,700 um2, 0.77% of standard-cell area
   * - Idle power (bench activity)
     - pass: 4.65 mW idle against 73.7 mW full load, 6.31%
   * - Static IR drop, 10 taps per rail
     - fail: functional VDD 2.17%, VSS 1.31%; shift VDD 1.81%, VSS 1.56%
       (limit 1.6%)
   * - Clock tree, slow corner
     - fail: core insertion 3.17 ns (limit 3.0), skew 0.53 ns; shift groups
       3.15 to 4.30 ns, test_clk0 skew 1.26 ns; SRAM lead 0.54 to 1.36 ns
   * - Clock tree, typical and fast corners
     - func passes at both; shift fails at typical (test_clk0 skew 0.88 ns)

The IR and clock tree checks read extracted parasitics through the flow's
extraction hook, since the common extraction refuses this route. The sign-off
command's own IR check passed on the same layout with a drop of 0.71% (8.5 mV);
the project's check, with the bench's functional activity and the same ten
taps per rail, reads its worst drop of 26.1 mV at a clock buffer's pin in the
lane zone.
