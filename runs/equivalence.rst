Equivalence of the layout netlist
=================================

The equivalence check compares a layout netlist with the RTL. Synthesis
writes the RTL as a word-level reference, the scan outputs come off both
sides (the RTL ties them to 0, the netlist drives them from the chains), and
``scan_en`` and ``test_mode`` are held at 0. The SRAM macros are compared at
their pins, and the copies of the root clock gates that drive the SRAM clock
pins are allowed.

The check now proves in two jobs. The first proves the RTL against the
synthesized netlist, guided by the inner stages that the same synthesis run
writes (``stages/`` beside ``synth.v``). The second proves the synthesized
netlist against the layout netlist with registers paired by name, since
placement, scan stitching, the clock tree and repair keep every register
under its synthesized name. The second claim is strict (from any common
state of the paired registers), so it is stronger than the first, and the
two together prove the layout netlist against the RTL under the first
job's assumptions. CI gives the two jobs 20 minutes together, and the check
as it now stands takes about two and a half.

Runs
----

Runs 1 to 4 used the placed netlist of commit a2637c1 (stitched scan chains,
repair buffers and resized cells). Run 5 is the check as CI ran it on the
global-route netlist of commit d29227c. Runs 6 to 16 used the global-route
netlist of commit bb4c1a5 (120,501 synthesized cells, 269,882 instances with
the fillers), with stages from a second synthesis of the same RTL and script.
Every run from 6 on was limited to 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Budget (s)
     - Wall time (s)
     - Result
   * - 1
     - registers free, no reset named
     - 1,200
     - 938
     - undecided: no relation found between the registers; the checker asks
       for the resets
   * - 2
     - registers paired by name, strict
     - 1,500
     - 96
     - undecided: 3 reference registers and 17 netlist registers of the
       register port have no partner
   * - 3
     - registers free, both resets named, four cycles
     - 1,500
     - 1,488
     - undecided at the end of the budget
   * - 4
     - as 3, registers that no reset sets chosen after the reset
     - 1,800
     - 1,800
     - undecided at the end of the budget
   * - 5
     - as 3, CI
     - 1,200
     - 1,082
     - undecided
   * - 6
     - as 4, with the synthesis stages and ``golden_x: dont_care``, RTL
       against the global-route netlist in one job
     - 1,200
     - 1,191
     - undecided: 52,887 compare points not decided, 3 reference registers
       (``u_state_store.track_macro``) and the 14 SRAM clock gate copies
       without a partner
   * - 7
     - as 6, RTL against the synthesized netlist
     - 1,200
     - 152
     - proven
   * - 8
     - synthesized netlist against the global-route netlist, registers
       paired by name, strict
     - 1,200
     - 5
     - proven, 124,911 fillers dropped and 36 antenna diodes let off
   * - 9
     - jobs 7 and 8 in one call
     - 1,200
     - 135
     - proven
   * - 10
     - as 7, registers that no reset sets left to their default (not
       chosen after the reset)
     - 900
     - 176
     - proven
   * - 11
     - as 10, ``golden_x: free``
     - 600
     - 595
     - undecided: 11,417 compare points not decided, among them the root
       clock gates
   * - 12
     - the check as it now stands: job 10, then job 8
     - 1,200
     - 153
     - proven (RTL job 142 s, layout job 6 s)
   * - 13
     - as 12, with ``equivalence`` still listed as pending
     - 1,200
     - 160
     - fails as it should: proven, but the pending list still names it
   * - 14
     - as 9, one gate of the global-route netlist changed
     - 1,200
     - 282
     - layout job undecided with 79 points that differ, so the check
       passed while ``equivalence`` was listed as pending
   * - 15
     - as 12, the netlist of run 14, empty pending list
     - 1,200
     - 276
     - fails: the layout job's diagnosis names 79 points that differ
   * - 16
     - as 9, one gate of the synthesized netlist changed, empty pending
       list
     - 1,200
     - 1,196
     - fails: RTL job undecided at the end of the budget

Cause and fix
-------------

Without stages the checker had nothing to pair the 12,413 registers of the
netlist with the words of the reference, and every run ended undecided.
With the stages it proves the synthesized netlist in about two and a half
minutes, but on the layout netlist the stages name few of the nets, because
repair buffers, resized cells and scan flops stand between them. The copies
of the root clock gates that the clock tree added for the SRAM clock pins
also have no partner while registers are free, and run 6 reported::

    diagnosis: registers without partner (clock gates): candidate sram_clock_gate_1, ...
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no relation between the registers was found

The fix splits the proof at the synthesized netlist, where both questions
are easy. Synthesis now writes its stages on every run, and the synthesized
netlist stayed the same byte for byte (its SHA-256 matches that of the
netlist that the layout was built from).

Settings and why they are sound
-------------------------------

``golden_x: dont_care`` lets an x of the reference take any value. The
reference findings name two kinds of x, and the script refuses every other
kind (an undriven net, a z, a latch, a case pragma or a case equality):

- reads past the end of an array, where simulation gives x and synthesis
  may build any value (``unit_open`` in the scanner, ``ram_rdata`` and
  ``state_valid`` in the state store, ``error_count`` and ``map_count`` in
  the registers)
- the default arm of a parallel choice whose selects cover every case, such
  as that of ``req_level_q`` in the register port, which no state reaches

Registers that no reset sets are left to the checker's default and are not
chosen after the reset (run 10 proved without that). These are the hold
and read data registers of the register port and the request, read and
compare registers of the SRAM wrappers. The SRAM contents stay behind the
macro pins.

Bad inputs
----------

Run 14 changed ``u_report_tx._0795_`` of the global-route netlist from
``sg13g2_and2_2`` to ``sg13g2_or2_2``. The layout job ended undecided rather
than with a difference, because the registers behind the changed gate lost
their partners::

    diagnosis: points that differ, with registers paired by name or behaviour (79): ...
    Verdict: INCONCLUSIVE (exit 2): unmatched-registers ...

The script now counts such a diagnosis of the layout job as a difference, so
run 15 failed on it, and it does so before the pending list is read.

Run 16 changed the same gate in the synthesized netlist and gave that
netlist as both inputs, so that the RTL job meets the fault. That job found
no difference within the budget and ended undecided, so the check failed
only because the pending list did not name it.

The check of the reference findings passed on the findings of these runs
and failed on a copy with one added ``undriven`` line::

    equivalence: 1 findings of the reference would pass unchecked as don't-care

What is not checked
-------------------

- Scan is held off, so the chains and the scan outputs are left to the
  scan shift simulation.
- ``control_rule`` is off because of the six clocks, so glitches on clocks
  and resets and the clock domain crossings are not checked here.
- The 51 constant x of the reference are taken to be unreachable default
  arms. One was traced by hand (``req_level_q``), the rest were not.
- An x of a read past the end of an array can be any value in the netlist.
  Whether such a read is reached is a question for the RTL and its
  testbench.
- A changed gate of the synthesized netlist ends undecided in the RTL job
  (run 16), so a fault of synthesis fails the check only once the pending
  list no longer names it.
- The layout job needs the registers under their synthesized names. A
  layout step that renamed, merged or copied registers would leave it
  undecided.
