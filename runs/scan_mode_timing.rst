Scan mode timing on global routes (l4-grt-scan)
===============================================

The first sign-off run (l4-signoff-1) missed setup in shift by up to
8.88 ns, at the root clock gates' enables and at ``in_tready``. Its layout
is gone, so the scan modes were timed again on the global-route database of
the current flow (``make grt`` from the committed placement, ``grt.odb``),
with the committed constraints, in the layout tool, one corner a session,
with parasitics from the global routes and propagated clocks. The sign-off
command's slack check refuses that layout as a DEF ("extraction found no
routed net"), so its early run stood in for the constraint checks (lock,
sdc, constrained and exceptions in every mode, on the same DEF).

What shift times
----------------

In shift, each group's flops are clocked by their own test clock, 5 ns
after the group before. Every path between groups is therefore timed in a
window of 5, 10 or 15 ns instead of 20. Of the 3,059 setup misses at the
slow corner, 3,038 were at the functional ``D`` inputs of scan flops, mostly
between groups, 20 at the ``GATE`` inputs of the root clock gates and their
SRAM copies, and one at ``in_tready``:

.. code-block:: text

   in_tvalid (test_clk0) to sram_clock_gate_5/GATE (test_clk1)            -8.41
   bist_active_q (test_clk3) to in_tready (output on test_clk0)             -6.67
   lane 2 error_count[1] (test_clk2) to lane 3 ctx[109]/D (test_clk3)       -3.58
   rpt_tready (input on test_clk2) to rpt_tdata[26]/D (test_clk0)           -2.88

While ``scan_en`` is high, every scan flop loads ``SCD`` and every root
clock gate passes its clock, so neither ``D`` nor ``GATE`` reaches any state.
The Liberty checks both against ``CLK`` with no condition on ``SCE``, so the
timer kept them. The shift constraints now disable those two checks on the
scan flop and clock gate cells. The scan enable proof (scan shift checks)
shows from the cells' Liberty functions that ``SCE`` at 1 makes both inputs
irrelevant, and from the netlist that every ``SCE`` pin follows ``scan_en``
through buffers. The scan shift simulation now drives every functional input
at random while the chains shift, and all 16 chains still pass.

A false path to ``D`` and ``GATE`` for setup alone was tried first. The
early run then failed ``constrained``, because paths between the group
clocks were left with no bound, so the checks are disabled instead.

``in_tready`` depends on the BIST flag, which shifts on test_clk3, 15 ns
into the cycle, so it can never meet a strobe 9 ns before the next test_clk0
edge. The tester compares only the chain outputs during shift, and that
crossing is bounded to one test clock period. The path from ``ready_q`` in
group 0 keeps the 9 ns budget.

The report port was referred to test_clk2, although the error queue and the
report formatter run on the report clock gate of group 0. It is now timed
against test_clk0 like the other functional ports.

Results
-------

Worst slack in ns, with the number of endpoints that miss:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - shift, slow
     - -8.41 (3,059)
     - +8.00 (0)
     - -1.20 (123)
     - -1.20 (51)
   * - shift, fast
     - -6.50 (162)
     - +9.45 (0)
     - -0.79 (251)
     - -0.79 (51)
   * - capture, slow
     - +3.20 (0)
     - unchanged
     - -1.94 (432)
     - unchanged
   * - capture, fast
     - +7.48 (0)
     - unchanged
     - -0.88 (641)
     - unchanged

The worst shift setup path left is a chain end into ``scan_out[2]``. Scan
input and output paths, chain links into ``SCD`` and the SRAM pins stay timed
in shift, and capture is unchanged. The early run passes lock, sdc,
constrained and exceptions in all four modes, and the sign-off crossings
check passes on the same layout.

Misses that remain
------------------

The 51 shift hold misses are 17 chain links and 34 register port outputs,
all launched or captured by the register port's registers, which the reg_clk
tree clocks 1 to 2 ns early when test_clk0 drives it (``reg_rst_n``
synchronizer into ``u_core_reset_sync.stage1_q``, -1.20 ns). The shift hold
misses at ``D`` that the same tree caused (72 at the slow corner) are no
longer counted in shift, since ``D`` is not checked there, and the same
register pairs stay timed in capture.

Capture has hold misses of another cause as well. Of 432 endpoints at the
slow corner, 123 involve the register port; the other 309 (worst -0.85 ns,
``u_error_queue`` arbiter into lane 2's ``error_count[0]``) lie between
shift groups. In capture all four groups take test_clk0, groups 1 to 3
through their test clock mux, and their registers see the edge 0.5 to 2 ns
after group 0's at the slow corner (3.9 to 5.6 ns against 2.9 to 3.5 ns, on
the first flops of the chains and on the worst path's ends), while in the
functional mode the same registers lie within 2.8 to 3.6 ns. Hold was
repaired on the core clock only. At the fast corner the counts are 252 and
389 (worst -0.52 ns). These are real capture-mode misses, for the clock tree or
a hold repair in capture mode, and are listed in the pending list.

Not checked
-----------

Nothing was timed on a detailed route or with extracted parasitics. The
``scan_en`` tree is held constant by case analysis in both scan modes, so its
arrival at the ``SCE`` pins against the tester's dead cycle between shift and
capture is bounded only by the core period in the layout flow's constraints.
