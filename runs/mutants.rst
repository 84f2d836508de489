Mutants, first draw
===================

The first mutant draw ran on the RTL at the commit that writes the state
response words through constant slices, with the eleven bench runs. Of 30
mutants drawn over all modules 21 were caught, and of 20 more in control
logic 12 were caught, against 26 and 14 needed. Four mutants were replaced
because a proof showed that they change no output. The last column says
which run now catches each survivor, or why none can.

.. list-table::
   :header-rows: 1

   * - Number
     - Draw
     - Change
     - Caught by
   * - 1
     - all
     - rtl/mbist_ctrl.sv:115: bit 0 of a constant inverted in 'BIST_CLEAR: begin', in the logic of g_bank[0].u_map_bank.u_ram.u_port_a.bist
     - Idle run, and the extra run with ``+sram_fault_a=010``: bank 0's wrapper keeps ``clear`` through the march, so its failing macro is not named. In the third run the rule for RAM-only changes set it aside.
   * - 3
     - all
     - rtl/map_crossbar.sv:61: the value after 'older[first][second] <= slot_valid[first];' inverted, in the logic of u_map_crossbar.older
     - Backpressure run, case crossbar: a stream's clear waits in slot 3 and its close in slot 1 for a stalled bank 1, and without the age order the close wins, so the map record shows the slice as damaged.
   * - 8
     - all
     - rtl/lane_mpeg2.sv:1173: bit 1 of the value after 'end else if (next.mv_two && !next.mv_vector) begin' stuck at 0 in 'if (!next.mv_component) begin', in the logic of g_lane[2].u_lane.u_mpeg2.parse_next
     - None. Equivalent: the bit is ``mv_component`` after the last vector of a macroblock, which nothing reads before ``start_vector`` writes it again.
   * - 10
     - all
     - rtl/csr.sv:106: '!access_wdata[0]' stuck at 0 in '!access_wdata[0] || !stream_enable[s]', in the logic of u_csr.stream_standard
     - Registers run: the standard bit rule on every stream (it was checked on stream 15 only, and the mutant is in another stream's copy).
   * - 11
     - all
     - rtl/vc1_bitplane.sv:65: g_lane[3].u_lane.u_vc1.u_bitplane.imode[1] stuck at 0 in 'imode == IMODE_COLSKIP', in the logic of g_lane[3].u_lane.u_vc1.u_bitplane.skip_columns (Yosys's $eq, pin A, bit 1 of 3)
     - None. Equivalent: ``skip_columns`` is read only after the Norm-6 tiles, so its Colskip arm can never be taken. Colskip planes now reach lane 3 in case tables.
   * - 18
     - all
     - rtl/mpeg2_mbai_table.sv:37: g_lane[1].u_lane.u_window.buffer[89] stuck at 1 in '11'b0000_0100_10?: begin valid = 1'b1; increment = 6'd21; length = 4'd10; end', in the logic of g_lane[1].u_lane.u_mpeg2.u_mbai_table.increment (Yosys's $eq, pin A, bit 3 of 10)
     - Tables run: every address increment, increment 21 among them, on every lane.
   * - 20
     - all
     - rtl/mpeg2_dct_table.sv:102: g_lane[3].u_lane.u_window.buffer[91] inverted in '17'b0001_00??_????_????_?: begin zero_valid = 1'b1; zero_run = 6'd7; zero_length = 5'd7; end', in the logic of g_lane[3].u_lane.u_mpeg2.u_dct_table.zero_run (Yosys's $eq, pin A, bit 1 of 6)
     - Tables run: the MPEG-2 streams end with a RUN from every DCT entry, so a run 7 decoded as 0 loses its RUN record.
   * - 22
     - all
     - rtl/vc1_dc_table.sv:225: g_lane[3].u_lane.u_vc1.u_ac_table.bits[3] stuck at 1 in 'bits[25:4] == 22'b1100000100010001100010', in the logic of g_lane[3].u_lane.u_vc1.u_dc_table.chroma_low_hit (Yosys's $eq, pin A, bit 2 of 22)
     - Tables run: all 120 codes of each VC-1 DC table on every lane.
   * - 27
     - all
     - rtl/sram_2p_512x32.sv:92: g_lane[2].u_slice_fifo.u_ram.u_port_a.bist_fail stuck at 0 in 'a_fail || b_fail', in the logic of g_lane[2].u_slice_fifo.u_ram.bist_fail
     - Idle run: the SRAM models hold one port A read bit of every macro, and BIST must name all ten, so lane 2's slice FIFO goes missing from the mask. The extra run with ``+sram_fault_a=004`` shows it alone.
   * - 28
     - all
     - rtl/clock_enable_hold.sv:22: '|history_q' inverted, in the logic of u_front_clock_gate.enable
     - None. The front units never need the two hold edges, so the mutant only opens the gate while idle, which changes power and no output.
   * - 93
     - control
     - rtl/lane_mpeg2.sv:1243: g_lane[0].u_lane.u_mpeg2.step stuck at 1 as the condition of 'if (step) begin', in the logic of g_lane[0].u_lane.u_mpeg2.new_row
     - None. Equivalent: ``new_row`` is read only in SLICE_SETUP, and the step out of SLICE_A writes it again in any case.
   * - 95
     - control
     - rtl/round_robin_arbiter.sv:53: 'advance && grant_seen' stuck at 1, in the logic of u_report_tx.u_arbiter.priority_mask
     - Backpressure run, case fairness: after a stall the map records of banks 1 and 2 must alternate.
   * - 96
     - control
     - rtl/error_queue.sv:159: 'track_valid == '0' stuck at 1 in 'used == '0 && track_valid == '0', in the logic of u_error_queue.empty
     - Errors_mpeg2 run, case lone_error: one error record on an idle block, with no record after it to reopen the report clock gate.
   * - 103
     - control
     - rtl/mbist_ctrl.sv:135: u_mbist_ctrl.element_q[2] stuck at 1 in 'second_q <= 1'b1;', in the logic of u_mbist_ctrl.element_q (Yosys's $mux, pin A, bit 2 of 3)
     - BIST run: its length must be within 10% of the stated 10,500 cycles (the mutant ends after about 2,100).
   * - 107
     - control
     - rtl/map_bank.sv:226: the case match for 'S_OPEN: begin' stuck at 0, in the logic of g_bank[3].u_map_bank.map_valid
     - None. The bank then fills the region after every open, which only delays its requests. Records are the same, and no latency is specified.
   * - 108
     - control
     - rtl/map_bank.sv:73: g_bank[0].u_map_bank.open_bad stuck at 0
     - None. The engines never open a picture above 8,192 macroblocks, because the sequence size check and the entry-point check against it come first, so the bank's own check is never reached.
   * - 109
     - control
     - rtl/lane_vc1.sv:1083: 'step && transient' stuck at 0 as the condition of 'case (ctx.phase)', in the logic of g_lane[3].u_lane.u_vc1.block_end
     - None. Equivalent: with ``step && transient`` high, ``advance`` is low, so ``block_end`` is 0 on either path.
   * - 110
     - control
     - rtl/orthoclase_sed.sv:212: crossbar_busy inverted in 'crossbar_busy || (|bank_busy)', in the logic of bank_enable
     - None. The crossbar hands a request to a bank within the two hold edges, so the mutant only opens the gates while idle, which changes power and no output.

Second run
----------

The same draw came back on the same RTL with the twelve bench runs of the
tables, fairness, lone error, crossbar and BIST length checks. The bench
passed in Verilator in about 21 s for all twelve runs, of which 8.6 s is the
tables run.

.. list-table::
   :header-rows: 1

   * - Draw
     - Needed
     - First run
     - Second run
   * - All modules
     - 26 of 30
     - 21
     - 25
   * - Control logic
     - 14 of 20
     - 12
     - 15

The control draw now passes. The draw over all modules is one short. Its
five survivors are 8, 11, 27 and 28 from the table above, and mutant 1
(``rtl/mbist_ctrl.sv:115``, the constant of ``BIST_CLEAR`` in the BIST bus of
bank 0's wrapper), which the first run's proof replaced as equivalent and
which stayed undecided within the proof's time limit this time. Mutants 1,
8 and 11 change no output, 27 needs a failing macro and 28 changes only the
idle power, so no port-level test reaches the bar with this draw.

The run was made on the committed RTL with the bench, model and cases of
this change, because the VC-1 lane in the working tree was being reworked
at the time and did not build from ``design.json``.

Third run
---------

The bench could not make a macro fail, because it stays at the ports. The
SRAM models in ``tb/models/`` now wrap the kit's behavioural cores and hold
one read data bit of the macros that the plusargs ``+sram_fault_a`` and
``+sram_fault_b`` name, by the numbering of the ``BIST`` failing mask. The
idle run is given ``+sram_fault_a=3FF`` and ends with a BIST that must name
all ten macros. Twelve extra runs of ``test=bist_fault`` make each macro
fail alone on port A and the two-port macros fail on port B. The sign-off
configuration lists these models as the macros' models and the extra runs
as a second bench.

A force inside the design was tried first and dropped: a force on the
macro's pin names a path that the flattened mutant netlist does not have,
so that bench did not build there.

Mutants 27 and 1 were also applied by hand to a copy of the RTL. With port
A's fail flag held at 0 in every two-port wrapper, the idle run fails
(``BIST reads 0x0001f002 at its end, expected 0x0003ff02``) and so does the
run with ``+sram_fault_a=004``, while the port B run and the BIST run pass.
With a second controller whose ``BIST_CLEAR`` label reads as ``BIST_IDLE``
driving bank 0 alone, the idle run reads ``0x0003ef02`` and the run with
``+sram_fault_a=010`` reads ``0x00000006``, while the run for bank 1 passes.

The draw was renumbered, because two mutants were set aside under the rule
for RAM-only changes (the ``BIST_CLEAR`` constant among them) and redrawn.
One new survivor came up, in lane 0's VC-1 SUBBLKPAT table, where the hit
of the code for pattern 8 was inverted. The tables case did not reach that
code in lane 0, so the VC-1 table sweep now steps through every TTMB, TTBLK and
SUBBLKPAT code of all three quantizer classes in P and B first rows
(PQINDEX 3, 8 and 20), and the tables run catches it.

.. list-table::
   :header-rows: 1

   * - Draw
     - Needed
     - Second run
     - Third run
   * - All modules
     - 26 of 30
     - 25
     - 27
   * - Control logic
     - 14 of 20
     - 15
     - 16

Both draws pass with the design's own bench alone, so the extra runs are not
needed to reach the bars. The survivors of the third run are 10, 13 and 31
over all modules (8, 11 and 28 of the first table, same changes), and 93,
108, 109 and 110 in control logic (93, 107, 108 and 109 of the first table).
The twelve bench runs took 29.6 s in Verilator, and the extra runs about
0.7 s each.

Fourth run
----------

The lanes then began to hand their state to the store in 64-bit words. The
same bench, with the fault models and the extra runs, on that RTL: bench
16 of 16 items, mutants 27 of 30 over all modules and 16 of 20 in control
logic, with the same survivors as the third run (sign-off run of the bench
and mutants, 940 s for the mutants). The workload figure is 2,328 Mb/s.

Fifth run
---------

Run mutants-5 is the sign-off run of the lock, design, bench, mutants and
coverage checks on the committed RTL and bench, before the changes below.
It drew the same mutants as the fourth run and gave the same counts: 27 of
30 over all modules and 16 of 20 in control logic (90% and 80% by the
design's own bench), with 2 set aside by rule and 2 replaced as proved
equivalent. Coverage passed with 95.5% of lines and 92.4% of branches. The
mutants took 1,307 s and the bench 381 s, of which the twelve runs take
about 16 s and the rest is the build.

Each survivor was applied by hand to a scratch copy of the RTL outside
``rtl/``, behind a plusarg, and the bench was run on that copy. The table
gives what that showed. "Reasoning" marks an argument from the RTL that no
proof of this project has checked. The sign-off check's own proof stayed
undecided within its time limit for all seven.

.. list-table::
   :header-rows: 1

   * - Number
     - Draw
     - Change
     - Outcome
   * - 10
     - all
     - rtl/lane_mpeg2.sv:1173, in lane 2: bit 1 of the parse context is held at 0
       where ``next_component`` ends with ``mv_component`` set
     - Equivalent (reasoning and experiment). Bit 1 is ``state[1]``, not
       ``mv_component`` as the first table says. The function is inlined at
       three places. Held at 0 after MOTION_CODE or after MOTION_RESIDUAL,
       the tables run fails (a VLC error record where a RUN record is
       expected), so the surviving mutant is the copy after DUAL_PRIME. Dual
       prime is accepted only in P macroblocks that are not intra, have one
       vector and no backward vector, so that copy always goes on to CBP
       (32) or MB_ADDRESS (24), whose bit 1 is already 0.
   * - 13
     - all
     - rtl/vc1_bitplane.sv:65, in lane 3: the Colskip arm of ``skip_columns``
       is never taken
     - Reaches the ports only through a design fault. The arm is taken only
       in the mode step of a Norm-6 plane that has no tile rows, where
       ``imode`` still holds the mode of the plane before. After a Colskip
       ACPRED plane the design then reads a skip flag for every column of
       the OVERFLAGS plane. The new run ``test=bitplanes`` (case
       ``bitplane_reuse``) fails on the design (first mismatch in stream 2,
       picture 0) and on the mutant (stream 2, picture 2), and passes on
       both once the step uses the mode being decoded, which leaves the arm
       unreachable. The run is a listed miss and stays out of the bench
       list until the design is changed.
   * - 31
     - all
     - rtl/clock_enable_hold.sv:22, front gate: ``|history_q`` inverted
     - Changes the front clock gate alone (reasoning). The gate closes for
       the two edges after the scanner goes quiet and then stays open while
       idle. With ``in_tvalid`` low and the scanner started and idle, every
       scanner register holds or is written with its own value, so gating
       those edges or not changes no output. The scratch copy passed the
       eleven runs other than tables.
   * - 93
     - control
     - rtl/lane_mpeg2.sv:1243, lane 0: ``new_row`` written in every cycle
     - Equivalent (reasoning). ``new_row_next`` differs from ``new_row`` only
       in SLICE_A, and the SLICE_A step writes the right row before
       SLICE_SETUP, which needs no bits and so follows at once, reads it.
   * - 108
     - control
     - rtl/map_bank.sv:226, bank 3: ``map_valid`` never set
     - Changes timing only (reasoning). Every open then fills the region,
       which already holds all ones (filled after reset and BIST, and set
       again after every readout). The extra 128 cycles per open can delay
       ``in_tready`` and the order of records of different streams, which
       the specification leaves free, so no test within it can catch this.
   * - 109
     - control
     - rtl/map_bank.sv:73, bank 0: ``open_bad`` held at 0
     - Unreachable from the ports (reasoning). The MPEG-2 engine refuses a
       sequence with ``mb_width`` or ``mb_height`` above 255 or over 8,192
       macroblocks, and the VC-1 engine refuses the same sizes and an entry
       point above the sequence size, before any open is sent.
   * - 110
     - control
     - rtl/lane_vc1.sv:1443, lane 3: the ``step && transient`` branch skipped
       for ``block_end``
     - Equivalent (reasoning). ``block_end`` is set only in the ``advance``
       branch, and ``advance`` needs ``transient`` low, so the skipped
       branch and the ones after it both leave it at 0.

.. list-table::
   :header-rows: 1

   * - Draw
     - Needed
     - Fourth run
     - mutants-5
   * - All modules
     - 26 of 30
     - 27
     - 27
   * - Control logic
     - 14 of 20
     - 16
     - 16

No survivor got a catching run in the bench list. The bench list of the
design holds twelve runs, which is the most that sign-off takes, and the
two new runs (``test=vc1_escapes`` and ``test=bitplanes``) are not in it,
so the draw was not run again after this change. The counts above are
therefore both before and after. Survivors 31 and 108 stay as the kind of
change that a port-level bench cannot see, and survivor 13 waits for the
bitplane fault to be mended.

Mutants after the RTL mends
---------------------------

The sign-off run of the lock, design, bench, mutants and coverage checks
was made again on the RTL with the six mends (the SRAM request enables
cleared by the core reset and held off in scan shift, the 14-bit MPEG-2 end
addresses, the two repeated slice header mends, the opens at the start code
and the register port's reset synchronizer). All five checks passed. The
mutants took 2,066 s. Of the draw over all modules 86.7% were caught, and
75.0% of the control draw, both by the design's own bench alone. 19
mutants were set aside and redrawn under the rule for changes that touch
only a RAM's idle pins, unused reads or word order, or scan mode.

Mutant 3 was run alone with the new case in the sign-off run's own mutant
bench (``+signoff_mutant=3``). The other survivors are argued from the RTL,
and "reasoning" again marks an argument that no proof of this project has
checked.

.. list-table::
   :header-rows: 1

   * - Number
     - Draw
     - Change
     - Caught by
   * - 3
     - all
     - rtl/map_bank.sv:184, bank 3: the field height write
       (``height[local_stream] <= op_last[7:0]``) for local stream 0
       inverted
     - Ordering run, case close_pending: VC-1 field pairs on stream 12 and
       MPEG-2 field pictures on stream 13 at once. No case had a field
       picture in bank 3 before. The mutant gives stream 12 a map of 11 x 1
       where 11 x 2 is expected.
   * - 10
     - all
     - rtl/vc1_bitplane.sv:77, lane 2: bit 3 of the Rowskip arm of
       ``skip_rows`` held at 0
     - None. Equivalent (reasoning): ``skip_rows`` is read only after the
       column flags of a Norm-6 or Diff-6 plane, where ``six_mode`` holds,
       so ``imode`` is not Rowskip and that arm is never the one selected.
       A Rowskip plane takes its row count from ``height`` in the mode step.
   * - 11
     - all
     - rtl/lane_mpeg2.sv:1164, lane 2: bit 1 of the parse context held at 0
       where ``next_component`` ends with ``mv_component`` set
     - None. Equivalent (reasoning and experiment), as mutant 10 of
       mutants-5: the surviving copy is the one after DUAL_PRIME, which
       always goes on to CBP or MB_ADDRESS, whose bit 1 is already 0.
   * - 31
     - all
     - rtl/clock_enable_hold.sv:22, front gate: ``|history_q`` inverted
     - None. Equivalent (reasoning), as in mutants-5: the mutant changes
       the front clock gate alone, and the edges that it gates or lets
       through come while every scanner register holds its own value.
   * - 93
     - control
     - rtl/lane_mpeg2.sv:1234, lane 0: ``new_row`` written in every cycle
     - None. Equivalent (reasoning), as in mutants-5: ``new_row_next``
       differs from ``new_row`` only in SLICE_A, whose step writes the right
       row before SLICE_SETUP reads it.
   * - 100
     - control
     - rtl/sram_port.sv:116, port B of lane 0's slice FIFO: ``macro_ren``
       held at 1
     - None. Equivalent (reasoning). Port B writes only for BIST, and the
       macro then also puts the written word on its read data. A BIST read
       is captured in ``rdata_q`` at the edge at which a following write
       changes that output, so its compare is unchanged, and the lane takes
       read data only three cycles after a read of its own, which BIST
       never overlaps because it starts only on an idle block. With
       ``scan_en`` high the macro is deselected.
   * - 108
     - control
     - rtl/map_bank.sv:238, bank 3: ``map_valid`` never set
     - None. Changes timing only (reasoning), as in mutants-5: every open
       then fills a region that already holds all ones, 128 cycles that the
       specification leaves free.
   * - 109
     - control
     - rtl/map_bank.sv:74, bank 0: ``open_bad`` held at 0
     - None. Equivalent (reasoning), because no input reaches it. The
       engines send the width and height of an open in 8 bits, and refuse
       sizes over 8,192 macroblocks at the sequence header or entry point,
       before any open. The opens at the start code take the same checked
       sizes.
   * - 110
     - control
     - rtl/lane_vc1.sv:1454, lane 3: the ``step && transient`` branch skipped
       for ``block_end``
     - None. Equivalent (reasoning), as in mutants-5: ``block_end`` is set
       only when ``advance`` is high, which needs ``transient`` low.

.. list-table::
   :header-rows: 1

   * - Draw
     - Needed
     - mutants-5
     - After the mends
   * - All modules
     - 26 of 30
     - 27
     - 26
   * - Control logic
     - 14 of 20
     - 16
     - 15

The draw was not run again after the new case. Mutant 3 fails the ordering
run in the sign-off run's mutant bench, so that draw would have 27 of 30
over all modules. The other eight survivors have no port-level test.

Mutants after the leaner bitplane step
--------------------------------------

The sign-off run of the lock, design, bench, mutants and coverage checks was
made again on the RTL of commit 5435573, whose bitplane step decides a
plane's tiles by comparing its size (run mend-bench-2). All five checks passed, the mutants in
897 s: 26 of 30 over all modules (86.7%) and 15 of 20 in the control draw
(75.0%), both by the design's own bench alone, with lines at 95.9% and
branches at 93.0%. The draw changed with the RTL. Mutant 3 is now caught by
the ordering run, and the survivors are 10, 11, 31, 93, 100, 108, 109 and
110 as above (mutant 10 now at rtl/vc1_bitplane.sv:81) and one new one.

.. list-table::
   :header-rows: 1

   * - Number
     - Draw
     - Change
     - Caught by
   * - 2
     - all
     - rtl/mbist_ctrl.sv:115: the ``BIST_CLEAR`` decode that sets the next
       value of ``bus_q.active`` reads as ``BIST_IDLE``
     - None. Equivalent (reasoning and experiment). The changed comparison
       is the copy that feeds ``bus_q.active`` alone, so in BIST_CLEAR that
       bit takes the drain arm's value and would be cleared at
       ``count_q`` 7. BIST_CLEAR is entered with ``count_q`` at 0 and left
       at 3, so the bus is unchanged. A scratch copy outside the repository
       with this change passed every default bench run and the
       ``bist_fault`` runs for bank 0 in both simulators, while the same
       change at ``count_q`` 1 fails the idle run (BIST status
       ``0x00000006``, expected ``0x0003ff02``).

The full sign-off run mend-signoff-2, on the same RTL, set mutants 2 and 19
of the all-modules draw aside by the command's rule for changes that touch
only a RAM's idle pins, unused reads, the order of words or scan mode, and
redrew them. It reached 27 of 30 over all modules (90.0%) and 15 of 20 in
the control draw (75.0%), and its survivors are those of mend-bench-2 but
mutant 2: 10, 11 and 31 over all modules and 93, 100, 108, 109 and 110 in
the control draw, each given in the tables above
(``runs/signoff_mend_signoff_2.txt``).
