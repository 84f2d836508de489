Timing model check
==================

The hand-off views of ``orthoclase_sed`` include a Liberty timing model of
the routed block for each corner (slow, typical, fast), written by
``make views`` in a session of its own per corner. Sign-off does not judge
that model against the layout, so ``make model-check`` does. The figures
below come from the layout of run l4-route-18 (``final.odb`` of commit
``a79d956``).

What is compared
----------------

For a few ports of each interface, the check times the flat routed layout
in the layout tool at one corner and reads the model of the same corner at
the same operating point. Both rest on the corner's SPEF from ``make views``
and on the constraints that the model was written from
(``model_func_CORNER.sdc``, the stand-alone functional constraints of the
corner without the driving cells).

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs (setup and hold arcs)
     - Outputs (clock-to-output arcs)
   * - Stream input (``core_clk``)
     - ``in_tdata[0]``, ``in_tdata[63]``, ``in_tkeep[7]``, ``in_tid[0]``,
       ``in_tlast``, ``in_tvalid``
     - ``in_tready``
   * - Report (``core_clk``)
     - ``rpt_tready``
     - ``rpt_tdata[0]``, ``rpt_tdata[63]``, ``rpt_tlast``, ``rpt_tvalid``
   * - Register (``reg_clk``)
     - ``reg_req``, ``reg_we``, ``reg_addr[2]``, ``reg_wdata[31]``,
       ``reg_rst_n``
     - ``reg_ack``, ``reg_rdata[0]``, ``reg_irq``
   * - Test, in functional mode (``core_clk``)
     - ``scan_in[0]``
     - ``scan_out[0]``, ``scan_out[15]``

Each port delay is set to zero against its clock's port edge, and the
uncertainty to zero, since the model holds none. The flat setup margin is
then the period less the setup slack, the hold margin the negative hold
slack, and the clock-to-output delays the period less the setup slack and
the hold slack. The model writes its setup and hold arcs with the
constraints' 5% derates and its clock-to-output arcs without them (the
top's own derates scale those), so the flat margins are read with the
derates and the flat delays without. Every arc is read twice, with ideal
port slews and with 0.15 ns at every input, so that the model's tables are
read off their first row too. Output arcs are read at the model pin's own
capacitance plus the 10 fF load.

Tolerance
---------

An arc may differ by at most 25 ps, half of the specification's 50 ps hold
uncertainty, so that a model error never takes more than half of the margin
that the uncertainty leaves the top for its own errors. The setup and hold
arcs agree within 0.3 ps. The clock-to-output arcs differ by up to 5 ps,
because the model's load axis jumps from the pin's own 22.6 fF to 180 fF
and the output buffer's delay is not linear across it.

Results on l4-route-18
----------------------

The views were written by ``make views`` on the layout of run l4-route-18
(commit ``a79d956``), one session a corner, and checked by
``make model-check`` on the same build.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs
     - Largest setup, hold difference (ps)
     - Largest clock-to-output difference (ps)
     - Result
   * - slow
     - 92
     - 0.2, 0.3
     - 3.2 (``scan_out[0]``)
     - pass
   * - typical
     - 92
     - 0.2, 0.3
     - 2.3 (``scan_out[15]``)
     - pass
   * - fast
     - 92
     - 0.2, 0.3
     - 1.7 (``reg_rdata[0]``)
     - pass

Lines from the slow corner's report (``model_check_slow.rpt``)::

   interface port           arc        slew_ns  model_ns   flat_ns  diff_ps
   stream    in_tdata[0]    setup        0.000   -0.6236   -0.6236     -0.0
   stream    in_tdata[0]    hold         0.000    1.2938    1.2938     -0.0
   register  reg_req        setup        0.000   -1.2894   -1.2894     -0.0
   report    rpt_tvalid     delay_max    0.000    3.8074    3.8068      0.6
   report    rpt_tvalid     delay_min    0.000    3.7044    3.7054     -1.0
   test      scan_out[0]    delay_max    0.000    4.0846    4.0814      3.2
   Timing model check passed: 92 arcs within 25 ps

The check was seen to fail on a model of the wrong corner, on l4-route-16
and again on l4-route-18: the fast model against flat timing at the slow
corner (``scripts/model_check.py views/orthoclase_sed_fast.lib
model_check_slow.csv``) put all 92 arcs over, on l4-route-18 from 101 ps on
the ``rpt_tready`` setup arc to 2.75 ns on ``scan_out[15]``::

   stream    in_tdata[0]    setup        0.000   -0.4441   -0.6236    179.5  over
   stream    in_tdata[0]    hold         0.000    0.7044    1.2938   -589.4  over
   test      scan_out[15]   delay_max    0.150    2.1186    4.8692  -2750.6  over
   Timing model check FAILED: 92 of 92 arcs over 25 ps or missing

On l4-route-16 the three corners had agreed within 0.3 ps on the setup and
hold arcs and within 4.8 ps on the clock-to-output arcs.

What was not checked
--------------------

The check compares the model with the timer that wrote it, so it finds a
wrong corner, wrong parasitics or wrong constraints behind a model, and the
reading of its tables. It does not find a fault that the timer shares
between both.

Only the functional mode has a model. Memory BIST, shift and capture are
judged by flat timing alone.

``core_rst_n`` is left out. Its only path is bounded by a
``set_max_delay -ignore_clock_latency`` to the reset synchronizer, while the
model writes it as an ordinary setup arc with the clock latency taken off
(-1.05 ns at the slow corner). The model also drops the exceptions that name
``-through`` or ``-to`` (the layout tool warns, LPN-0006), which here are the
bounds between ``reg_clk`` and ``core_clk``. Chip integration must keep the
block's constraints for both.

The model's early clock-to-output values stand in the groups that carry an
``sdf_cond``. A top-level timer that does not read them so takes the late
values for hold as well.

Port slews other than 0 and 0.15 ns, and loads other than 10 fF, were not
tried.
