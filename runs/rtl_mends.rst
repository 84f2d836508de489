RTL mends after release 1.0
===========================

Verification of release 1.0 found six RTL defects, each a broken rule of the
specification, and a shift IR check that took the SRAMs as deselected while
they were not. All of them were mended in the RTL and laid out in one new
run from synthesis (mend-route-1), which replaces both the layout of release
1.0 and the bitplane ECO's layout. The bitplane fix is part of the same RTL.

Defects and tests
-----------------

Every test drives the block through its ports only, so that sign-off runs it
on the synthesized and routed netlists too, and each sits inside one of the
12 bench runs of the design description.

.. list-table::
   :header-rows: 1

   * - Defect
     - Mend
     - Test (bench run, case)
     - Before the mend
     - After
   * - One-row Norm-6 and Diff-6 bitplanes took their skip groups from the
       previous plane's mode
     - ``vc1_bitplane`` decides a tileless plane's skip groups in the mode
       cycle's own branch, from the geometry alone (proved equal to the
       ECO's patch by a SAT miter of the two modules)
     - ``test=errors_vc1``, ``bitplane_reuse``
     - 26 record mismatches in streams 2 to 5
     - pass
   * - The SRAM wrappers' request registers had no reset, so a slice FIFO's
       read port could write its power-up request over the first segment
     - ``en_q`` and ``we_q`` of every SRAM port are cleared by the core
       reset
     - ``test=bist``: a core reset right after BIST's port-B write of word
       0, 1, 2 or 3, then ``bitplane_reuse``
     - HEADER_VALUE at 0x1FFF (Verilator); lanes hung (four-state)
     - pass
   * - An MPEG-2 picture of exactly 8,192 macroblocks failed its last row
     - ``row_end``, ``finished_end``, ``earlier_end`` and ``mb_address`` of
       the tracking context hold 14 bits
     - ``test=errors_mpeg2``, ``mpeg2_full_size``
     - 5 mismatches (MB_ADDRESS 0x1FFF, macroblock 8,191 damaged)
     - pass
   * - A fault or cut in a repeated VC-1 slice header did not clear
       mb_layer
     - ``header_open`` is set once the repeated header's PTYPE is taken
       over
     - ``test=errors_vc1``, ``vc1_slice_header``
     - QUANT without the partly-parsed flag, an extra TRUNCATED
     - pass
   * - A fault in a repeated VC-1 slice header carried the plane's column
     - the bitplane step counts its columns in the escape size bits, and
       ``ctx.col`` stays 0 in every header
     - ``test=errors_vc1``, ``vc1_slice_header``
     - BITPLANE at 0x10 and 0x11 for 0xF
     - pass
   * - A disable or timeout before the map open lost the picture's record
     - both engines open the region at the picture or frame start code, and
       a field picture takes its height with a flag request
     - ``test=ordering``, ``close_pending``
     - records without end not seen, streams 8 and 9 without records
     - pass
   * - A core reset reset the register port's acknowledge synchronizer
       asynchronously in reg_clk
     - the core's reset state reaches reg_clk through a synchronizer that
       the port reset clears, and qualifies the port on its own edge
     - ``test=reset_core``: a core reset in each reg_clk cycle of a read
       and a write; sign-off crossings with the narrowed waivers
     - the sweep passes (a zero-delay simulation cannot show the race); the
       crossing check fails on the old RTL with the narrowed waivers
     - pass
   * - The shift IR check took the SRAMs as deselected
     - every macro's enables are held low while ``scan_en`` is high, and the
       IR check gives the SRAM address, data and mask pins their shift
       activity
     - IR check in shift on mend-route-1
     - SRAM inputs at activity 0
     - see below

Each bench run above was run in Verilator and the four-state simulator on
the RTL before and after its mend. On the merged RTL all 13 default runs pass
in both (26 of 26), and the 12 BIST fault runs pass in Verilator.

Weaknesses
----------

- The register port sweep passes on the old RTL as well, so the race is
  shown only by the crossing check.
- The bench holds ``scan_en`` low, so a mutant that drops the ``scan_en``
  term of a macro enable survives the bench; the scan shift simulation does
  not watch the macro enables.
- ``test=errors_mpeg2`` takes about three times as long with
  ``mpeg2_full_size``, since one lane parses 8,192 macroblocks.
