RTL mends after release 1.0
===========================

Verification of release 1.0 found six RTL defects, each a broken rule of the
specification, and a shift IR check that took the SRAMs as deselected while
they were not. All of them were mended in the RTL and laid out in new runs
from synthesis, which replace both the layout of release 1.0 and the
bitplane ECO's layout. The bitplane fix is part of the same RTL. The first,
mend-route-1, is described below; the lanes were then given room on the
same outline and the bitplane step made smaller, and run mend-route-3 routed
clean (`Room for the mended lanes <lane_room.rst>`_).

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
       ECO's patch by a SAT miter of the two modules; the later, smaller
       form of commit 5435573 is proved equal to this one by
       ``scripts/rtl_miter/bitplane_miter.sh``)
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
     - VSS 1.514% (below)

Each bench run above was run in Verilator and the four-state simulator on
the RTL before and after its mend. On the merged RTL all 13 default runs pass
in both (26 of 26), and the 12 BIST fault runs pass in Verilator.

Layout, mend-route-1
--------------------

The mended RTL synthesizes to 121,748 cells (118,673 for release 1.0), and
each lane to 19,682 cells. On the outline frozen at RTL freeze the floorplan
first stopped, because the lanes needed 70.0% of their regions against its
69.5% target (mend-place-1). With the regions sized at 70% the lanes placed
at 71.1% and 70.1%, over the plan's 70% (mend-place-2); release 1.0's lanes
placed at 68 to 69%. A 1.36:1 core of the same area gave the regions only
0.9% more area, because the lower FIFO column pushed its logic into a wider
input zone, and it broke the outline and the aspect check (mend-place-3), so
the frozen outline stays and the regions are checked at 72%.

::

   lane_pair_0: 512615 um2 of cells in 720691 um2, density 71.1%
   lane_pair_1: 504899 um2 of cells in 720315 um2, density 70.1%
   Overflow: 57798 tracks on 33499 gcell edges, 3289 edges short of tracks.
   [INFO RCX-0910] Routed: setup slack -0.837, total -381.446, hold slack 0.005, pins at or over limits 475.
   [INFO RCX-0911] Round 15 kept: setup slack -0.585, total -212.792, hold slack 0.052, pins at or over limits 395.

The lane's growth is spread over the mends. Synthesis of each step, read
from the floorplan's unit table (cells of one lane, and their area expected
at placement):

.. list-table::
   :header-rows: 1

   * - Commit
     - RTL
     - Lane cells
     - Lane area (um2)
   * - f426254
     - release 1.0
     - 19,125
     - 244,904
   * - 9ff96a9
     - with the bitplane fix
     - 19,469
     - 248,037
   * - ca8bc24
     - and the map open at the start code
     - 19,743
     - 251,270
   * - b10565b
     - and the register port and repeated slice header mends
     - 19,600
     - 249,120
   * - 7d028e5
     - and the SRAM wrapper and 14-bit address mends (every mend)
     - 19,682
     - 251,678

A step that shrinks the lane shows that synthesis moves the lane's area by
about 1% from one netlist to the next, so the table does not price each
mend exactly.

The crowding shows at detailed routing. Global routing repaired setup to
-0.27 ns with the lanes' code-length loops at +0.017 ns, but the detailed
route took 2,291 s and ended its eighth iteration with 369 violations, and
setup on the routed wires read -0.84 ns. The routed repair (3,628 s) ended
at -0.58 ns with 154 router violations and 369 pins at or over their
limits. The later stages (supply relief, capture hold) were stopped, since
the supply relief stage's route alone left 1,330 violations.

.. list-table:: Release 1.0 against the mended RTL's layout
   :header-rows: 1

   * - Figure
     - l4-route-18 (release 1.0)
     - mend-route-1
   * - Lane regions at placement
     - 68 to 69%
     - 71.1%, 70.1%
   * - Gcell edges over the adjusted capacity
     - 19,102
     - 33,499 (before the repair at global routing)
   * - Setup on global routes, after repair
     - -0.04 ns
     - -0.27 ns
   * - Detailed route
     - 684 s, clean
     - 2,291 s, 369 violations left
   * - Setup after the routed repair, flow
     - +0.010 ns
     - -0.58 ns, 154 router violations
   * - Setup, sign-off
     - +0.083 ns (l4-signoff-5)
     - -1.31 ns, lanes -0.48 ns (mend-partial-1)

The project's own checks ran on the routed repair's database
(``CHECK_DB=build/flow/eco.odb``), without the supply relief stage:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - Idle over full load
     - 7.23% (5.793 of 80.088 mW)
     - 15%
   * - Static IR drop, functional, measured power
     - VDD 1.314%, VSS 1.117%
     - 1.6%
   * - Static IR drop, shift, measured power (115.88 mW, SRAM address,
       data and mask pins at their shift activity)
     - VDD 1.397%, VSS 1.514%
     - 1.6%
   * - Hold-buffer area
     - 0.468% (816 cells)
     - 2%
   * - Clock tree, slow corner
     - core_clk 2.724 ns, skew 0.492 ns; shift groups skew at most 0.332 ns
     - 3.0 ns, 0.7 ns
   * - Scan shift, reset check, equivalence (netlist repaired on global
       routes)
     - 16 chains, 12,256 flops; no unknown control output; equal to the RTL
     - pass

The shift drop counts the SRAMs as deselected, which the wrappers now make
true, and gives their other inputs the activity of the wrapper's scan flops.
The drop meets its limit even before the supply relief stage, which was not
run on this layout. The sign-off command judged the same database in part
(run mend-partial-1, ``runs/signoff_mend_partial.txt``): crossings pass with
the narrowed waivers (12 of 12), slack fails at -1.31 ns in the functional
and BIST modes at the slow corner (733 of 25,671 endpoints), and electrical
fails with 28 pins over the slew limit and 18 over the capacitance limit.
DRC, LVS, the gate-level bench runs and the rest of sign-off were not run on
this layout.

Weaknesses
----------

- The register port sweep passes on the old RTL as well, so the race is
  shown only by the crossing check.
- The bench holds ``scan_en`` low, so a mutant that drops the ``scan_en``
  term of a macro enable survives the bench; the scan shift simulation does
  not watch the macro enables.
- ``test=errors_mpeg2`` takes about three times as long with
  ``mpeg2_full_size``, since one lane parses 8,192 macroblocks.
