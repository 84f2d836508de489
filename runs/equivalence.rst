Equivalence of the layout netlist
=================================

The equivalence check compares a layout netlist with the RTL. Synthesis
writes the RTL as a word-level reference, the scan outputs come off both
sides (the RTL ties them to 0, the netlist drives them from the chains), and
``scan_en`` and ``test_mode`` are held at 0. The SRAM macros are compared at
their pins, and the copies of the root clock gates that drive the SRAM clock
pins are allowed. These runs used the placed netlist of commit a2637c1
(stitched scan chains, repair buffers and resized cells):

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Result
   * - 1
     - registers free, no reset named, 20-minute budget
     - undecided: no relation found between the registers; the checker asks
       for the resets
   * - 2
     - registers paired by name, strict
     - undecided: 3 reference registers and 17 netlist registers of the
       register port have no partner
   * - 3
     - registers free, both resets named, four cycles, 25-minute budget
     - undecided at the end of the budget
   * - 4
     - as 3, registers that no reset sets chosen after the reset, 30 minutes
     - undecided at the end of the budget

The same check on the global-route netlist of commit d29227c, as CI runs
it, also ended undecided (after 1,082 s); the checker suggests freeing the
reference's unknown bits (``golden_x: dont_care``) and choosing the
registers that no reset sets after the reset.

No run found a difference, and none proved equality, so the check is listed
as pending and CI runs it with a 20-minute budget, in which only an
undecided end may pass while it is listed. The synthesis run does not write
the stage hints that would let the checker pair the registers; writing them
is the next step.
