Units and their interfaces
==========================

This part of the specification fixes the hierarchy, the clocks of each unit
and the signals between units. Formats shared by several units are defined
in ``rtl/sed_pkg.sv``, and the external formats in the interface document.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Shift group
     - Root clock gate
   * - ``g_group[g].u_clock_mux``, ``g_group[g].g_other.u_test_clock_mux``
     - ``clock_mux``, outer (``test_mode``) and inner (``scan_en``, groups 1
       to 3)
     - g
     -
   * - ``u_reg_clock_mux``
     - ``clock_mux``
     - 0
     -
   * - ``u_core_reset_sync``, ``u_reg_reset_sync``
     - ``reset_sync``
     - 0
     -
   * - ``u_scanner``
     - ``scanner``
     - 0
     - ``u_front_clock_gate``
   * - ``u_dispatcher``
     - ``dispatcher``
     - 1
     - ``u_dispatch_clock_gate``
   * - ``g_lane[i].u_slice_fifo``
     - ``slice_fifo`` with ``u_ram`` (``sram_2p_512x32``)
     - write side 1, read side ``i x 4 / LANES``
     - dispatch, lane ``i``
   * - ``g_lane[i].u_lane``
     - ``lane``
     - ``i x 4 / LANES`` (lane ``i`` in group ``i`` at ``LANES`` = 4)
     - ``g_lane[i].u_lane_clock_gate``
   * - ``u_state_store``
     - ``state_store`` with ``g_ram[j].u_ram`` (``sram_1p_64x64``)
     - 2
     - ``u_state_clock_gate``
   * - ``u_error_queue``
     - ``error_queue`` with ``u_ram`` (``sram_2p_512x32``)
     - 0
     - ``u_report_clock_gate``
   * - ``u_map_crossbar``
     - ``map_crossbar``
     - 2
     - ``u_crossbar_clock_gate``
   * - ``u_report_tx``
     - ``report_tx``
     - 0
     - ``u_report_clock_gate``
   * - ``g_bank[b].u_map_bank``
     - ``map_bank`` with ``u_ram`` (``sram_1p_512x64``)
     - ``min(b + 1, 3)``
     - ``g_bank[b].u_bank_clock_gate``
   * - ``u_mbist_ctrl``
     - ``mbist_ctrl``
     - 3
     - ``u_bist_clock_gate``
   * - ``u_reg_port``
     - ``reg_port``
     - 0 (reg_clk side muxed to ``test_clk0``)
     - none
   * - ``u_csr``
     - ``csr``
     - 0
     - none

A root clock gate sits in the group of the units it clocks. The common
units are dealt to the groups so that each group holds about a quarter of
the flops (3,193, 3,082, 3,194 and 2,940 in the placement of the scan
netlist), which is why the dispatcher, the banks and the crossbar have gates
of their own. Each gate's
enable is held for two more edges after its unit goes quiet
(``clock_enable_hold``), so that an SRAM access still in a wrapper's input
register and a one-cycle event pulse still complete. Every root clock gate is a ``clock_gate`` (``sg13g2_slgcp_1`` inside, with
``scan_en`` on its test enable). Its enable is computed on the ungated group
clock. Each SRAM sits behind a wrapper module (``sram_2p_512x32``,
``sram_1p_512x64``, ``sram_1p_64x64``) whose macro instance is ``u_macro``.
The wrapper registers the macro's inputs, captures its read data in a
register with no logic before it, muxes the BIST values into its input
registers and compares its own read data. The macros' own BIST ports are
tied off, and ``A_DLY`` and ``B_DLY`` are tied to 1.

Clocking
--------

Group clock ``g`` is ``core_clk`` when ``test_mode`` is 0. When ``test_mode`` is
1 it is ``test_clk<g>`` while ``scan_en`` is 1 (shift), and ``test_clk0`` while
``scan_en`` is 0 (capture), so all four groups capture on one tester channel.
``scan_en`` changes only while the test clocks are stopped. The register port
clock is ``reg_clk`` when ``test_mode`` is 0 and ``test_clk0`` when it is 1.
Reset synchronizers are bypassed when ``test_mode`` is 1, so ``core_rst_n`` and
``reg_rst_n`` then act directly.

The register port's ``reg_clk`` registers are reset by the port reset alone.
The core side holds ``core_ready_q`` low from a core reset until 16 cycles
after its release, and takes no access meanwhile. ``u_core_ready_sync`` brings
that level to ``reg_clk``, where the port starts and acknowledges a transfer
only while it sees the core ready.

Slice FIFO
----------

Each segment takes a descriptor word (``descriptor_t``) followed by
``ceil(byte_count / 4)`` payload words. The dispatcher reserves the descriptor
word, writes the payload, and then writes the descriptor into the reserved
word, because ``byte_count`` is known only at the segment's end. The whole
segment is released to the lane together. Payload bytes are packed from bits
31:24 down, so the first byte of the segment is the most significant byte of
the first word. Unused bytes of the last word are 0. ``byte_count`` is 0 to
256. A descriptor with ``unit_start`` carries the start code value (the byte
after ``00 00 01``); the four start code bytes themselves are not in the
payload. ``unit_end`` says that the next byte of the stream is a start code. It is
set when a start code follows the segment in the same chunk, or when the
chunk ends with a complete ``00 00 01``. A chunk that ends with ``00`` or
``00 00`` keeps those bytes in the stream's history, and its segment has
``unit_end`` clear. When the next chunk does not complete a start code with
them, they are the first bytes of the stream's next segment and count
toward its 256 bytes. Whenever the stream's last segment left its unit open
(``unit_end`` clear), or the chunk carries a discontinuity, and the chunk
begins with a start code (or completes one with the held zeros), an empty
segment with ``unit_end`` set is written before the new unit. For example, after a chunk that ended in
non-zero bytes, a chunk of ``00 00 01 B2`` and 252 bytes without a start
code adds 2 to ``SEG_TOTAL``, and after a chunk that ended in ``00``, a
chunk of 256 non-zero bytes also adds 2. A cut at 256
bytes leaves ``unit_end`` clear. The byte after ``00 00 01`` is always the start
code value, so ``00 00 01 00 00 01`` holds one start code.
``discontinuity`` copies ``in_tuser`` of the chunk that began this segment.
``emulation_fault`` says that the scanner found ``00 00 03`` followed by a
byte above ``03`` in this segment of a VC-1 stream. ``outstanding`` is 1 when the stream had another segment in this lane's FIFO
or in this lane's parsing when this one was written. ``standard`` is the
stream's standard.

The read side is a first-word-fall-through stream: ``rd_valid``,
``rd_data[31:0]``, ``rd_ready``. The write side gives the dispatcher the free
word count.

Lane
----

``lane`` reads its FIFO, loads and stores the stream state, keeps the bit
window and drives one of two syntax engines, ``lane_mpeg2`` and ``lane_vc1``,
chosen by the descriptor's ``standard``. Both engines have these ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Lane clock and reset
   * - ``active``
     - in
     - 1
     - This engine parses the current segment
   * - ``ctx_load``
     - in
     - 1
     - Pulse: take ``ctx_in`` as the context (segment start)
   * - ``ctx_in``
     - in
     - 216
     - Context from the state word; all zeros is the reset context
   * - ``ctx_out``
     - out
     - 216
     - Context to store at segment end
   * - ``unit_start``
     - in
     - 1
     - Pulse: a new unit begins with ``start_code``
   * - ``start_code``
     - in
     - 8
     - The start code value
   * - ``discontinuity``
     - in
     - 1
     - Pulse at segment start when the descriptor has ``discontinuity``
   * - ``emulation_fault``
     - in
     - 1
     - Pulse at segment start when the descriptor has ``emulation_fault``
   * - ``window``
     - in
     - 32
     - The next 32 bits of the unit, most significant bit first
   * - ``window_bits``
     - in
     - 6
     - Valid bits in ``window``, 0 to 32
   * - ``window_final``
     - in
     - 1
     - The unit ends within ``window`` (no more bits follow)
   * - ``need_bits``
     - out
     - 6
     - Bits that the current element needs
   * - ``step``
     - out
     - 1
     - The engine advances this cycle
   * - ``consume``
     - out
     - 6
     - Bits taken when ``step`` is high, at most ``window_bits``
   * - ``unit_done``
     - out
     - 1
     - The engine has finished the current unit
   * - ``err_valid``, ``err_ready``, ``err``
     - out, in, out
     - 1, 1, ``engine_error_t``
     - Error records
   * - ``map_valid``, ``map_ready``, ``map``
     - out, in, out
     - 1, 1, ``engine_map_t``
     - Map requests

An engine steps only when ``active`` is high, ``window_bits >= need_bits`` or
``window_final`` is high, and its outputs are not held by ``ready``. The lane
ends a segment when the engine cannot step because the segment's bytes are
all in the window and the unit goes on. It then stores ``ctx_out``, the
unconsumed window bits (at most 31) and their count in the state word.

The code-length loop is ``window`` (a register) through the engine's table
decode to ``consume``, the pointer add and the barrel shift back into
``window``, in one cycle.

State word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Owner
     - Content
   * - 255:224
     - lane
     - Unconsumed bits, left-aligned
   * - 223:218
     - lane
     - Count of unconsumed bits
   * - 217:216
     - lane
     - Bit 216: inside a unit (the next segment continues it)
   * - 215:0
     - engine
     - The engine's context, laid out in the engine's section

All zeros is the reset context.

State store
~~~~~~~~~~~

A lane asks with ``st_req_valid``, ``st_req_ready``, ``st_req_write``,
``st_req_stream[4:0]`` and ``st_req_wdata[63:0]``. A write hands the state over
one 64-bit word a cycle: word 0 (bits 63:0) with the request, and words 1 to 3
in the three cycles after the grant, while the lane holds its state. The write
bus is a quarter of the state word so that only 256 wires from the lanes reach
the store beside its macro. A read is answered by a one-cycle ``st_rsp_valid``
with ``st_rsp_data[255:0]``, which is all zeros when the stream's state-valid
bit is clear. A write sets the state-valid bit. The
store clears a stream's state-valid bit when its enable rises, and all of
them at core reset and BIST end.

A lane skips the load only when the descriptor has ``outstanding`` set and the
segment directly before it in its own FIFO belonged to the same stream.

Segment done
~~~~~~~~~~~~

The lane pulses ``seg_done`` with ``seg_done_stream[4:0]`` to the dispatcher
once the segment's state write has been accepted and all its map requests
and error records have been accepted by the crossbar and the error queue.

Map requests and errors
~~~~~~~~~~~~~~~~~~~~~~~

The lane adds its stream to the engine's outputs: ``map_request_t`` to the
crossbar (``map_valid``, ``map_ready``) and ``error_record_t`` to the error
queue (``err_valid``, ``err_ready``). The crossbar sends a request to bank
``stream / 4``. Each bank has its own round-robin arbiter over all lanes and
a request queue that it applies in order. The dispatcher sends
``MAP_CLOSE`` with *end not seen* for a disable or a timeout, through the
same crossbar, as requester number ``LANES``.

Bank ``b`` holds streams ``4b`` to ``4b + 3``. Stream ``s`` has words
``(s mod 4) x 128`` to ``(s mod 4) x 128 + 127``, and macroblock ``m`` is bit
``m mod 64`` of word ``m / 64`` of its region. The bank keeps, for each of its
streams, the map-valid bit, the open bit, the picture's width and height,
the record flags and the 16-bit picture number. ``MAP_OPEN`` closes an open
picture first (with *end not seen*). ``MAP_FLAG`` with a ``last`` other than
0 also sets the open picture's height to ``last`` (the field height of a
region opened before its picture structure was known). ``MAP_CLOSE`` of a
stream with no open picture does nothing. A request at or past macroblock
8,192 is dropped.

Map readout goes from each bank to ``report_tx`` as a record stream
(``valid``, ``ready``, 64-bit data, ``last``). ``report_tx`` takes whole records
from the error queue and the banks in round-robin order.

SRAM wrappers
-------------

Each wrapper has, for each macro port P (``a`` and ``b`` on a two-port macro,
``a`` alone on a single-port one): ``P_clk``, ``P_en``, ``P_we``,
``P_addr[8:0]`` (``[5:0]`` on the 64-word macro), ``P_wdata``, ``P_wmask``
(1 bits are written; single-port macros only, used by the damage banks) and
``P_rdata``, and for the whole macro ``rst_n`` (the core reset) and
``scan_en``. The core reset clears each port's registered enables, and
nothing else in the wrapper is reset. A port's gated clock can stop with a
request still registered, or not run at all between power-up and the first
write through the other port, so a request that no reset cleared would
reach the macro at the port's next edge and write over data. While
``scan_en`` is high the wrapper holds the macro's enables low, so no macro
is accessed on pattern data in shift. BIST holds ``clear`` for four
cycles so that no compare in flight sets a fail flag afterwards. A request presented in cycle ``t`` is registered at the end of
``t``, the macro is accessed at the end of ``t + 1``, and its read data is
captured at the end of ``t + 2``, so ``P_rdata`` holds it in cycle ``t + 3``. A
new request can be presented every cycle.

BIST reaches every wrapper on ``bist_bus_t``: ``active`` hands the macro ports
to BIST, ``clear`` resets the wrapper's fail flag, ``port_b`` picks the port of
a two-port macro, ``write`` writes ``data`` repeated over the word at
``address``, and ``read`` reads that word and, three cycles later, compares it
with ``data`` repeated over the word. A mismatch sets the sticky output
``bist_fail``. A 64-word macro ignores commands with ``address`` of 64 or more.
