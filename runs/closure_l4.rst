Closure of the sign-off and physical misses
===========================================

Sign-off run l4-signoff-3 on the layout of l4-route-16 (commit ``02dcec8``)
failed two checks, slack and clocks, and the project's own checks missed
the clock tree and the static IR drop in shift. This record follows each
class of miss from its cause to its fix on the layouts l4-route-17 (commit
``9905a37``) and l4-route-18 (commit ``45aa831``, which adds the supply
relief stage to the flow of l4-route-17), with the attempts that were not
kept.

Test clock to the register port
--------------------------------

The register port sits on the north edge. In the test modes its clock mux
selects ``test_clk0``, which enters on the south edge. The layout
constraints treat the test clocks as plain inputs, so placement had given
``test_clk0`` a ``sg13g2_buf_1`` port buffer and repair had hung a second
buffer on its net, at (790, 310) um, between the port buffer and the mux at
(1220, 8) um. The mux output switched at 3.02 ns at the slow corner in
shift, and the register port's registers took the edge at up to 4.64 ns.
The one buffer also slowed group 0, whose registers all sat at 3.2 to
3.3 ns. Sign-off reported:

.. code-block:: text

   port_skew/shift/slow_1p08V_125C/test_clk0: 1.131 ns (at most 0.6)
   port_skew/capture/slow_1p08V_125C/test_clk: 0.911 ns (at most 0.6)
   hold/capture/slow_1p08V_125C: -0.012 ns, u_reg_port.core_rdata_q[28] to u_reg_port.rdata_q[28]

The clock tree stage now takes every buffer off the way from each test
clock pin to its muxes. It puts one port buffer beside the pin, a
``sg13g2_buf_8`` for the five mux inputs of ``test_clk0`` and a
``sg13g2_buf_4`` for the others, and keeps both nets and the buffer from
every later repair. The register port's branch was already balanced to
group 0 behind the muxes, and with both mux inputs on one short net that
balance now holds at the pin as well.

.. list-table:: Sign-off (l4-signoff-3, then the slack and clocks checks on l4-route-17) and the clock tree check
   :header-rows: 1

   * - Figure
     - l4-route-16
     - l4-route-17
     - Limit
   * - Port register skew, ``test_clk0`` in shift, slow / typical / fast
     - 1.131 / 0.685 / below 0.6 ns
     - 0.270 / 0.197 / 0.154 ns
     - 0.6 ns
   * - Port register skew, ``test_clk`` in capture, slow / typical / fast
     - 0.911 ns at the slow corner
     - 0.532 / 0.351 / 0.246 ns
     - 0.6 ns
   * - Hold in capture, worst over the corners
     - -0.012 ns (slow)
     - +0.034 ns (fast)
     - 0
   * - Shift group 0, slow corner: insertion, skew
     - 4.418, 1.232 ns
     - 2.473, 0.561 ns
     - skew 0.7 ns
   * - Shift group 0, typical: insertion, skew
     - 2.695, 0.774 ns
     - 1.627, 0.410 ns
     - skew 0.7 ns
   * - Core domain, slow: insertion, skew
     - 2.718, 0.513 ns
     - 2.809, 0.574 ns
     - 3.0, 0.7 ns

The specification limits the insertion delay of the core domain only and
the skew of the core domain and of each shift group, and the clock tree
check now applies its limits that way (see the physical checks). On
l4-route-17 sign-off's slack and clocks checks passed in every mode and
corner, with setup at +0.088 ns and hold at +0.034 ns.

Hold at both corners
--------------------

The layout tool extracts one model of the rules for all corners of its
timer, so the capture hold stage, which ran on the fast corner's wires
only, had timed the slow corner with fast wires and left the miss above.
The routed repair now runs on the slow corner's wires, then on the fast
corner's for hold, then on the slow corner's again to take back any setup
that the fast pass spent. The capture hold stage runs on the slow corner's
wires and then on the fast corner's, and each stage reports hold on both and
hands the lower figure to the route check. On l4-route-17 hold read
+0.051 ns on both corners' wires after the routed repair, and +0.051 ns
(slow) and +0.065 ns (fast) in capture. The hold buffers take 0.62% of the
standard-cell area (962 cells).

Setup and the flow's agreement with sign-off
---------------------------------------------

``scripts/timing_compare/timing_compare.tcl`` times a routed layout twice
in one session, with the mode's sign-off constraints and the slow corner's
Liberty: on the flow's own extraction, and on the parasitics that sign-off
extracted. ``timing_compare.py`` splits the 40 worst paths into launch
clock, data, capture clock and checks, and lists the stages of the worst
path that differ most. On l4-route-16 and l4-route-17:

.. list-table:: Flow extraction less sign-off parasitics, mean over the 40 worst endpoints
   :header-rows: 1

   * - Layout
     - Worst slack, flow / sign-off parasitics
     - Slack
     - Launch clock
     - Data
     - Capture clock
     - Checks
   * - l4-route-16
     - -0.072 / -0.008 ns
     - -0.053
     - +0.009
     - +0.048
     - +0.006
     - 0.000
   * - l4-route-17
     - -0.001 / +0.028 ns
     - -0.060
     - +0.006
     - +0.055
     - +0.004
     - 0.000

The clocks agree to within 17 ps and the checks exactly. The difference is
on the data paths, spread over every stage: each cell's delay with its load
reads 1 to 4% longer on the flow's extraction (worst stage 14 ps, on a
``sg13g2_nand3b_1``), so a 7 ns lane path reads about 0.1 ns later. Both
extractions use the same rules file with the technology LEF's via
resistances and the same corner scaling, and the difference comes from the
two extraction engines, the layout tool's and the one that sign-off runs.
It is a margin in the flow's favour of sign-off, so the flow was left to
read the more pessimistic figure, and the route check reads the flow's own
number. Setup is met in both readings on l4-route-17 and l4-route-18 (flow
0.000 and +0.010 ns, sign-off +0.088 ns on l4-route-17).

The worst paths are the code-length loops of the lanes, from a window
buffer register through the table decode to the window's next bits or a
VC-1 context register, with about 7.1 ns of data and 0.4 ns of setup in
7.843 ns. Lane 1's path from ``u_window.buffer[89]`` to ``u_vc1.ctx[36]``
on l4-route-16 had 36 stages, among them two inverter pairs of the repair
(``rebuffer46158``/``46159``, ``43935``/``43937``) that fan the window bits
out across the lane, and an ``sg13g2_nand3_1`` that drove 52 fF with a
0.73 ns edge (0.67 ns of delay) because it sits in the lane's crowded table
area. The repair's last rounds reported "the wires are crowded: each round
changes few cells, near by", and a round that rerouted 165 late nets on
other layers gained only 0.04 ns and was taken back. The loop itself is set
by the RTL (the plan's timing budget gives it about 6.5 ns of logic), so
the repair can only trim it.

The same endpoint is still the worst on l4-route-18 (+0.010 ns in the
flow's reading, +0.029 ns on sign-off's parasitics). Laid over the routed
DEF (``scripts/timing_compare/path_layout.py``), its data part has 39 hops
and 1,378 um of cell-to-cell distance in a lane that is about 600 um wide.
It starts at ``u_window.buffer[90]`` at (947, 620) um, runs through three
inverters of the repair that fan the window bit out, and then makes three
long hops that take 628 um between them: 173 um west to an ``and2_2`` of the
table select, 252 um south-east from a repair buffer to an ``and3_2`` at
(973, 510), and 203 um east from an inverter pair of the repair to an
``a21oi_2`` at (1228, 571), next to the context registers at x = 1288 um.
Each long hop crosses the lane's table logic, where each cell is pulled
toward the window bits and the context registers of many other paths, so
the placer has no spot for it that is short for this path alone.

The slowest stage is an ``sg13g2_nand4_1`` at (874, 688) that drives 41 fF
(108 um of Metal4 and Metal5 and its fanout) with a 0.77 ns falling edge,
0.77 ns of the path's 7.15 ns. The kit has no larger four-input NAND, so
the repair can only split its load with a buffer, which costs as much as
it gains, or restructure the gate, which it does not do. Shortening the
loop further needs this decode built otherwise, in the RTL or by keeping the
four-input NAND out of synthesis, and either change gives a new placement,
whose result swings as described below. Neither was tried.

The result still swings with the layout. With the TopMetal1 straps at a
pitch of 64 um instead of 80 (an IR drop attempt below, which changes the
rails' via stacks and so the placement) the same flow ended at -0.20 ns in
its own reading, and with the lower route adjustments as well at -0.22 ns.
This weakness stands: the lane loops have no margin that survives a change
of placement.

Static IR drop in shift
-----------------------

The rails are fed only where they cross a TopMetal1 strap pair, every
80 um. On l4-route-17 the shift drop peaked at 21.2 mV (VDD, 1.767%) on the
rail at y = 465 um, midway between the pairs at x = 1417 and 1497 um: the
drop along that rail rose from about 10 mV at each pair to 21 mV in the
middle. Pricing each cell with the shift activity showed why. The 80 by 16
um box around the peak draws 0.48 mW against 0.016 mW in a box of the same
size elsewhere in the lane zone, and five cells there draw 30 to 46 uW each
(``rebuffer14909``, ``rebuffer24778`` and ``rebuffer24819``, buf_2 cells
of the repair, an xor2 and a nor2_2 of lane 1's exclusive-or cones), against
0.9 uW for a mean cell. Flop outputs toggle at 0.5 a cycle in shift, and the
activity grows through each level of an exclusive-or tree.

The supply relief stage moves every cell that draws more than 12 uW in
shift at the slow corner and stands more than 12 um from the middle of a
pair to the pair, in its own rows, leaving clock tree cells and registers
in place, routes the moved cells' nets again and repairs timing on both
corners' wires. On l4-route-18 it moved 86 cells and rerouted 209 nets in
79 s, and the route ended clean.

.. list-table:: Static IR drop at the measured power (limit 1.6%)
   :header-rows: 1

   * - Layout
     - Functional VDD / VSS
     - Shift VDD / VSS
     - Setup, flow's reading
   * - l4-route-16
     - 0.98 / 0.92%
     - 1.613 / 1.569%
     - -0.05 ns
   * - l4-route-17
     - 0.98 / 0.93%
     - 1.767 / 1.662%
     - 0.000 ns
   * - TopMetal1 16 um at 64 um pitch (trial, not kept)
     - 1.30 / 1.20% (default activity)
     - 1.192 / 1.494%
     - -0.20 ns
   * - l4-route-18 (supply relief)
     - 0.98 / 0.93%
     - 1.471 / 1.582%
     - +0.010 ns

The narrower pitch fixed the drop too, but it changed the placement and
cost 0.2 ns of setup, so the relief on the routed database was kept. The
VSS figure of l4-route-18 (1.582%) is now set by ``u_scanner._07475_`` at
the west edge, west of the first strap pair, with little margin.

Global route convergence
------------------------

The global route of l4-route-17 and l4-route-18 ends with 19,102 gcell edges
over the capacity that the layer adjustments (0.65, 0.5, 0.15 and 0.15 on
Metal2 to Metal5) leave, though no edge is short of free tracks. To set the
adjustments from the real need, the detailed route of l4-route-16 was read
by layer: its wire pieces shorter than a gcell (7.2 um), which the global
router does not see, take 10.9% of the Metal2 tracks, 8.7% of Metal3, 3.6%
of Metal4 and 1.5% of Metal5, and all its Metal2 wiring takes 19.5%.

.. list-table:: Global route on the placement of l4-route-17
   :header-rows: 1

   * - Adjustments, Metal2 to Metal5
     - Edges over capacity
     - Setup after the repair on global routes
     - Detailed route
   * - 0.65, 0.5, 0.15, 0.15 (kept)
     - 19,102
     - -0.04 ns
     - clean, 579 to 773 s
   * - 0.45, 0.3, 0.1, 0.1
     - 4,101
     - -0.39 ns
     - not run
   * - 0.3, 0.2, 0.1, 0.1
     - 1,837
     - -0.41 ns
     - not run
   * - 0.3, 0.2, 0.1, 0.1 with the 64 um straps
     - 1,821
     - -0.22 ns after the routed repair
     - clean, 258 s

The overflow that stays at the lowest adjustments lies in two places: the
scanner's strip along the west edge (x under 100 um, y 400 to 620 um,
where 840 scanner cells stand between the pins and the first macro column)
and the lane zone (x 700 to 1100 um). Both are crowded by cell density, not
by the adjustments, so zero overflow needs a floorplan change there (a wider
input zone or a lower region density for the scanner). Lower adjustments
also cost setup on global routes, which the routed repair only partly won
back. The adjustments were not changed, and the item stays pending with the
figure of l4-route-18.

Not run or not closed
---------------------

- Zero global route overflow was not reached (above).
- The flow's result swings by about 0.2 ns with a change of placement.
- The full sign-off run on l4-route-18 (l4-signoff-4) gave SIGNOFF PASS and
  is recorded in runs/signoff.csv. The same layout, rebuilt by
  ``make signoff`` from a clean checkout, passed again as l4-signoff-5
  (`Release 1.0 <release_1_0.rst>`_).
