Interface
=========

``orthoclase_sed`` takes the elementary streams of up to 16 programs on one
AXI4-Stream input, checks their syntax, and sends an error record for each
fault it finds and a damage map for each picture on a second AXI4-Stream
output. Software configures it through a 25 MHz request and acknowledge
register port. This document gives everything that can be seen at the ports
and registers, and is the reference that the testbench checks against.
``LANES`` is 4, so there are 16 streams (``4 x LANES``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 127.5 MHz (7.843 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``in_tdata``
     - in
     - 64
     - core_clk
     - Stream bytes, byte 0 (bits 7:0) first in stream order
   * - ``in_tkeep``
     - in
     - 8
     - core_clk
     - Byte enables, contiguous from byte 0
   * - ``in_tid``
     - in
     - 4
     - core_clk
     - Stream number, 0 to 15
   * - ``in_tuser``
     - in
     - 1
     - core_clk
     - Discontinuity before this chunk (first beat of a chunk only)
   * - ``in_tlast``
     - in
     - 1
     - core_clk
     - Last beat of a chunk
   * - ``in_tvalid``
     - in
     - 1
     - core_clk
     - Beat valid
   * - ``in_tready``
     - out
     - 1
     - core_clk
     - Beat accepted when ``in_tvalid`` and ``in_tready`` are both high
   * - ``rpt_tdata``
     - out
     - 64
     - core_clk
     - Report record beats
   * - ``rpt_tlast``
     - out
     - 1
     - core_clk
     - Last beat of a record
   * - ``rpt_tvalid``
     - out
     - 1
     - core_clk
     - Beat valid
   * - ``rpt_tready``
     - in
     - 1
     - core_clk
     - Beat taken when ``rpt_tvalid`` and ``rpt_tready`` are both high
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 25 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - Request, held until acknowledged
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - Write (1) or read (0)
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - Byte address; bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - Acknowledge, high for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid while ``reg_ack`` is high
   * - ``reg_irq``
     - out
     - 1
     - reg_clk
     - Interrupt, high while an enabled status bit is set
   * - ``test_clk0`` to ``test_clk3``
     - in
     - 1 each
     -
     - Test clocks, 50 MHz, one for each scan shift group
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional use; 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - test_clk
     - Scan shift enable
   * - ``scan_in``
     - in
     - 16
     - test_clk
     - Scan chain inputs, four for each shift group
   * - ``scan_out``
     - out
     - 16
     - test_clk
     - Scan chain outputs

``test_mode`` and ``scan_en`` must be held at 0 in functional use.
The scan chain of ``scan_in[4g+k]`` to ``scan_out[4g+k]`` is clocked by
``test_clk<g>`` in shift.

Stream input
------------

The input carries chunks. A chunk is a run of beats of one stream that ends
with ``in_tlast``. Every beat of a chunk carries the same ``in_tid``.
``in_tkeep`` is all ones on every beat but the last, where it holds 1 to 8
contiguous ones from byte 0. A chunk can hold any number of bytes. Chunks of
different streams may follow each other in any order, as a transport
demultiplexer delivers them. ``in_tuser`` on the first beat of a chunk says
that bytes of this stream were lost before the chunk. It is ignored on other
beats.

The bytes of one stream, in chunk order, form its elementary stream: an MPEG-2
video elementary stream (ISO/IEC 13818-2) or a VC-1 Advanced Profile
elementary stream (SMPTE 421M, Annex E start codes with emulation prevention
bytes), as ``STREAM_CFG.standard`` selects.

Beats of a stream that is disabled are accepted and dropped. Their bytes are
counted in ``DROP_TOTAL``.

``in_tready`` is low:

- while ``core_rst_n`` is low and after it rises until the first beat can
  be taken (section Resets),
- while memory BIST runs (from the accepted start until ``BIST.done``),
- while the slice FIFO of the lane that the next segment goes to cannot take
  it, and while the FIFO write port is still busy with the previous beat.

The FIFO write port takes 4 bytes a cycle, and each segment costs one more
cycle for its descriptor. Back-to-back 184-byte chunks are therefore accepted
at 184 / 47 = 3.9 bytes a cycle (4.0 Gb/s at 127.5 MHz) when the lanes keep
up, and at about 3.8 bytes a cycle when every chunk also holds a start code.
Each stream may peak at 80 Mb/s, 1,280 Mb/s for the 16 streams.

Report output
-------------

Every record starts with a header beat whose bits 63:56 give its type, and
ends with ``rpt_tlast``. Once ``rpt_tvalid`` is high it stays high, with the
beat unchanged, until the beat is taken, and the beats of one record follow
each other without a gap. Reserved bits are 0. Stream fields are 5 bits wide, and their top bit is 0
while there are 16 streams.

Error record, one beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - Type, ``0x01``
   * - 55:32
     - Reserved
   * - 31:27
     - Stream
   * - 26:21
     - Error code (table below)
   * - 20:8
     - Macroblock address of the fault, ``0x1FFF`` for a fault above the
       slice layer
   * - 7:0
     - Picture number of the stream, modulo 256

Map record, a header beat and ``ceil(N / 64)`` data beats, where ``N`` is the
picture's width times its height in macroblocks:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - Type, ``0x02``
   * - 55:51
     - Stream
   * - 50
     - End not seen: the picture was closed by a stream disable, a timeout,
       or a slice position that stepped backward
   * - 49
     - Partly parsed: a VC-1 picture whose macroblock layer was parsed only
       in the first row of each slice
   * - 48
     - Discontinuity: ``in_tuser`` arrived while the picture was open
   * - 47:40
     - Width in macroblocks
   * - 39:32
     - Height in macroblocks (of the field, for a field picture)
   * - 31:16
     - Reserved
   * - 15:0
     - Picture number of the stream, modulo 65,536

Data beat ``k`` holds macroblocks ``64k`` to ``64k + 63`` in raster order, bit
``i`` for macroblock ``64k + i``. A bit is 1 when that macroblock is damaged.
Bits past ``N - 1`` in the last beat are 0.

The picture number counts the pictures of a stream that opened a map region
since the core reset, the end of memory BIST or the rise of the stream's
enable, whichever came last, starting from 0 for the first. A picture opens a map
region at its picture start code (MPEG-2) or frame or field start code
(VC-1, and its frame header when the frame start code is implied), when the
stream's sequence header is valid and the picture has at most 8,192
macroblocks. Error records carry the number of the picture that is open, or
of the last one opened.

A macroblock is damaged unless a slice parsed it without fault. Each slice
clears the macroblocks from its first one up to the last one that it finished
before a fault or before its end; skipped macroblocks count as finished.
A picture is closed, and its map record sent, at the first start code after its
slices that begins a new picture or sequence level unit (sequence header, GOP
or entry point, picture, frame, sequence end), before that header is applied,
so that the record carries its own picture's size. The MPEG-2 and VC-1
parsing sections give the full list for each standard, with the handling of
user data and of a VC-1 field start code. A slice start code
whose vertical position is below the previous slice's also closes the picture
(flag *end not seen*), and the slice is then taken as the first of a picture
that has no header, so it is parsed without a map. Disabling a stream and a
stream timeout close its open picture with the same flag.

A discontinuity ends the slice in progress, which clears only what it
finished, and sets the discontinuity flag of the open picture. The picture
stays open.

Error codes
~~~~~~~~~~~

A slice or header that holds a fault gives one error record, for the first
fault found. The rest of that unit (up to the next start code) is skipped.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Fault
   * - 1
     - UNEXPECTED
     - A start code where the syntax does not allow it (slice before any
       picture header, a reserved start code value)
   * - 2
     - HEADER_VALUE
     - A forbidden or reserved value in a header field
   * - 3
     - MARKER
     - A marker bit that is 0
   * - 4
     - SLICE_ORDER
     - A slice vertical position beyond the picture
   * - 5
     - MB_ADDRESS
     - A macroblock address beyond the picture or not above the previous one
   * - 6
     - VLC
     - A bit pattern that no entry of the code table in use matches
   * - 7
     - RUN
     - A run that takes the coefficient index past 63
   * - 8
     - LEVEL
     - An escape level of 0 or outside its range
   * - 9
     - MOTION_VECTOR
     - A motion vector outside the range that its f_code or MVRANGE allows
   * - 10
     - TRUNCATED
     - A unit that ends inside a macroblock or header
   * - 11
     - OVERSIZE
     - A sequence header with more than 8,192 macroblocks a picture, or
       more than 255 macroblocks across or down
   * - 12
     - EMULATION
     - A VC-1 byte sequence 00 00 03 followed by a byte above 03
   * - 13
     - BITPLANE
     - A VC-1 bitplane that does not decode to its size
   * - 14
     - ESCAPE_MODE
     - A VC-1 escape mode 3 length code that is reserved or too short for
       the level
   * - 15
     - NO_EXTENSION
     - An MPEG-2 sequence header without a sequence extension (MPEG-1), or
       a picture header without a picture coding extension
   * - 16
     - QUANT
     - A quantiser scale code of 0
   * - 17
     - DC_SIZE
     - An intra DC size above what the intra DC precision allows
   * - 18
     - CBP
     - A coded block pattern of 0 where the format forbids it
   * - 19
     - TRAILING
     - Bits other than zero stuffing between the last macroblock and the
       next start code
   * - 20
     - NO_SEQUENCE
     - A picture of a stream whose sequence header is not valid

Register port
-------------

A transfer starts when ``reg_req`` is high at a rising edge of ``reg_clk``
while the port is idle. ``reg_we``, ``reg_addr`` and ``reg_wdata`` must be held
until ``reg_ack`` has been seen high. ``reg_ack`` is high for exactly one cycle,
and ``reg_rdata`` holds the read data in that cycle (0 for a write). The
requester then drops ``reg_req``. The port takes no new transfer until it has
seen ``reg_req`` low for one cycle. ``reg_ack`` is first seen high at the
fifth rising edge of ``reg_clk`` after the edge that first samples
``reg_req`` high, or up to the ninth while the core side finishes the
previous transfer, while the core runs.

A read of an unmapped address returns 0, and a write to one is ignored. Both
are acknowledged.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x5ED00104``
     - Bits 31:16 ``0x5ED0``, 15:8 version 1, 7:0 ``LANES``
   * - ``0x004``
     - ``STATUS``
     - RO
     - ``0x1``
     - Bit 0 idle: no byte is held anywhere between input and report port.
       The up to two zero bytes that the scanner keeps at the end of a
       stream's last chunk, as a possible start code prefix, do not count,
       and a disable of the stream drops them. Bit 1 BIST active.
   * - ``0x008``
     - ``BIST``
     - RW
     - 0
     - Write bit 0 = 1 to start memory BIST. Read: bit 0 BIST active, bit 1
       done, bit 2 pass, bit 3 refused, bits 17:8 failing macros
   * - ``0x00C``
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - Bit 0 error record sent, bit 1 map record sent, bit 2 BIST done
   * - ``0x010``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Enables for the bits of ``IRQ_STATUS``
   * - ``0x014``
     - ``TIMEOUT``
     - RW
     - 0
     - Bits 15:0, stream timeout in units of 1,024 ``core_clk`` cycles; 0
       turns it off
   * - ``0x020``
     - ``ERR_TOTAL``
     - RO, write clears
     - 0
     - Error records sent
   * - ``0x024``
     - ``MAP_TOTAL``
     - RO, write clears
     - 0
     - Map records sent
   * - ``0x028``
     - ``SEG_TOTAL``
     - RO, write clears
     - 0
     - Segments written to the slice FIFOs, empty ones included (see
       *Units and their interfaces*, section Slice FIFO)
   * - ``0x02C``
     - ``DROP_TOTAL``
     - RO, write clears
     - 0
     - Bytes dropped because their stream was disabled
   * - ``0x100 + 4s``
     - ``STREAM_CFG[s]``
     - RW
     - 0
     - Bit 0 enable, bit 1 standard (0 MPEG-2, 1 VC-1)
   * - ``0x200 + 4s``
     - ``STREAM_COUNT[s]``
     - RO, write clears
     - 0
     - Bits 31:16 error records, bits 15:0 map records of stream ``s``

Counters saturate at their largest value. Bits not named read 0 and ignore
writes. ``STATUS`` bit 0 is 0 while BIST runs. The memory BIST failing macro mask
numbers the macros: slice FIFOs 0 to 3, damage banks 4 to 7, state macro 8,
error queue 9.

Stream configuration
~~~~~~~~~~~~~~~~~~~~

A stream's enable rising from 0 to 1 clears its state-valid bit, so its next
bytes are parsed from the reset context, which waits for a sequence header.
A write takes the standard bit when the stream was disabled before it or
when it writes enable 0. A write to an enabled stream that keeps enable at 1
keeps the old standard, so a running stream never changes standard.

Disabling a stream drops its later beats at the input. Segments already
accepted are parsed to their end, and the open picture is then closed with
*end not seen*. A slice whose unit has not ended by this close clears
nothing more, and a VC-1 slice still waiting for its end row has no end row
resolved, so its rows stay damaged. Software must wait until ``STATUS`` bit
0 (idle) is set before it enables the stream again. An enable that comes
earlier can be followed by the late state write of an old segment, and the
stream's first units are then parsed from that state.

Stream timeout
~~~~~~~~~~~~~~

When ``TIMEOUT`` is not 0, a stream with an open picture and no segment in any
lane, whose last segment was accepted ``TIMEOUT x 1024`` or more cycles ago, has
its picture closed with *end not seen*. The time is counted in steps of 1,024
cycles, so a close comes between ``(TIMEOUT - 1) x 1024`` and ``TIMEOUT x 1024``
cycles after the last segment. At this close, slices are treated as at a
disable.

Memory BIST
~~~~~~~~~~~

Writing 1 to ``BIST`` bit 0 asks for a start. The start is accepted when every
stream is disabled and the block is idle (``STATUS`` bit 0): no beat between
the input and the lanes, no segment in any lane, no map request, picture
close or map readout pending, the error queue empty and no record leaving
the report port. Otherwise ``BIST.refused`` is set and nothing else changes.

An accepted start clears ``done``, ``pass``, ``refused`` and the failing mask,
sets ``BIST.active`` and holds ``in_tready`` low. A march test (March C-, ten
operations per word, on both ports of a two-port macro) runs on all 10 macros
at once and takes about 10,500 ``core_clk`` cycles. At its end ``active``
falls, ``done`` rises, ``pass`` is 1 when no macro failed, the failing mask
names each macro that failed, ``IRQ_STATUS`` bit 2 is set, and every stream's
state-valid and map-valid bits are cleared, so no contents written by the
test are ever read as state or map. A write to ``BIST`` while BIST runs is
acknowledged and ignored.

Resets
------

Each reset asserts asynchronously and is released through a synchronizer in
its own clock domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Everything in the core domain: input path, slice FIFOs, lanes, state-
       valid and map-valid bits, error queue, report output, all registers
       and counters, BIST status, and the core side of the register port
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - The register port's request, acknowledge and read data registers on
       the ``reg_clk`` side, and ``reg_irq``

Memory contents are not cleared by either reset. The valid bits keep them
from being read.

A core reset alone:

- ``in_tready`` is low from the assertion. The first beat is taken at the
  19th rising edge of ``core_clk`` after ``core_rst_n`` rises (two edges in
  the reset synchronizer, then 16 cycles of startup), and a release close
  to an edge can add one cycle. A beat offered earlier is not taken.
- ``rpt_tvalid`` falls at the assertion, so a record can be cut short. The
  first record after the release starts with a header beat.
- A register transfer in progress waits. It is carried out after the core
  reset ends, on the reset registers, and acknowledged then, exactly once.
  The core carries out no access in the first 16 ``core_clk`` cycles after
  the release. A write that had been carried out just before the assertion
  can be carried out a second time.
- The port sees the core reset through a synchronizer of ``reg_clk``. A
  transfer that the core carried out before the assertion can therefore
  still be acknowledged at the first or second rising edge of ``reg_clk``
  after it, with its read data from before the reset, and a write
  acknowledged there is cleared by the reset. ``reg_ack`` rises at no later
  edge while the core is in reset.
- Every stream is disabled, so software must configure the streams again.

A register port reset alone:

- ``reg_ack`` and ``reg_irq`` are low from the assertion until the release.
- A transfer in progress is dropped and is not acknowledged. If the core had
  already carried it out, it stays carried out. The port then waits for the
  core side to finish that transfer before it takes a new one. The first
  transfer after the release is taken in the first cycle in which ``reg_req``
  is high, and acknowledged as usual.
- The core keeps running, and configuration and traffic are not disturbed.

Both resets together give both of these.

Order and conflicts
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Records of different streams
     - Order is free.
   * - Records of one stream
     - Error records leave in the order found. Map records leave in picture
       order. The order between a stream's error records and its map
       records is free.
   * - Two lanes with map requests for one bank in one cycle
     - The bank's arbiter takes them in round-robin order. Requests of one
       stream come from one lane at a time and are applied in order.
   * - A map clear and the readout of the same picture
     - Every clear of a picture is applied before its readout, and every
       readout before any clear of the next picture.
   * - A register write and a hardware update of one counter in one cycle
     - The write wins: the counter reads 0 afterwards.
   * - A write of 1 to an ``IRQ_STATUS`` bit and a new event in one cycle
     - The bit stays set.
   * - A stream disable and a segment of that stream in flight
     - Segments accepted before the write are parsed. Beats after it are
       dropped.
   * - BIST start request while traffic runs
     - Refused (``BIST.refused``); no beat is lost.
   * - Register access during BIST
     - Carried out. Configuration written then applies after BIST.

Idle behaviour
--------------

With no stream active, the root clock gates of the lanes, the input path, the
map banks and the report path are closed, so only the clock roots and the
register port run. A unit's gate opens while it has work or BIST runs, and
``scan_en`` forces every gate open.
