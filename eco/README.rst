Bitplane ECO
============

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

The layout part of the ECO is not written yet. It needs a script that makes
the change on the routed database of the frozen design, and its own
sign-off configuration with the same limits, a ``[frozen]`` table and its
own targets. Until both exist, ``vc1_bitplane_reuse`` stays in the pending
list of sign-off.
