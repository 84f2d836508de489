Escape-dense VC-1 rate
======================

The specification asks each lane to retire one code a cycle, escapes
included, so that four lanes carry 16 streams at their 80 Mb/s peak. The
VC-1 engine takes two cycles for an escape of mode 1, 2 or 3 and for a
nonzero DC differential, and a mode 3 escape takes a third cycle for its
size fields the first time in a slice. This run measures whether the lanes
still carry that load when such codes are dense.

Case
----

``vc1_escapes`` holds 16 VC-1 streams of 6,000 to 8,100 bytes each (113,009
bytes in all), offered back to back in 184-byte chunks as in the workload.
Every picture is an I picture of one-row slices, so every macroblock is
parsed. Every block is coded, has a nonzero DC differential and opens with
an escape, the modes taken in turn, and three in ten of the further
coefficients are escapes as well. ``vc1_escapes_lane`` holds 12,679 bytes of
the same content on stream 0 alone, so that one lane parses it. The
generator gives these code statistics:

.. list-table::
   :header-rows: 1

   * - Case
     - Codes
     - Bits a code
     - Escapes (mode 1, 2, 3)
     - Blocks, all with a nonzero DC differential
   * - ``vc1_escapes``
     - 69,444
     - 12.84
     - 47.5% (9,005, 7,831, 16,136)
     - 14,040
   * - ``vc1_escapes_lane``
     - 7,788
     - 12.84
     - 48.2% (1,051, 900, 1,799)
     - 1,584

The rate is the bytes taken over the window from the first beat taken to
the last record, so bytes still waiting in the slice FIFOs when the input
ends are not counted as parsed. Every record of both cases must match the
reference model.

Result
------

Run ``+test=vc1_escapes`` of ``scripts/run_bench.sh`` in Verilator, at
7.843 ns, on the RTL of the frozen design:

.. code-block:: text

   vc1_escapes: 113009 bytes parsed in 35781 cycles
   FIGURE vc1_escape_mbps 3222
   vc1_escapes: 3222 Mb/s for 16 streams against 1280, 805 Mb/s a lane on average against 320
   vc1_escapes: 12679 bytes parsed in 14684 cycles
   FIGURE vc1_escape_lane_mbps 881
   vc1_escapes: 881 Mb/s on one lane against 320

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Need
     - Margin
   * - 16 streams
     - 3,222 Mb/s
     - 1,280 Mb/s
     - 2.5 times
   * - One lane on average (16-stream figure over 4 lanes)
     - 805 Mb/s
     - 320 Mb/s
     - 2.5 times
   * - One lane alone (``vc1_escapes_lane``)
     - 881 Mb/s
     - 320 Mb/s
     - 2.8 times

The lane alone parses 7,788 codes in 14,684 cycles, 0.53 codes a cycle, so
it does not retire one code a cycle on this content. The rate in bits still
holds because the codes that take two cycles are long: an escape carries
about 12 to 25 bits and a nonzero DC differential its extra bits and sign,
so a dense stream brings more bits to each cycle than the workload does
(4.5 to 5.8 bits a code). The verdict is that escape-dense VC-1 meets the
rate that the specification asks of each lane and of the block, with a
margin of 2.5 times, while the one-code-a-cycle wording is not met code for
code.

The same run in the four-state simulator gave the same two figures. The
run takes 1.7 to 1.8 s in Verilator, so it is among the default runs of
``scripts/run_bench.sh``. It fails when either figure is below its need,
and was seen to fail with ``+period_ns=30`` (842 and 230 Mb/s).

Not checked
-----------

- The design's own bench list holds twelve runs, the most that sign-off
  takes, so this run is not part of the sign-off bench until the list
  changes.
- The per-lane figure of the 16-stream case is an average. The bench sees
  only the ports, so it cannot tell how the dispatcher spread the streams
  over the lanes.
- Only I pictures are used. P and B pictures have no DC differential in
  inter blocks, and their parsed first rows carry fewer escapes.
