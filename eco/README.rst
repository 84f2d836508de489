Bitplane ECO
============

The files here are outside the build and continuous integration. The RTL
now holds the change (``rtl/vc1_bitplane.sv``), and the layout is built from
it by the flow. The ECO's targets run at commit 2f1f194, whose Makefile
includes ``eco/eco.mk``; check out that commit to run them.

The bitplane step of the VC-1 engine (``vc1_bitplane``) takes from a plane's
mode the number of columns and rows that are coded with skip flags (every
one in Colskip and Rowskip, those left beside the tiles in Norm-6 and
Diff-6). In the mode cycle of a plane, the stored mode (``imode``) still
belongs to the previous plane, while the plane's own mode is the code being
read (``mode_code``). A Norm-6 or Diff-6 plane without tile rows, as in a
picture one macroblock row high, makes those decisions in its mode cycle and
takes them from the wrong mode. After an ACPRED plane in Colskip, for
example, the OVERFLAGS plane reads one skip flag for every column, and the
rest of the picture header is read out of step.

``vc1_bitplane_reuse.patch`` adds the plane mode in effect
(``plane_mode``), which is ``mode_code`` in the mode cycle and ``imode``
after it, and derives ``six_mode``, ``skip_columns``, ``skip_rows`` and
``row_width`` from it. The code-length path keeps its logic, because
``need``, ``length`` and ``hit`` do not depend on ``plane_mode``. The added
2:1 select is a load on the mode decode and feeds the skip logic, whose
results end in the lane's state registers.

The reason for the change is the bench run ``+test=bitplanes`` (case
``bitplane_reuse``). It fails on the frozen design with 26 record
mismatches in streams 2 to 5, as described in *Top-level testbench*, section
*Known failures*. The frozen RTL is left as it is, so that make still
rebuilds the frozen database from it.

Checking the patch
------------------

From the repository root, run::

   make eco-bench

The target copies ``rtl/`` to ``build/eco/rtl`` and applies the patch to the
copy. It fails when a hunk is rejected or applies only with fuzz or an
offset, because either means that the frozen RTL has changed. It then runs
every default run of ``scripts/run_bench.sh`` and ``+test=bitplanes`` on the
copy, in Verilator and in the four-state simulator, with logs in
``build/eco/bench``. The default runs are read from the bench script, so
that a run added there is checked here too. The target fails when any run
fails.

Layout
------

The change is made on the routed database of the frozen design
(``build/flow/final.odb``), in two steps that ``make eco-layout`` runs:

1. ``eco/bitplane_edits.py`` reads the routed netlist and writes the edit
   list. For each lane it adds a tap buffer on each of the four window
   register bits that the bitplane step reads as ``bits[11:8]``
   (``u_window.buffer[94:91]``), the decode of ``mode_code`` from the taps,
   the decode of ``stage == STAGE_MODE`` and one 2:1 select for each bit of
   ``plane_mode``. It then walks the fan-out of the three bits of the stored
   mode (``ctx[39:37]``, that is ``ctx.work.header.imode``) up to the
   registers. In the RTL the stored mode reaches other registers only
   through the skip decisions, while the mode register itself and the
   context save to the state store read it as it is, and the patch leaves
   both. So a gate whose fan-out reaches only other registers takes
   ``plane_mode`` in place, one that reaches only the mode register or the
   state store's write data stays, and one that reaches both is copied,
   the copy reading ``plane_mode``. The scan chain keeps its connections.
   The script also writes the patched netlist (``edits.v``) for a quick
   equivalence check.
2. ``eco/bitplane_layout.tcl`` adds the cells and nets and moves the pins,
   places the new cells in free sites with every other cell locked, takes
   the wires off the nets whose pins changed and routes them again
   (incremental global route, then the detailed router), and repairs
   setup, hold and the electrical limits on extracted wires as the flow's
   repair stage does, with the registers and every cell on a clock net
   locked. It then repairs antennas, fills the rows and writes
   ``final.def``, ``final.v`` and ``final.odb`` into ``build/eco/layout``.
   ``make eco-layout`` also streams the GDS and runs the log and detailed
   route checks on the step.

``make eco-equivalence`` proves the patched RTL against its synthesis
(``make eco-synth``) and that synthesis against the netlist of the patched
layout, register by register. ``make eco-checks`` runs the project's own
gate-level and physical checks on the patched layout. ``make eco-signoff``
runs the sign-off command with ``signoff/orthoclase_sed_bitplane.toml``:
the design's limits, modes and budgets, the patched RTL and its synthesis,
the bitplane bench run, and a ``[frozen]`` table that holds the ports, the
pin shapes and order, the outline and the clock tree of the start layout.

The runs of the ECO, the attempts that did not stand and the sign-off
figures are recorded in the run record *Bitplane ECO* in ``runs/``.
