Release 1.0
===========

Release 1.0 of ``orthoclase_sed`` is commit ``f426254``: the RTL frozen at
``028a29f`` and the flow that built layout l4-route-18. It was built and
judged from a clean clone of that commit with an empty build folder, in two
runs of the sign-off command on the same build.

Rebuild
-------

``make signoff`` rebuilt every stage from synthesis to GDS and the views in
29 minutes (detailed routing 684 s, the routed repair 429 s). The routed DEF
and netlist are identical to those of l4-route-18 (DEF sha256
``7d66043f...``), so every layout figure of l4-route-18 holds for the
release, and the flow repeats exactly at its fixed thread count.

Sign-off, l4-signoff-5
----------------------

The first sign-off command run inside ``make signoff`` was stopped by the
machine's out-of-memory handler after 1,789 s, while a gate-level bench was
compiling beside it. Every check that had ended by then had passed. The
command was then run again on the same build with the same command line
(``signoff run signoff/orthoclase_sed.toml -j 8 --out build/signoff``), and
that run is l4-signoff-5. ``make signoff`` went on to the project's own
checks after the stopped run, and all of them passed.

::

   PASS  slack        78 of 78 items passed, 864 s
   PASS  clocks       35 of 35 items passed, 1844 s
   PASS  drc          3 of 3 items passed, 3933 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS orthoclase_sed: 31 passed; not applicable: frozen, levels, faults

``runs/signoff_l4_5.txt`` holds every check line, the run's figures and
the own checks' result lines. The record check compared the run's 21
figures with ``runs/signoff.csv`` (written by l4-signoff-4 on the same
layout) and found each within 2%.

.. list-table:: Release figures (l4-signoff-5 and the own checks of the same ``make signoff``)
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - Setup, hold, worst over every mode and corner
     - +0.083 ns, +0.036 ns
     - 0
   * - Scan shift, scan enable proof
     - 16 chains, 12,229 flops, pass
     - every chain
   * - Four-state reset check
     - no control output unknown
     - none
   * - Idle over full load (RTL bench activity on the layout)
     - 7.56%
     - 15%
   * - Static IR drop, functional VDD / VSS
     - 0.976% / 0.925%
     - 1.6%
   * - Static IR drop, shift VDD / VSS
     - 1.471% / 1.582%
     - 1.6%
   * - Hold buffers
     - 0.622% of cell area
     - 2%
   * - Clock tree, every corner
     - pass
     - core 3.0 ns and 0.7 ns, groups 0.7 ns
   * - Timing model against flat timing
     - 92 arcs within 25 ps at each corner
     - 25 ps

Release bars, l4-release-1
--------------------------

``make release`` then ran the command with its release bars on the same
build (``signoff run signoff/orthoclase_sed.toml -j 8 --release --out
build/signoff_release``), in 4,304 s::

   PASS  coverage     3 of 3 items passed, 440 s
   PASS  mutants      2 of 2 items passed, 2289 s
   PASS  rtl          7 of 7 items passed, 4304 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS orthoclase_sed: 31 passed; not applicable: frozen, levels, faults

``runs/signoff_release_1_0.txt`` holds every check line. At a release the
command counts coverage by the design's own bench alone, which gave the
same 95.5% of lines and 92.4% of branches. Its notes say that the kit's
extra DRC rules were not run, because the release has over 10,000 cells.
Those rules did run in l4-signoff-5, whose drc check passed.
The command counts only rows of its own checks as open, so the project's
own pending rows below did not stop the release bars. They stay open.

Not run or not closed
---------------------

- Global route overflow, setup on global routes, the two-cycle VC-1 escape
  and the one-row bitplane fault stay open in the pending list with their
  figures.
- The bitplane fix exists as a patch on a copy of the RTL (``eco/``), whose
  bench runs pass. Its layout part and its own sign-off configuration are
  not written.
