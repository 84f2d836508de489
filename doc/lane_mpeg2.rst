MPEG-2 syntax engine
====================

``lane_mpeg2`` is the engine that a lane runs for a stream whose standard is
MPEG-2 (ISO/IEC 13818-2). It parses every unit of the stream from its start
code to the next one, down to the last coefficient of every block, and turns
what it finds into error records and map requests. This section gives the
syntax that it covers, each check and its error code, the rules for map
requests, and the layout of the engine context, so that you can build a
reference model that gives the same records and requests bit for bit. The
engine ports are those of the Lane section of the unit interfaces.

Only the main profile syntax of the standard is parsed. The scalable syntax
(sequence scalable extension, picture spatial and temporal scalable
extensions, the macroblock type tables B.5 to B.8, and
``priority_breakpoint``) is out of scope and is reported as shown below.
MPEG-1 streams (ISO/IEC 11172-2) are reported, not parsed.

Units and start codes
---------------------

A unit is the payload between one start code and the next. The engine sees
the start code value with ``unit_start`` and the payload bits in ``window``.
Every unit is handled in two steps. The first step finishes what the last
unit left open (a pending extension check and a picture close). The second
step looks at the new unit.

.. list-table::
   :header-rows: 1

   * - Start code value
     - Unit
     - Handling
   * - ``00``
     - Picture header
     - Parsed, opens a picture
   * - ``01`` to ``AF``
     - Slice
     - Parsed to the macroblock and block layers
   * - ``B2``
     - User data
     - Skipped without a check
   * - ``B3``
     - Sequence header
     - Parsed
   * - ``B5``
     - Extension
     - Parsed or skipped by its identifier (table below)
   * - ``B7``
     - Sequence end
     - Payload must be zero stuffing
   * - ``B8``
     - Group of pictures header
     - Parsed
   * - ``B4`` (sequence error)
     - None
     - UNEXPECTED, rest skipped
   * - ``B0``, ``B1``, ``B6``, ``B9`` to ``FF``
     - Reserved or system code
     - UNEXPECTED, rest skipped

.. list-table:: Extension identifiers
   :header-rows: 1

   * - Identifier
     - Extension
     - Handling
   * - 1
     - Sequence extension
     - Parsed; must directly follow a sequence header
   * - 2
     - Sequence display extension
     - Parsed
   * - 3
     - Quant matrix extension
     - Parsed
   * - 8
     - Picture coding extension
     - Parsed; must directly follow a picture header
   * - 4, 7, 11, 12
     - Copyright, picture display, camera parameters, ITU-T
     - Skipped without a check
   * - 5, 9, 10
     - Scalable extensions
     - HEADER_VALUE, rest skipped
   * - 0, 6, 13, 14, 15
     - Reserved
     - HEADER_VALUE, rest skipped

Every parsed header must be followed by zero bits only up to the next start
code (TRAILING otherwise). A unit whose payload ends before its syntax does
gives TRUNCATED. A header takes effect only when its whole unit has been
parsed without a fault. A faulty sequence header or sequence extension
leaves the sequence not valid. A faulty picture header or picture coding
extension rejects the picture.

Sequence state
--------------

The sequence is valid after a sequence header and its sequence extension
have both been parsed without a fault and the picture size passes the size
check. It becomes not valid at the start of every sequence header, at a
sequence end code, and in the reset context. These values are kept from the
headers:

- ``mb_width`` is ``(horizontal_size_value + 15) / 16``, rounded down.
- ``mb_height`` is ``(vertical_size_value + 15) / 16`` when
  ``progressive_sequence`` is 1, and that value rounded up to the next even
  number when it is 0.
- ``chroma_format``, and whether ``vertical_size_value`` is above 2,800.

The size check is made at the end of the sequence extension. OVERSIZE is
given when ``horizontal_size_extension`` or ``vertical_size_extension`` is
not 0, when ``mb_width`` or ``mb_height`` is above 255 (the map record holds
8 bits of each), or when ``mb_width x mb_height`` is above 8,192.

When the unit that follows a sequence header is not an extension unit with
identifier 1, that unit's first step gives NO_EXTENSION for the sequence
header and the sequence stays not valid. That unit is then parsed as usual
and can give its own record too. A sequence header that gave a record of its
own gives no NO_EXTENSION. A sequence extension that follows a faulty
sequence header is parsed and reports its own faults, but takes no effect.

A field that runs past the end of its unit gives TRUNCATED, ahead of any
check of the field's value.

Picture state
-------------

A picture start code of a stream whose sequence is not valid gives
NO_SEQUENCE. That picture and its slices are skipped without further
records, and no map region is opened for it.

Otherwise the picture number is counted up, and a map region is opened. The
picture number starts at 0 for the first such picture after the reset
context, and error records carry it modulo 256. The picture header must be
followed directly by a picture coding extension. When the next unit is not
an extension unit with identifier 8, its first step gives NO_EXTENSION for
the picture header and rejects the picture.

``MAP_OPEN`` is sent at the picture start code, with ``first`` set to
``mb_width`` and ``last`` to ``mb_height``, because the picture structure is
not known before the picture coding extension. When the picture coding
extension of a field picture ends without a fault, ``MAP_FLAG`` with no
flags, ``first`` set to ``mb_width`` and ``last`` to ``mb_height / 2`` gives
the region the field height. A rejected picture keeps the height
``mb_height``.

A slice is parsed when its picture header and picture coding extension were
both parsed without a fault. The picture coding extension and the slices
of a rejected picture are skipped without records. A slice after a sequence header, group of pictures header,
sequence end or closed picture, with no picture header since, gives
UNEXPECTED.

Map requests
------------

The engine sends map requests (``engine_map_t``) in this order for one unit.

.. list-table::
   :header-rows: 1

   * - Request
     - Sent
   * - ``MAP_CLEAR``
     - When a slice of a picture with an open map region ends, for the range
       ``first`` to ``last`` of macroblocks that it finished, if it finished
       any. A slice ends at its last macroblock, at its first fault, at a
       TRUNCATED fault and at a discontinuity.
   * - ``MAP_CLOSE``, no flags
     - In the first step of a unit, while a map region is open, when the
       unit is a picture header, sequence header, group of pictures header,
       sequence end, sequence error or reserved code, or when it is a user
       data or extension unit and a slice of the picture has been parsed.
       The picture then ends.
   * - ``MAP_OPEN``, and ``MAP_FLAG`` with the field height
     - As given above.
   * - ``MAP_CLOSE``, ``FLAG_END_NOT_SEEN``
     - When a slice row is above the row of the last slice of the picture.
       The slice then starts a new picture without a header, which is parsed
       with the parameters of the last picture and has no map region.
   * - ``MAP_FLAG``, ``FLAG_DISCONTINUITY``
     - At a discontinuity, while a map region is open.

Because the region is opened at the picture start code, a close from
outside (a stream disable or a stream timeout) before the picture coding
extension has ended closes it with the height ``mb_height``, as at a
discontinuity, and the bank drops the later requests of that picture.

The slice row is ``slice_vertical_position - 1``, plus
``slice_vertical_position_extension x 128`` when ``vertical_size_value`` is
above 2,800. The first macroblock of a slice is the address given by its
first ``macroblock_address_increment``, and the macroblocks before it in
the row do not belong to the slice. A macroblock is finished when its last
element has been parsed without a fault. Skipped macroblocks between two
macroblocks of a slice count as finished once the increment that skips them
has passed its checks.

A discontinuity ends the unit in progress without an error record. A slice
in progress sends its ``MAP_CLEAR``. A header in progress does not take
effect, so a sequence header or extension cut by a discontinuity leaves the
sequence not valid, and a picture waiting for its coding extension is
rejected. The rest of the unit is skipped until the next start code.

A stream disable or timeout closes the picture outside the engine
(interface specification, sections Stream configuration and Stream
timeout). A slice that has not ended by then has sent no ``MAP_CLEAR``, so
the close clears nothing of it.

Error records
-------------

A unit gives at most one error record, for its first fault in bitstream
order, and the rest of the unit is skipped. The NO_EXTENSION record for a
sequence or picture header is given in the first step of the unit that
follows it, and counts for the header. The macroblock address of a record is
chosen as follows:

- 0x1FFF for every fault in a unit other than a slice, for UNEXPECTED and
  SLICE_ORDER on a slice, and for TRUNCATED inside the slice position
  extension or ``quantiser_scale_code`` of a slice header.
- ``row x mb_width`` for QUANT and TRUNCATED in the rest of the slice header.
- For TRAILING in a slice, the address after its last macroblock.
- For a fault inside a macroblock, the address of that macroblock. Until its
  ``macroblock_address_increment`` has been decoded, this is the address of
  the last macroblock plus 1, plus 33 for each ``macroblock_escape`` already
  read. Addresses above 0x1FFF are given as 0x1FFF.

Checks
------

Header fields
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Syntax element
     - Fault
     - Code
   * - ``horizontal_size_value``, ``vertical_size_value``
     - 0
     - HEADER_VALUE
   * - ``aspect_ratio_information``
     - 0, or 5 to 15
     - HEADER_VALUE
   * - ``frame_rate_code``
     - 0, or 9 to 15
     - HEADER_VALUE
   * - ``constrained_parameters_flag``
     - 1
     - HEADER_VALUE
   * - Quantiser matrix entries (sequence header and quant matrix extension)
     - 0
     - HEADER_VALUE
   * - ``chroma_format``
     - 0
     - HEADER_VALUE
   * - ``video_format``
     - 6 or 7
     - HEADER_VALUE
   * - ``colour_primaries``, ``transfer_characteristics``,
       ``matrix_coefficients``
     - 0
     - HEADER_VALUE
   * - Group of pictures ``time_code``
     - Hours above 23, minutes, seconds or pictures above 59
     - HEADER_VALUE
   * - ``picture_coding_type``
     - 0, 4 (D picture) or 5 to 7
     - HEADER_VALUE
   * - ``full_pel_forward_vector``, ``full_pel_backward_vector``
     - 1
     - HEADER_VALUE
   * - ``forward_f_code``, ``backward_f_code`` (picture header)
     - Not 7
     - HEADER_VALUE
   * - ``f_code[s][t]``
     - 0 or 10 to 14, or not 15 where the picture type needs 15 (both
       backward codes of I and P pictures, and the forward codes of an I
       picture without concealment motion vectors)
     - HEADER_VALUE
   * - ``picture_structure``
     - 0
     - HEADER_VALUE
   * - Every ``marker_bit``
     - 0
     - MARKER
   * - ``quantiser_scale_code`` (slice and macroblock)
     - 0
     - QUANT
   * - Sequence extension not after a sequence header, picture coding
       extension not after a picture header and outside a rejected picture
     -
     - UNEXPECTED

Fields not listed are parsed and not checked, among them
``profile_and_level_indication``, ``bit_rate_value``, the
``extra_bit_picture`` and ``extra_bit_slice`` loops, ``intra_slice`` and the
reserved slice bits, and the display sizes.

Slice and macroblock layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice header is ``quantiser_scale_code``, preceded by
``slice_vertical_position_extension`` when ``vertical_size_value`` is above
2,800, then the optional ``intra_slice_flag`` group and the
``extra_bit_slice`` loop. Macroblocks then follow until the next 23 bits of
the stream are 0. The bits after the last macroblock must all be 0, and the
start code that ends the unit supplies the zeros after the payload.

The picture height is ``mb_height`` for a frame picture and
``mb_height / 2`` for a field picture.

.. list-table::
   :header-rows: 1

   * - Check
     - Code
   * - Slice row at or beyond the picture height
     - SLICE_ORDER
   * - First macroblock of a slice below the end of the macroblocks that
       earlier slices of the picture finished (0 at the picture start)
     - MB_ADDRESS
   * - Macroblock outside the slice row
     - MB_ADDRESS
   * - Skipped macroblock (increment above 1 or an escape) in an I picture
     - MB_ADDRESS
   * - No entry of tables B.1 (increment, including the MPEG-1 stuffing
       code), B.2 to B.4 (macroblock type), B.9, B.10, B.12 to B.15
     - VLC
   * - ``frame_motion_type`` or ``field_motion_type`` of 0, or dual prime in a
       B picture
     - VLC
   * - ``motion_code`` for a direction whose ``f_code`` is 15
     - MOTION_VECTOR
   * - Motion differential above ``16 x f - 1`` (``motion_code`` +16 with
       ``f_code`` 1, or with a residual of ``f - 1``)
     - MOTION_VECTOR
   * - Concealment ``marker_bit`` of 0
     - MARKER
   * - ``coded_block_pattern_420`` of 0 in the 4:2:0 format
     - CBP
   * - ``dct_dc_size`` above ``8 + intra_dc_precision``
     - DC_SIZE
   * - Coefficient index past 63
     - RUN
   * - Escape level 0 or -2048
     - LEVEL
   * - Non-zero bit after the last macroblock or a header
     - TRAILING

The coefficient index starts at 1 in an intra block (after the DC
coefficient) and at 0 in a non-intra block. A coefficient with ``run`` is
placed at ``index + run``, which must not be above 63, and the index then
moves one past it. ``end_of_block`` after the 64th coefficient is legal.
Intra blocks use table B.15 when ``intra_vlc_format`` is 1 and table B.14
otherwise; non-intra blocks use table B.14, whose first coefficient is coded
``1s``. An escape is ``000001``, a 6-bit run and a 12-bit signed level, and
counts as one code.

``alternate_scan``, ``q_scale_type``, ``top_field_first``,
``repeat_first_field``, ``progressive_frame`` and the composite display
fields change no check. The block count is 6, 8 or 12 for 4:2:0, 4:2:2 and
4:4:4, and ``coded_block_pattern_1`` or ``coded_block_pattern_2`` extends the
pattern to blocks 6 to 11. Concealment vectors are parsed as one frame
vector in a frame picture and one field vector in a field picture.

These checks are not made: the reconstructed motion vector (the predictors
do not fit the context), the range of dual prime vectors and of the
reconstructed DC value, the profile and level limits, and the order of
extensions after a picture coding extension.

Engine context
--------------

The context is 216 bits, stored at the end of every segment and loaded at
the start of the next one. All zeros is the reset context, in which the
engine skips bits until the first start code. Bits 215 to 203 are 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - Parse state
   * - 10:6
     - Step count (quantiser matrix words, DC size, residual length)
   * - 12:11
     - Quantiser matrix flag index
   * - 15:13
     - Unit kind: 0 other, 1 sequence header, 2 sequence extension, 3
       picture header, 4 picture coding extension, 5 slice
   * - 16
     - Sequence valid
   * - 17
     - Sequence extension expected
   * - 26:18
     - ``mb_width`` (511 after a non-zero size extension)
   * - 35:27
     - ``mb_height`` (511 after a non-zero size extension)
   * - 37:36
     - ``chroma_format``
   * - 38
     - ``vertical_size_value`` above 2,800
   * - 40:39
     - Picture state: 0 none, 1 coding extension expected, 2 ready, 3
       rejected
   * - 41
     - Field height pending (the region is open with the height
       ``mb_height`` until the picture coding extension ends)
   * - 42
     - Map open
   * - 43
     - A slice of the picture has been parsed
   * - 45:44
     - ``picture_coding_type`` (1 I, 2 P, 3 B)
   * - 61:46
     - ``f_code``, 4 bits each in the order [0][0], [0][1], [1][0], [1][1]
       from bit 46
   * - 63:62
     - ``intra_dc_precision``
   * - 65:64
     - ``picture_structure``
   * - 66
     - ``frame_pred_frame_dct``
   * - 67
     - ``concealment_motion_vectors``
   * - 68
     - ``intra_vlc_format``
   * - 76:69
     - Row of the last slice
   * - 80:77
     - Macroblock motion backward, motion forward, pattern, intra (bit 77)
   * - 83:81
     - Dual prime, field format, two vectors (bit 81)
   * - 86:84
     - Vector position: component, vector, direction (bit 84)
   * - 87
     - ``motion_code`` +16 waiting for its residual
   * - 99:88
     - Blocks still to parse, bit ``88 + i`` for block ``i``
   * - 100
     - Next coefficient is the first of a non-intra block
   * - 101
     - No macroblock of the slice parsed yet
   * - 104:102
     - Quantiser, DCT type and motion type (bit 102) present in the
       macroblock
   * - 112:105
     - Start code value of the unit
   * - 126:113
     - Macroblock address, at most 8,192
   * - 139:127
     - First macroblock of the slice
   * - 153:140
     - End of the finished macroblocks (exclusive)
   * - 154
     - The slice has a first macroblock
   * - 168:155
     - End of the slice row (exclusive)
   * - 182:169
     - End of the finished macroblocks of earlier slices
   * - 189:183
     - Coefficient index
   * - 190
     - The unit has given its error record
   * - 191
     - A slice is in progress
   * - 192
     - The slice belongs to a picture with an open map region
   * - 200:193
     - Picture number, modulo 256
   * - 201
     - A picture has been counted
   * - 202
     - The last sequence header was parsed without a fault

The parse state values are 0 skip, 1 done, 2 trailing bits, 3 second step of
a unit, then the header and macroblock steps in the order of the syntax. A
reference model that keeps its own parse position needs only the sequence,
picture, slice and address fields.

Segments
--------

A unit can be cut into many segments, and the engine gives the same records
and requests wherever the cuts fall. When a segment starts a new unit while
the last segment of the stream did not end its unit, the lane first runs the
engine on the bits that it kept, as if the unit ended there, and then starts
the new unit. A discontinuity drops the kept bits instead. The lane stores
the context only after the engine has taken no step for two cycles and its
queues are empty, so that every event has reached the context.

Lookahead
~~~~~~~~~

The engine reads an element only when the bits that it waits for are in
the 32-bit window, or when the unit ends within the window. A parse state
that reads bits waits for 1 to 32 of them. At a segment end that is not the
end of the unit, the engine therefore stops before the first element whose
lookahead reaches past the segment. If a discontinuity follows, that element and
everything after it are lost, so a model must apply the same lookahead to
tell which macroblocks a cut slice finished.

.. list-table::
   :header-rows: 1

   * - Element
     - Bits waited for
   * - Fixed-length fields and groups
     - Their length
   * - ``intra_slice_flag`` or ``extra_bit_slice``, with the 8 bits that
       follow a 1
     - 9
   * - ``macroblock_address_increment`` or ``macroblock_escape``, and the
       end of the slice
     - 23
   * - ``macroblock_type``
     - 6
   * - ``motion_code``
     - 11
   * - ``dmvector``
     - 2
   * - ``coded_block_pattern_420``
     - 9
   * - ``dct_dc_size_luminance``, ``dct_dc_size_chrominance``
     - 10
   * - DCT coefficient or ``end_of_block``, escape included
     - 24
   * - Zero stuffing after a header or the last macroblock
     - 1

The groups read as one element are: ``horizontal_size_value`` to
``frame_rate_code`` (32), ``bit_rate_value`` to
``load_intra_quantiser_matrix`` (31), each four quantiser matrix entries
(32), ``profile_and_level_indication`` to the marker bit of the sequence
extension (28), ``vbv_buffer_size_extension`` to ``frame_rate_extension_d``
(16), ``video_format`` with ``colour_description`` (4), the three colour
fields (24), ``display_horizontal_size`` to ``display_vertical_size`` (29),
the group of pictures header (27), ``temporal_reference`` to ``vbv_delay``
(29), the vector fields of the picture header with the first
``extra_bit_picture`` (1, 5 or 9 in I, P and B pictures), each
``extra_information_picture`` with the next ``extra_bit_picture`` (9),
``f_code`` to ``composite_display_flag`` (30), the composite display fields
(20), ``slice_vertical_position_extension`` with ``quantiser_scale_code``
(8), and the ``frame_motion_type`` or ``field_motion_type``, ``dct_type``
and ``quantiser_scale_code`` of a macroblock, as far as they are present (1
to 8). Every other field is an element of its own.

Timing
------

The engine takes one code a cycle: one variable-length code, including a
24-bit escape, or one fixed-length field or group of fields of a header. All
code tables are decoded in parallel from ``window`` and one is selected by
the registered parse state, so ``consume`` does not wait for any other logic.
The coefficient index, macroblock addresses and map ranges are tracked one
cycle later, and a fault found there stops the parse one code late. Records
and requests wait in small queues, and the engine stops stepping while they
cannot take the requests of two more codes. Each unit start takes two
cycles without bits.

Trial synthesis of one lane (this engine, the window and the lane control)
at the slow corner gives about 6,500 cells, 628 of them flops. The
code-length loop from the parse state through table select, ``consume`` and
the window shift takes 4.9 ns before placement, without wire loads, against
the 6.5 ns budget.
