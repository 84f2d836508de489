Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again after a second reading of the plan.
Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named by
their ``+test`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A VC-1 macroblock below the first row of a slice needs the row above
       (coded block pattern and motion vector prediction), which no memory
       holds, so the lane loses sync.
     - critical
     - VC-1 headers, bitplanes, slice structure and emulation prevention are
       checked in full. The macroblock and block layers are parsed in the
       first row of each slice only, and the rest of the slice is skipped.
       The README lists the limit.
     - ``errors_vc1``: error-free I and P streams with several rows a slice
       give no error record
   * - DR-2
     - Unparsed VC-1 pictures read out as wholly damaged.
     - critical
     - A VC-1 slice that arrived whole with valid headers clears its rows and
       sets the partly-parsed flag. A skipped picture clears its region.
     - ``errors_vc1``: Norm-6 bitplanes and a skipped frame give empty maps
       with the flag; a dropped slice marks exactly its rows
   * - DR-3
     - A stream's chunks go to lanes 1, 0, 1, and lane 1 resumes from the
       state it held two chunks back.
     - major
     - A lane skips the state load only when the segment before it in its
       own FIFO was of the same stream and the descriptor says the stream
       had a segment outstanding (see also the second review, case 2).
     - ``ordering``
   * - DR-4
     - A map read out at the next picture start uses the next sequence
       header's picture size.
     - major
     - The readout happens at the first non-slice start code after the
       picture's slices, before that header is applied, and the record
       carries its own size.
     - ``ordering``: resolution change with a lost slice in the first picture
   * - DR-5
     - The FIFO write port is half the input width, so ``in_tready`` must
       fall with room in the FIFO.
     - major
     - The interface document states that ``in_tready`` falls while the write
       port is busy and that at least 4 bytes a cycle are accepted.
     - ``workload`` (``FIGURE es_mbps``, locked goal 2,560, written for 32
       streams; see L-1)
   * - DR-6
     - After reset, a stream loads a state word or map never written since
       reset.
     - critical
     - State-valid and map-valid bits in flops, cleared by core reset and by
       BIST end. An invalid state reads as the reset context, and an invalid
       region is set without readout.
     - ``reset_core``, ``reset_both``; gate-level runs from random starts; the
       four-state reset check on the placed netlist (no control output
       unknown after reset)
   * - DR-7
     - BIST from an idle block finds every root clock gate closed; BIST
       during traffic loses accepted beats.
     - critical
     - BIST-active opens every root gate. A start is accepted only with every
       stream disabled and the block idle, ``in_tready`` stays low during
       BIST, and BIST end clears the valid bits.
     - ``bist`` on RTL; BIST on the final netlist
   * - DR-8
     - A lost chunk with a picture header lets the next pictures' slices
       clear the previous region; a start code split across a loss is
       joined; a stream stopped mid-picture never reads out.
     - major
     - A backward slice position, a disable and a timeout close the picture
       with a flag. The scanner clears its history at a discontinuity.
     - ``ordering``: lost B-picture header, ``00 00 | lost | 01 B3``, stream
       disabled mid-picture
   * - DR-9
     - A 1920x1152 sequence, or a damaged size field, clears past macroblock
       8,191 into the next stream's region.
     - major
     - An OVERSIZE error and no map request until a valid sequence header,
       and every bank drops requests at or past macroblock 8,192.
     - ``ordering``: both headers on one stream, the bank's other streams
       keep their maps
   * - DR-10
     - A lockup latch from group 0 into group 3 loses a bit, and 10 ns
       crossings race the latch.
     - major
     - Chains stay inside their group. A crossing, if ever needed, goes only
       into the group 5 ns later with a latch. The shift constraints give
       the test clocks a 50% duty cycle.
     - Scan shift simulation of a walking one through all 16 chains, passing
       on the placed and clock-tree netlists (chains of 735 to 799 flops, no
       crossing, so no lockup latch)
   * - DR-11
     - The lane-pair region beside the error queue runs near 100% density.
     - critical
     - Regions are sized by area: two of equal area in the lane zone, which
       the input zone and read gap, packed at 69.5%, leave 888 um wide. The
       floorplan check fails a region above 70% at the first placement.
     - Floorplan check, density per region
   * - DR-12
     - The macro stacks fit only LANES = 8 and a cell area of at least about
       1.75 mm2.
     - major
     - The floorplan was drawn for LANES = 8. The floorplan script derives the
       core from the measured area and fails when a stack does not fit. With
       ``LANES`` = 4 the floorplan was redrawn (L-2).
     - Floorplan script at trial synthesis
   * - DR-13
     - With a 0.6 ns SRAM clock lead, hold at DIN and BM fails on up to 2,100
       macro inputs and costs most of the hold-buffer budget.
     - major
     - The SRAM clock pins are driven from a shorter branch, about 1.0 ns
       ahead of their registers at the slow corner. Each macro clock pin has
       its own copy of its unit's root clock gate at the macro.
     - Hold reports at every macro input after the tree; hold-buffer area
       script. On the routed layout of run l4-route-16 the lead is 0.70 to
       1.29 ns at the slow corner and hold buffers take 0.62% of cell area
   * - DR-14
     - Bank-stack channels fill to 80 to 90%, with about 340 wires entering
       each channel mouth.
     - major
     - The per-bank arbiters and the state store's write mux sit at the east
       side of the lane zone, so one arbitrated request enters each channel.
     - Placement density per channel; Metal3 and Metal5 overflow at the
       mouths after global route. The lanes now hand their state over in
       64-bit words, and the state store's arbiter, write mux and response
       register stand west of the state channel's mouth, so that only the
       macro wrapper's nets enter it
   * - DR-15
     - The logic budget is 6.5 ns, not 6.7.
     - minor
     - The code-length loop is budgeted at 6.5 ns.
     - The loop path at placement with slow Liberty and derates

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 1
     - A discontinuity closes the picture, so the intact slices after a
       lost packet are marked damaged or ignored.
     - major
     - Fixed in the specification: a discontinuity ends only the slice in
       progress and sets a flag. The picture stays open.
     - ``ordering`` and ``errors_mpeg2``: lost packet in row 21
   * - 2
     - A stream visits lane 1, then lane 0, then lane 1 again with its old
       segment still the last one in lane 1's FIFO, and lane 1 skips the
       load.
     - major
     - Fixed in the specification: the descriptor carries ``outstanding``, and
       the load is skipped only when it is set.
     - ``ordering``
   * - 3
     - BIST started right after all streams are disabled overwrites map
       readouts and error records still waiting to leave.
     - major
     - Fixed in the specification: a start is accepted only when the whole
       block is idle, else it is refused with a status bit.
     - ``bist``: start with records held by ``rpt_tready`` low
   * - 4
     - In capture the four tester channels are taken as one ideal clock,
       though their edges can differ by hundreds of picoseconds.
     - major
     - Fixed in the specification: in capture every group clock mux takes
       ``test_clk0``, and capture is constrained on that one source.
     - Capture-mode timing at sign-off
   * - 5
     - Case analysis fixes the BIST enable register in func and mbist, so
       its transitions are never timed at the core period.
     - major
     - Fixed in the constraints: the mbist mode sets no case value on that
       register, so both transitions are timed at 7.843 ns.
     - mbist-mode timing at sign-off
   * - 6
     - The report outputs cannot meet 4.3 ns after 3.0 ns of clock insertion.
     - major
     - Wrong for this design's constraints: port budgets count from the mean
       clock arrival at the registers, so insertion delay does not consume
       the budget. The report output registers must still lie within the
       port-skew window of that mean, so they are placed at the east pins.
     - Port budgets and port skew at sign-off

Review of the change to four lanes
----------------------------------

Trial synthesis gave 213,648 cells at eight lanes, so ``LANES`` became 4. The
changed plan was reviewed in the same way, from the requirements and the
specification alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - L-1
     - 16 streams at 80 Mb/s offer 1,280 Mb/s, and four lanes reach about
       2,300 Mb/s at a 4.6-bit mean code, against the locked 2,560 Mb/s
       written for 32 streams.
     - critical
     - Closed. The locked goal now asks 1,280 Mb/s for 16 streams, and the
       workload run gives 2,443 Mb/s (sign-off run mend-signoff-2).
     - ``workload`` (``FIGURE es_mbps``)
   * - L-2
     - The eight-lane zone widths do not fit a 2.31 mm core; the error
       queue cannot sit at the south of a 600 um lane zone.
     - critical
     - Floorplan redrawn for four lanes from the measured area, with the
       stacks using only part of the core height.
     - Floorplan script and floorplan check at trial synthesis
   * - L-3
     - The plan's floorplan text kept eight-lane figures.
     - major
     - Sizes derived again for four lanes.
     - Floorplan script's stack fit check
   * - L-4
     - Lanes ``2g`` and ``2g + 1`` in group ``g`` leave groups 2 and 3 without a
       lane, so one shift edge carries up to 45% of the flops.
     - major
     - Lane ``g`` is in group ``g``. The common logic's share is balanced when
       the chains are stitched.
     - Flop count per group at scan stitching
   * - L-5
     - At the slow corner the macros' DIN and BM hold is 0.95 to 1.12 ns, so
       a 1.0 ns lead leaves about zero margin.
     - minor
     - The clock tree aims at a lead of 1.2 to 1.3 ns.
     - Hold reports at every macro input after the tree
   * - L-6
     - Stream fields stay 5 bits wide with 16 streams.
     - minor
     - The interface states that their top bit is 0.
     - ``registers`` and every record check
