Physical checks
===============

Four targets of the specification are not measured by the sign-off command:
the static IR drop at shift power, the idle standard-cell power against full
load, the area of the hold buffers, and the insertion delay, skew and SRAM
lead of the clock tree. The project's own scripts measure them on the latest
layout database, in sessions of the layout tool with three threads. Each
script prints its figures as it runs, writes a report to ``build/pwr/``, and
exits non-zero when a figure misses its limit or when it cannot measure.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - Make target
     - Script
     - Limit
     - Report
   * - ``idle-power``
     - ``scripts/idle_power.sh``
     - idle at most 15% of full load, 90% of the flops paired with the
       testbench
     - ``idle_power.rpt``
   * - ``ir-drop``
     - ``scripts/power/ir_check.sh``
     - 1.6% per rail (``ir_drop_pct`` of the sign-off configuration)
     - ``ir_func.rpt``, ``ir_shift.rpt``, maps ``ir_MODE_NET.png``
   * - ``hold-area``
     - ``scripts/hold_area.tcl``
     - under 2% of the standard-cell area
     - ``hold_area.rpt``
   * - ``clock-tree``
     - ``scripts/clock_tree_check.sh``
     - core domain: insertion delay 3.0 ns and skew 0.7 ns; each shift group:
       skew 0.7 ns
     - ``clock_CORNER_MODE.rpt``

The scripts take ``final.odb`` when it exists, else ``route.odb``,
``cts.odb`` or ``place.odb``. You can name another database with
``CHECK_DB=path`` on the make command line. Run ``idle-power`` before
``ir-drop``, because the functional IR case takes its activity from the
workload trace that ``idle-power`` leaves behind. Without that trace the
functional case falls back to the timer's default activity and says so.

Routed databases are extracted with the platform's rules. Earlier ones are
timed and priced with wires estimated from placement.

Static IR drop
--------------

The drop is solved for VDD and VSS from exactly the feed points that
sign-off is given: the five TopMetal1 taps of each rail on the north edge
and the five on the south edge, read from ``supply_taps.toml``. The script
checks that there are five taps per rail on each edge and that each one lies
on a TopMetal1 wire or pin of its own net, so a tap file that no longer
matches the database fails. Power and drop are taken at the typical corner
(1.20 V), as sign-off does, and the worst drop is read from the voltage of
every cell pin on the rail.

In shift mode (``constraints/shift.sdc``, ``test_mode`` and ``scan_en``
high, four 50 MHz test clocks) every flop output toggles on half of the
shift cycles, and its fanout follows by propagation. Every clock gate is
held open, because ``scan_en`` forces them. The SRAMs stay deselected,
because each wrapper holds the macro's enables low while ``scan_en`` is
high, so the check sets those pins still and no macro access is counted.
The address, data and mask pins follow the wrapper's scan flops and are
priced with that activity. The functional case uses
``constraints/func.sdc`` with the workload's activity. Sign-off judges the
functional case on its own, so the functional figure here serves the maps.

The limit is 2% at 1.25 times the measured power, so 1.6% at the measured
power. Because the drop is static, the 5 ns stagger of the shift groups does
not change it.

Idle power
----------

The testbench is built from the RTL in Verilator with SAIF tracing. A
wrapper module opens the trace, so the testbench itself writes no file. Each
of the ``idle`` and ``workload`` runs is first run whole and must end in
``BENCH PASS``. Its ``FIGURE`` lines give the window (``idle_start_ns`` to
``idle_end_ns``, ``busy_start_ns`` to ``busy_end_ns``). The run is then
repeated twice, traced up to the start and up to the end of the window, and
the difference of the two traces is the activity of the window, since a run
repeats exactly.

Synthesis keeps each register's name and polarity, so every flop of the
layout is paired with its source register by name, less the suffix that
synthesis adds (``u_scanner.history_q[3]$_DFF_PN0_``). The outputs of the
instantiated clock gates and clock muxes are paired by instance name, and
the input ports by port name. The timer propagates the rest through the
logic and the clock tree, so a closed root clock gate stops its whole
subtree. The check fails when fewer than 90% of the flops are paired.

Standard-cell power is the total less the SRAMs, at the typical corner.

The gate-level version (``make idle-power-gate``) runs the same two tests
on the routed netlist, with the kit's cell models and own models of the
scan flops and the clock gate, and traces every net of the netlist over the
same windows. Every pin then takes its activity from the simulation, and
nothing is propagated by the timer. The check fails when fewer than 90% of
the pins are annotated. The simulation has no cell delays, so glitches are
not counted. On the layout of run l4-route-18 it gave 5.73 mW idle against
64.99 mW at full load (8.82%), with every one of the 504,407 pins
annotated. The workload draws less than the 75.84 mW of the propagated
activity, mostly in the combinational logic (17.5 mW against 27.4 mW). A
whole run takes about three hours, most of it in the traced workload run.

The kit's flop models take their reset through a delayed signal of their
timing checks, which the simulator leaves undriven, so the scan flops and
the clock gate use the testbench's own cell models. The check was seen to
fail on activity from the wrong netlist (0.1% of the pins annotated), on an
empty trace, on a cut trace and on a traced run that stopped early. Its
combinational figure is a lower bound, since a zero-delay two-state
simulation has neither glitches nor unknown values.

Hold buffer area
----------------

Hold repair names every cell that it inserts ``hold<N>``. The script sums
their area against the area of every standard cell other than fill, decap,
tap and antenna cells, and fails when no cell carries that name, because
hold cells could then not be told apart. It also fails on a ``hold<N>`` cell
that is neither a buffer nor a delay cell.

Clock tree
----------

Each corner (slow 1.08 V 125 C, typical, fast) and each of the functional,
shift and capture modes is timed in a session of its own, with propagated clocks and
without the 5% OCV derates, since the limits are on the tree itself. The
arrival of the rising edge is measured at the clock pin of every register,
SRAMs aside, from the edge of the clock at its port. The core domain is
every register that ``core_clk`` reaches in functional mode, and shift group
``g`` is every register that ``test_clk<g>`` reaches in shift mode.
Insertion delay is the latest arrival and skew the latest less the earliest.
The specification limits the insertion delay of the core domain and the
skew of the core domain and of each shift group. The check therefore applies
3.0 ns of insertion only to ``core_clk``, and reports the insertion of each
shift group without a limit. The register port domain (``reg_clk``) and the
capture clock (``test_clk``, every register on ``test_clk0``) are reported
without a limit.

The check fails when a register clock pin has no clock, when a domain or
group reaches no register, and when a clock net still drives more than 64
register clock pins, which means that no tree was built.

The SRAM lead is the mean arrival at the registers of the macro's own
wrapper less the arrival at the macro's clock pin. These registers launch
the macro's inputs, so the lead decides hold at the macro pins. The lead
against the mean of the whole core domain is reported beside it. The aim of
1.2 to 1.3 ns at the slow corner is marked, not enforced.

Results
-------

On the clock tree database of commit a2637c1 (111,507 synthesized cells,
12,413 flops, 10 SRAMs, TopMetal1 pairs 80 um apart), with wires estimated
from placement:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - IR drop, shift (98.9 mW)
     - VDD 1.28%, VSS 1.26%
     - 1.6%
     - pass
   * - IR drop, functional workload (73.1 mW)
     - VDD 1.59%, VSS 1.70%
     - 1.6%
     - fail (pending while that layout stood)
   * - Hold buffers
     - 94 cells, 704 um2 of 1,845,372 um2 (0.038%)
     - under 2%
     - pass
   * - Core domain, slow
     - insertion 2.699 ns, skew 0.561 ns
     - 3.0 ns, 0.7 ns
     - pass
   * - Shift groups 0 to 3, slow
     - insertion 2.764, 2.378, 2.451 and 2.401 ns, skew at most 0.549 ns
     - 3.0 ns, 0.7 ns
     - pass
   * - Core domain and shift groups, typical and fast
     - insertion at most 1.812 ns, skew at most 0.330 ns
     - 3.0 ns, 0.7 ns
     - pass
   * - SRAM lead, slow
     - 0.695 to 1.172 ns over the 15 macro clock pins
     - about 1.0 ns (aim 1.2 to 1.3 ns)
     - marked

The idle power check ran on an earlier run of the clock tree stage with
the same RTL: 4.50 of 75.34 mW, 5.97% of full load, with 12,409 of 12,413 flops paired. With
TopMetal1 pairs 40 um apart the functional drop fell to 1.07% (VDD) and
0.73% (VSS), and the shift drop to 0.88%, but the routing cost is too high
for now (see the power grid section of the plan).

On the routed layout of run l4-signoff-1 (118,673 synthesized cells, 12,229
flops, 138,609 placed cells; five detailed-route iterations with router
violations left), with parasitics extracted through the flow's extraction
hook:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - IR drop, functional workload (75.0 mW)
     - VDD 2.17%, VSS 1.31%
     - 1.6%
     - fail (pending while that layout stood)
   * - IR drop, shift (108.1 mW)
     - VDD 1.81%, VSS 1.56%
     - 1.6%
     - fail (pending while that layout stood)
   * - Hold buffers
     - 1,378 cells, 14,700 um2 of 1,912,506 um2 (0.77%)
     - under 2%
     - pass
   * - Idle power
     - 4.65 of 73.67 mW, 6.31% of full load, 12,229 of 12,229 flops paired
     - 15%
     - pass
   * - Core domain, slow
     - insertion 3.171 ns, skew 0.531 ns
     - 3.0 ns, 0.7 ns
     - fail (pending while that layout stood)
   * - Shift groups 0 to 3, slow
     - insertion 3.386, 3.507, 4.296 and 3.145 ns; skew 1.256, 0.355, 0.500
       and 0.223 ns
     - 3.0 ns, 0.7 ns
     - fail (pending while that layout stood)
   * - Core domain, typical and fast
     - insertion 2.110 and 1.478 ns, skew 0.380 and 0.304 ns
     - 3.0 ns, 0.7 ns
     - pass
   * - Shift groups, typical and fast
     - test_clk0 skew 0.884 ns (typical) and 0.664 ns (fast), the rest pass
     - 0.7 ns
     - fail at typical
   * - SRAM lead, slow
     - 0.536 to 1.361 ns over the 15 macro clock pins
     - about 1.0 ns
     - marked

The routed wires add about 0.4 ns of insertion delay to the core domain
against the clock tree database. The skew of shift group 0 comes from the
register port's 86 registers, which take test_clk0 through the reg_clk tree.

On the routed layout of run l4-route-16 (commit ``02dcec8``, the layout that
sign-off run l4-signoff-3 judged; 20 um TopMetal1 straps, 1,987,022 um2 of
standard cells), with the routes extracted as sign-off reads each corner (the
technology LEF's via resistance and the rules' capacitance scaled by 1.12 at
the slow corner, 1.0 at the typical and 0.88 at the fast):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - IR drop, functional workload (76.9 mW)
     - VDD 0.98%, VSS 0.92%
     - 1.6%
     - pass
   * - IR drop, shift (110.8 mW)
     - VDD 1.61% (5 pins around ``rebuffer14909`` at 1448.6, 465.2 um; the
       rest of the die under 1.6%), VSS 1.57%
     - 1.6%
     - fail (pending while that layout stood)
   * - Hold buffers
     - 1,037 cells, 12,316 um2 of 1,987,022 um2 (0.62%)
     - under 2%
     - pass
   * - Idle power
     - 5.65 of 75.62 mW, 7.46% of full load, 12,229 of 12,229 flops paired
     - 15%
     - pass
   * - Core domain, slow, typical and fast
     - insertion 2.718, 1.764 and 1.221 ns; skew 0.513, 0.349 and 0.257 ns
     - 3.0 ns, 0.7 ns
     - pass
   * - Shift group 0 (``test_clk0``), slow and typical
     - insertion 4.418 and 2.695 ns, skew 1.232 and 0.774 ns; latest the
       register port's registers
     - 3.0 ns, 0.7 ns
     - fail (pending while that layout stood)
   * - Shift groups 1 to 3, every corner; group 0, fast
     - insertion at most 2.788 ns, skew at most 0.495 ns
     - 3.0 ns, 0.7 ns
     - pass
   * - SRAM lead, slow
     - 0.701 to 1.289 ns over the 15 macro clock pins
     - about 1.0 ns
     - marked

In shift, ``test_clk0`` reaches its input buffer 0.96 ns after the pin at the
slow corner, and a repair buffer stands on its net ahead of the register
port's clock mux, whose output switches at 3.02 ns; the register port's
registers, behind its tree and the balancing buffer, then take the edge at up
to 4.64 ns. On the layout before (l4-route-15, the same flow with narrower
lanes) the same group gave 2.517 ns and 0.296 ns, and the IR drop in shift
1.28% (VDD) and 1.36% (VSS), and every check passed there.

The same checks on l4-route-13, whose tree still had one small buffer on a
long wire above lane 1's gate, failed at the slow corner with core insertion
3.148 ns and skew 0.951 ns; the clock tree stage now sizes such buffers up
(the plan's clocking section).

On the final database of run mend-route-3 (the mended RTL, commit
``9f2471c``; 1,980,185 um2 of standard cells), with the SRAM inputs at their
shift activity in the shift case:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - IR drop, functional workload (79.1 mW)
     - VDD 1.465%, VSS 0.873%
     - 1.6%
     - pass
   * - IR drop, shift (113.7 mW)
     - VDD 1.625% (18 pins around ``rebuffer2269`` at 769.5, 774.7 um, at
       the lanes' west edge beside the FIFO column), VSS 1.383%
     - 1.6%
     - fail (pending while that layout stood)
   * - Hold buffers
     - 906 cells, 10,544 um2 (0.53%)
     - under 2%
     - pass
   * - Idle power
     - 5.67 of 79.05 mW, 7.29% of full load, 12,256 of 12,256 flops paired
     - 15%
     - pass
   * - Core domain, slow, typical and fast
     - insertion 2.781, 1.822 and 1.262 ns; skew 0.586, 0.389 and 0.269 ns
     - 3.0 ns, 0.7 ns
     - pass
   * - Shift groups, every corner
     - insertion at most 2.931 ns, skew at most 0.528 ns
     - 3.0 ns, 0.7 ns
     - pass
   * - SRAM lead, slow
     - 0.696 to 1.279 ns over the 15 macro clock pins
     - about 1.0 ns
     - marked

The shift drop of mend-route-3 stood at the west end of a lane row, where
the rows begin beside the FIFO column and the nearest TopMetal1 pair has its
``VDD`` strap over the macros' edge: the supply relief stage had moved a
32.6 uW buffer toward that pair. The stage now moves cells only toward pairs
whose two straps cross the cell's row piece (run record *Closing the mended
layout*).

On the final database of run mend-route-7 (the mended RTL, flow of commit
``bb186b0``; 1,985,141 um2 of standard cells), with the SRAM inputs at their
shift activity in the shift case:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - IR drop, functional workload (79.3 mW)
     - VDD 1.458%, VSS 0.871%
     - 1.6%
     - pass
   * - IR drop, shift (113.8 mW)
     - VDD 1.382%, VSS 1.445% (at ``rebuffer15262``, 824.0, 779.0 um, at
       the lanes' west edge)
     - 1.6%
     - pass
   * - Hold buffers
     - 908 cells, 10,339 um2 (0.52%)
     - under 2%
     - pass
   * - Idle power
     - 5.68 of 77.86 mW, 7.30% of full load, 12,256 of 12,256 flops paired
     - 15%
     - pass
   * - Core domain, slow, typical and fast
     - insertion 2.709, 1.792 and 1.263 ns; skew 0.513, 0.358 and 0.271 ns
     - 3.0 ns, 0.7 ns
     - pass
   * - Shift groups, every corner
     - insertion at most 2.761 ns, skew at most 0.513 ns
     - 3.0 ns, 0.7 ns
     - pass
   * - SRAM lead, slow
     - 0.696 to 1.263 ns over the 15 macro clock pins
     - about 1.0 ns
     - marked

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it reported
   * - IR drop
     - tap file with one tap per rail
     - 0 north and 1 south taps per rail, VDD 13.6% and VSS 13.9% at 95.6 mW,
       exit 1
   * - Idle power
     - idle activity replaced by the workload's
     - idle at 100% of full load, exit 1
   * - Idle power
     - source names changed for the ``u_`` and ``g_lane`` units
     - 27.7% of the flops paired, exit 1
   * - Hold area
     - hold repair with a 1.5 ns margin on a copy of ``cts.odb``
     - 25,411 hold cells, 17.7% of the cell area, exit 1
   * - Hold area
     - ``floorplan.odb``, before any repair
     - no cell named as a hold cell, exit 1
   * - Clock tree
     - ``place.odb``, ideal clocks and no tree
     - insertion 31.2 ns, skew 30.6 ns, one clock net driving 1,171
       register clock pins, exit 1

Limits of these checks
----------------------

- Power and drop are computed at the typical corner only. Routed layouts
  are extracted for each corner as sign-off scales it; the figures above
  the l4-route-15 block were made with the nominal rules and the platform's
  via values at every corner.
- Logic that the bench activity does not name gets its activity by
  probability from the paired flops, so glitches are not counted.
- The shift activity is a model (half of the shift cycles at every flop), not
  a trace of shift patterns.
- Figures on databases before routing rest on wires estimated from
  placement.
