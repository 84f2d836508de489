VC-1 syntax engine
==================

``lane_vc1`` is the engine that a lane runs for a stream whose standard is
VC-1. It parses the Advanced Profile syntax of SMPTE 421M from each start
code to the next and turns what it finds into error records and map
requests. This section gives the syntax that it covers, each check with its
error code, the rules for map requests and the layout of the engine context,
so that you can build a reference model that gives the same records and
requests bit for bit. The engine ports are those of the Lane section of the
unit interfaces, and the error codes those of the interface specification,
section Error codes.

Emulation prevention bytes are removed by the scanner, so every unit reaches
the engine as its raw payload, most significant bit first.

Coverage
--------

The engine reads every header of the Advanced Profile in full and checks its
values: sequence header, entry-point header, frame header (progressive,
interlaced frame and interlaced field pictures), field header and slice
header, including a picture header repeated in a slice. Every bitplane of
every picture type is decoded to its size in all seven coding modes (raw,
Norm-2, Diff-2, Norm-6, Diff-6, Rowskip and Colskip).

Below the picture layer, the macroblock and block layers are parsed only in
the first macroblock row of each slice. The macroblocks of a row depend on
the row above for coded block pattern and motion vector prediction, and no
memory of the block holds that row. The first row is parsed in these
pictures:

- I and BI pictures and fields of any frame coding mode.
- P and B pictures of a progressive frame (``FCM`` progressive, or
  ``INTERLACE`` 0) whose ``SKIPMB`` plane, and in a B picture also the
  ``DIRECTMB`` plane, is raw-coded, and whose P motion vector mode is not
  mixed. The flag that records this is ``mb_layer`` (under P and B
  macroblock layer).

The rest of a slice, and every slice of a picture that is not in this list,
is skipped to the next start code. The map treatment of the skipped rows is
given under Map requests. P and B pictures are left out in three cases:

- Interlaced frame and field pictures, whose macroblock layer (``MBMODE``,
  ``IMVTAB`` and ``ICBPTAB`` tables, two and four field vectors) the engine
  does not decode.
- A P picture in mixed motion vector mode. ``HYBRIDPRED`` of blocks 2 and 3
  of a four-vector macroblock depends on the reconstructed vectors of that
  macroblock and of its left neighbour, even in the first row, and those
  vectors (about 100 bits) do not fit in the engine context.
- A ``SKIPMB`` or ``DIRECTMB`` plane that is not raw. Its bits are then not
  in the macroblock header, and the engine decodes a coded plane only to its
  size, so it cannot tell which macroblocks are skipped or direct.

.. list-table::
   :header-rows: 1

   * - Syntax
     - Handling
   * - Sequence, entry-point, frame, field and slice headers
     - Parsed and checked
   * - Bitplanes, all modes
     - Decoded to their size
   * - Macroblock layer of the first row of a slice, I and BI
     - Parsed: ``FIELDTX``, ``CBPCY``, ``ACPRED``, ``OVERFLAGMB``,
       ``MQUANT``, DC differentials and AC coefficients with all three
       escape modes
   * - Macroblock layer of the first row of a slice, P and B with
       ``mb_layer``
     - Parsed: ``SKIPMBBIT``, ``DIRECTBIT``, ``MVDATA``, ``BMVTYPE``,
       ``ACPRED``, ``CBPCY``, ``MQUANT``, ``TTMB``, ``TTBLK``,
       ``SUBBLKPAT``, intra and inter blocks with all three escape modes
   * - Macroblock layer of later rows, and of P and B pictures without
       ``mb_layer``
     - Skipped; the rows are cleared when the slice arrives whole
   * - Pan-scan windows, HRD parameters, display extension
     - Parsed, values not checked beyond the table below
   * - User data units
     - Skipped without a check

Motion vector differentials are decoded only as far as their length
depends on them. The long form of ``MVDATA`` has exactly as many bits as
the range that ``MVRANGE`` gives, and the standard wraps every
reconstructed vector into that range by a signed modulus, so no ``MVDATA``
can describe a vector outside it. The engine therefore gives no
MOTION_VECTOR record. The escape mode 3 length codes of the standard
(``ESCLVLSZ`` and ``ESCRUNSZ``) have no reserved values, so no ESCAPE_MODE
record is given either.

Units and start codes
---------------------

A unit is the payload between one start code and the next. Every unit is
handled in two steps. The first step finishes what the previous unit left
open (the rows of a slice that arrived whole, and a picture close). The
second step parses the new unit.

.. list-table::
   :header-rows: 1

   * - Start code value
     - Unit
     - Closes the picture
     - Handling
   * - ``0A``
     - End of sequence
     - Yes
     - Sequence and entry point become not valid; payload not read
   * - ``0B``
     - Slice
     - No (see Slices)
     - Parsed
   * - ``0C``
     - Field
     - Yes
     - Second field header, parsed
   * - ``0D``
     - Frame
     - Yes
     - Frame header, parsed, followed by the first slice
   * - ``0E``
     - Entry point
     - Yes
     - Parsed
   * - ``0F``
     - Sequence header
     - Yes
     - Parsed
   * - ``1B`` to ``1F``
     - User data
     - No
     - Skipped
   * - Any other value
     - Reserved or forbidden
     - No
     - UNEXPECTED, skipped

User data and reserved units leave the picture and a slice waiting for its
end row untouched, so the slice after them continues the picture.

The start code itself is handled before any payload bit is read. This covers
the first step, the checks of the start code against the stream state
(NO_SEQUENCE and UNEXPECTED below), the state changes that need no payload,
and the ``MAP_OPEN`` of a frame or a second field.

Stream state
------------

The sequence is in one of three states: not valid, valid, and oversize. The
reset context holds a sequence that is not valid. The entry point is valid
or not valid. A sequence header start code makes the sequence and the entry
point not valid, and an entry-point start code makes the entry point not
valid, before their payload is read. A header that is read to its end
without a fault then makes them valid.

Sizes are taken in macroblocks. The sequence header gives
``seq_width = (MAX_CODED_WIDTH + 8) / 8`` and
``seq_height = (MAX_CODED_HEIGHT + 8) / 8`` (integer division, which rounds
``2 x (MAX_CODED_WIDTH + 1)`` pixels up to whole macroblocks). The entry
point gives the picture size ``width`` and ``height`` the same way from
``CODED_WIDTH`` and ``CODED_HEIGHT`` when ``CODED_SIZE_FLAG`` is 1, and
copies the low 8 bits of the sequence size otherwise. A field picture is
``(height + 1) / 2`` macroblocks high. In this section ``W`` is ``width``
and ``H`` the height of the current picture (the field height for a field
picture).

A sequence header whose ``seq_width x seq_height`` is above 8,192, or whose
``seq_width`` or ``seq_height`` is above 255, gives OVERSIZE and puts the
sequence in the oversize state. The size is checked when the header has been
read to its end without another fault, because the entry points that follow
need its HRD fields. Entry points are still parsed in the oversize state,
but frames, fields and slices are skipped without records or map requests
until the next sequence header. The width limit of 255 comes from the 8-bit
size fields of the map record.

An entry-point start code while the sequence is not valid is skipped without
a record, and the entry point stays not valid. Such an entry point follows a
sequence header that was lost or had a fault, which its own record or the
NO_SEQUENCE of the next frame already reports. An emulation fault that
arrives with it gives no record either.

Header syntax
-------------

Every field is read as SMPTE 421M gives it (section 6 for the sequence and
entry-point layers, section 7 for the picture and slice layers). The
conditions below decide which fields are present, so a model must follow
them exactly.

Sequence header: ``PROFILE`` (2), ``LEVEL`` (3), ``COLORDIFF_FORMAT`` (2),
``FRMRTQ_POSTPROC`` (3), ``BITRTQ_POSTPROC`` (5), ``POSTPROCFLAG``,
``MAX_CODED_WIDTH`` (12), ``MAX_CODED_HEIGHT`` (12), ``PULLDOWN``,
``INTERLACE``, ``TFCNTRFLAG``, ``FINTERPFLAG``, a reserved bit, ``PSF`` and
``DISPLAY_EXT``. With ``DISPLAY_EXT``: ``DISP_HORIZ_SIZE`` (14),
``DISP_VERT_SIZE`` (14), ``ASPECT_RATIO_FLAG``, then ``ASPECT_RATIO`` (4)
when that flag is 1, followed by ``ASPECT_HORIZ_SIZE`` and
``ASPECT_VERT_SIZE`` (8 each) when it is 15, ``FRAMERATE_FLAG``, then
``FRAMERATEIND`` when that flag is 1, followed by ``FRAMERATENR`` (8) and
``FRAMERATEDR`` (4) when it is 0 or ``FRAMERATEEXP`` (16) when it is 1,
and ``COLOR_FORMAT_FLAG``, followed by 24 bits when it is 1. Then
``HRD_PARAM_FLAG``, and when it is 1 ``HRD_NUM_LEAKY_BUCKETS`` (5),
``BIT_RATE_EXPONENT`` (4), ``BUFFER_SIZE_EXPONENT`` (4) and 32 bits for
each bucket.

Entry point: ``BROKEN_LINK``, ``CLOSED_ENTRY``, ``PANSCAN_FLAG``,
``REFDIST_FLAG``, ``LOOPFILTER``, ``FASTUVMC``, ``EXTENDED_MV``, ``DQUANT``
(2), ``VSTRANSFORM``, ``OVERLAP``, ``QUANTIZER`` (2), ``HRD_FULL`` (8) for
each bucket when ``HRD_PARAM_FLAG`` is 1, ``CODED_SIZE_FLAG`` followed by
``CODED_WIDTH`` and ``CODED_HEIGHT`` (12 each) when it is 1,
``EXTENDED_DMV`` when ``EXTENDED_MV`` is 1, ``RANGE_MAPY_FLAG`` followed by
3 bits when it is 1, and ``RANGE_MAPUV_FLAG`` followed by 3 bits when it is
1. ``EXTENDED_DMV`` is 0 when it is not present.

Frame header, in this order:

- ``FCM`` (``0`` progressive, ``10`` interlaced frame, ``11`` field) when
  ``INTERLACE`` is 1, else progressive.
- ``FPTYPE`` (3 bits) for a field picture, else ``PTYPE``: ``0`` P, ``10``
  B, ``110`` I, ``1110`` BI, ``1111`` skipped.
- ``TFCNTR`` (8) when ``TFCNTRFLAG``. When ``PULLDOWN`` is 1: ``RPTFRM``
  (2) when ``INTERLACE`` is 0 or ``PSF`` is 1, else ``TFF`` and ``RFF``.
- ``PS_PRESENT`` when ``PANSCAN_FLAG``, then when it is 1 a number of
  windows of 64 bits each: ``2 + RFF`` (``2`` without ``PULLDOWN``) when
  ``INTERLACE`` is 1 and ``PSF`` is 0, else ``1 + RPTFRM`` (``1`` without
  ``PULLDOWN``).
- A skipped picture ends here. Otherwise ``RNDCTRL``, then ``UVSAMP`` when
  ``INTERLACE``.
- Field picture: ``REFDIST`` when ``REFDIST_FLAG`` and the first field is
  I or P, ``BFRACTION`` when the first field is B or BI. Progressive frame:
  ``INTERPFRM`` when ``FINTERPFLAG``, then ``BFRACTION`` for B.
- The field part, which the field header also consists of: ``PQINDEX``
  (5), ``HALFQP`` when ``PQINDEX`` is at most 8, ``PQUANTIZER`` when
  ``QUANTIZER`` is 1, ``POSTPROC`` (2) when ``POSTPROCFLAG``, then the
  part of the picture type below.

``REFDIST`` is ``00``, ``01``, ``10``, or ``11`` followed by up to fourteen
1 bits ended by a 0 bit. ``BFRACTION`` is a 3-bit code, or ``111`` followed
by 4 more bits. ``MVRANGE`` and ``DMVRANGE`` are ``0``, ``10``, ``110`` or
``111``. ``CONDOVER``, ``TRANSACFRM`` and ``TRANSACFRM2`` are ``0``, ``10``
(value 1) or ``11`` (value 2). ``MVMODE`` is ``1``, ``01``, ``001``,
``0001`` or ``0000``, and ``MVMODE2`` and the ``MVMODE`` of a B field are
``1``, ``01``, ``001`` or ``000``. ``INTCOMPFIELD`` is ``1`` (both fields),
``01`` or ``00`` (one field). ``TTMBF`` is followed by ``TTFRM`` (2) when
it is 1.

.. list-table:: Part of the picture type, in bitstream order
   :header-rows: 1

   * - Picture
     - Fields
   * - I, BI
     - ``FIELDTX`` plane (interlaced frame only), ``ACPRED`` plane,
       ``CONDOVER`` when ``OVERLAP`` is 1 and ``PQUANT`` is at most 8,
       ``OVERFLAGS`` plane when ``CONDOVER`` is ``11``, ``TRANSACFRM``,
       ``TRANSACFRM2``, ``TRANSDCTAB``, ``VOPDQUANT``
   * - P, progressive
     - ``MVRANGE``, ``DMVRANGE``, ``MVMODE``, [``MVMODE2``,
       ``LUMSCALE`` and ``LUMSHIFT``], ``MVTYPEMB`` plane (mixed mode),
       ``SKIPMB`` plane, ``MVTAB`` (2), ``CBPTAB`` (2), ``VOPDQUANT``,
       ``TTMBF``, ``TRANSACFRM``, ``TRANSDCTAB``
   * - P, interlaced frame
     - ``MVRANGE``, ``DMVRANGE``, ``4MVSWITCH``, ``INTCOMP``, [``LUMSCALE``
       and ``LUMSHIFT``], ``SKIPMB`` plane, ``MBMODETAB`` (2), ``IMVTAB``
       (2), ``ICBPTAB`` (3), ``2MVBPTAB`` (2), ``4MVBPTAB`` (2, with
       ``4MVSWITCH``), ``VOPDQUANT``, ``TTMBF``, ``TRANSACFRM``,
       ``TRANSDCTAB``
   * - P, field
     - ``NUMREF``, ``REFFIELD`` (when ``NUMREF`` is 0), ``MVRANGE``,
       ``DMVRANGE``, ``MVMODE``, [``MVMODE2``, ``INTCOMPFIELD``, one or two
       ``LUMSCALE`` and ``LUMSHIFT`` pairs], ``MBMODETAB`` (3), ``IMVTAB``
       (``2 + NUMREF``), ``ICBPTAB`` (3), ``4MVBPTAB`` (2, mixed mode),
       ``VOPDQUANT``, ``TTMBF``, ``TRANSACFRM``, ``TRANSDCTAB``
   * - B, progressive
     - ``MVRANGE``, ``MVMODE`` (1), ``DIRECTMB`` plane, ``SKIPMB`` plane,
       ``MVTAB`` (2), ``CBPTAB`` (2), ``VOPDQUANT``, ``TTMBF``,
       ``TRANSACFRM``, ``TRANSDCTAB``
   * - B, interlaced frame
     - ``BFRACTION``, ``MVRANGE``, ``DMVRANGE``, ``INTCOMP``, ``DIRECTMB``
       plane, ``SKIPMB`` plane, ``MBMODETAB`` (2), ``IMVTAB`` (2),
       ``ICBPTAB`` (3), ``2MVBPTAB`` (2), ``4MVBPTAB`` (2), ``VOPDQUANT``,
       ``TTMBF``, ``TRANSACFRM``, ``TRANSDCTAB``
   * - B, field
     - ``MVRANGE``, ``DMVRANGE``, ``MVMODE``, ``FORWARDMB`` plane,
       ``MBMODETAB`` (3), ``IMVTAB`` (3), ``ICBPTAB`` (3), ``4MVBPTAB`` (2,
       mixed mode), ``VOPDQUANT``, ``TTMBF``, ``TRANSACFRM``,
       ``TRANSDCTAB``

``MVRANGE`` is present when ``EXTENDED_MV`` is 1 and ``DMVRANGE`` when
``EXTENDED_DMV`` is 1, except that a P picture reads ``DMVRANGE`` only when
``INTERLACE`` is 1. ``VOPDQUANT`` is present when ``DQUANT`` is not 0 and
``TTMBF`` when ``VSTRANSFORM`` is 1. The bracketed fields follow an
``MVMODE`` of ``0001`` (intensity compensation, in both tables), and a
progressive P picture then reads one ``LUMSCALE`` and ``LUMSHIFT`` pair (6
bits each). ``INTCOMP`` of a P interlaced frame is followed by one pair when
it is 1.

``PQUANT`` is ``PQINDEX`` except with the implicit quantizer (``QUANTIZER``
0), where ``PQINDEX`` 9 to 28 map to 6 to 25, and 29, 30 and 31 to 27, 29
and 31. The mixed motion vector mode is the ``MVMODE`` (or ``MVMODE2``)
code ``0000`` (``000``) when ``PQUANT`` is above 12, and ``01`` when it is
at most 12.

``VOPDQUANT``: with ``DQUANT`` 2 it is ``PQDIFF`` (3), followed by
``ABSPQ`` (5) when ``PQDIFF`` is 7, and it counts as ``DQUANTFRM`` 1 with
the four-edge profile. With ``DQUANT`` 1 it is ``DQUANTFRM``, then when
that is 1 ``DQPROFILE`` (2: ``00`` four edges, ``01`` double edges, ``10``
single edge, ``11`` all macroblocks), then ``DQSBEDGE`` or ``DQDBEDGE`` (2)
for single and double edges, ``DQBILEVEL`` for all macroblocks, and then
``PQDIFF`` and ``ABSPQ`` as above unless the profile is all macroblocks with
``DQBILEVEL`` 0. ``ALTPQUANT`` is ``ABSPQ``, or ``PQUANT + PQDIFF + 1``.
``DQUANTFRM`` is 0 in a picture without ``VOPDQUANT``.

Header checks
-------------

``PQINDEX``, ``ABSPQ`` and ``ABSMQ`` of 0 give QUANT, as does an
``ALTPQUANT`` above 31 or a ``PQUANT + MQDIFF`` above 31. Fields not in the
table below are not checked.

.. list-table::
   :header-rows: 1

   * - Header
     - Field
     - Fault
     - Code
   * - Sequence
     - ``PROFILE``
     - not 3 (Advanced)
     - HEADER_VALUE
   * - Sequence
     - ``LEVEL``
     - above 4
     - HEADER_VALUE
   * - Sequence
     - ``COLORDIFF_FORMAT``
     - not 1
     - HEADER_VALUE
   * - Sequence
     - ``ASPECT_RATIO``
     - 14
     - HEADER_VALUE
   * - Sequence
     - ``FRAMERATENR``
     - 0 or above 7
     - HEADER_VALUE
   * - Sequence
     - ``FRAMERATEDR``
     - 0 or above 2
     - HEADER_VALUE
   * - Sequence
     - Size
     - as given under Stream state
     - OVERSIZE
   * - Entry point
     - ``DQUANT``
     - 3
     - HEADER_VALUE
   * - Entry point
     - ``CODED_WIDTH``, ``CODED_HEIGHT``
     - above ``MAX_CODED_WIDTH`` or ``MAX_CODED_HEIGHT``
     - HEADER_VALUE
   * - Frame
     - ``REFDIST``
     - above 16 (two bits 11 followed by fourteen 1 bits)
     - HEADER_VALUE
   * - Frame
     - ``BFRACTION``
     - ``1111110`` or ``1111111``
     - HEADER_VALUE
   * - Repeated header
     - ``FCM``
     - differs from the picture's
     - HEADER_VALUE
   * - Repeated header
     - ``PTYPE``
     - skipped
     - HEADER_VALUE

``1111111`` is the BI code of the simple and main profiles, and an Advanced
Profile B picture must not use it because BI has its own picture type.
``FRAMERATENR`` and ``FRAMERATEDR`` are checked together once both are
read, and the two checks give one record.

Bitplanes
---------

A bitplane is ``INVERT`` and an ``IMODE`` code, then the coded bits. The
plane is ``W`` by ``H`` macroblocks.

.. list-table::
   :header-rows: 1

   * - ``IMODE``
     - Mode
     - Coded bits
   * - ``0000``
     - Raw
     - None; one bit in each macroblock header
   * - ``10``
     - Norm-2
     - One bit when ``W x H`` is odd, then ``W x H / 2`` Norm-2 codes
   * - ``001``
     - Diff-2
     - As Norm-2
   * - ``11``
     - Norm-6
     - Tiles, then residual columns and row (below)
   * - ``0001``
     - Diff-6
     - As Norm-6
   * - ``010``
     - Rowskip
     - ``H`` groups of one flag bit, followed by ``W`` bits when it is 1
   * - ``011``
     - Colskip
     - ``W`` groups of one flag bit, followed by ``H`` bits when it is 1

The Norm-2 codes are ``0``, ``100``, ``101`` and ``11``. Norm-6 uses 2x3
tiles (2 wide, 3 high) when ``H`` is a multiple of 3 and ``W`` is not,
giving ``(H / 3) x (W / 2)`` codes and, when ``W`` is odd, one Colskip
group of ``H`` bits for column 0. Otherwise it uses 3x2 tiles, giving
``(H / 2) x (W / 3)`` codes, then Colskip groups of ``H`` bits for the
``W mod 3`` left columns, then, when ``H`` is odd, one Rowskip group of
``W - (W mod 3)`` bits for row 0. The tile code is the Norm-6 code table of
the standard (64 codes of 1 to 13 bits). The Diff modes differ from the
Norm modes only in how the values are formed, which does not change the
syntax.

A Norm-6 code that is not in the table, or a unit that ends inside a
bitplane, gives BITPLANE. The bitplanes of each picture type are listed in
the table of the part of the picture type.

Pictures and map regions
------------------------

A frame start code with a sequence that is not valid gives NO_SEQUENCE, and
one with a valid sequence and no valid entry point gives UNEXPECTED. Either
way the picture is rejected: its slices are skipped without records, its
field start code gives UNEXPECTED, and no map region is opened. In the
oversize state the picture is rejected without a record.

Otherwise a region is opened with ``MAP_OPEN`` (``first`` = ``W``,
``last`` = ``height``) at the frame start code, because the frame coding
mode is not known before ``FCM``. When ``FCM`` gives a field picture,
``MAP_FLAG`` with no flags, ``first`` = ``W`` and ``last`` = ``H`` gives the
region the field height. A frame rejected before ``FCM`` keeps the height
``height``. The picture number is counted up at the start code. It starts
at 0 for the first region after the reset context, and error records carry
it modulo 256 (0 before any region). An error record found in the step that
opens a region carries the new number.

A VC-1 field pair is two pictures. The frame start code opens the first
field, and the field start code closes it and opens the second field, with
the field height, as its own picture with the next picture number. A field start code is accepted only after a frame
header of a field picture that was parsed past ``FPTYPE``, and only once.
Otherwise it closes the open picture, gives UNEXPECTED and rejects the
picture, so the slices that follow it are skipped without records. In the
oversize state a field start code is skipped without a record. The second
field takes its picture type from ``FPTYPE``, and its header is the field
part of the frame header.

A skipped picture (``PTYPE`` ``1111``) clears its whole region, ``0`` to
``W x H - 1``, once its header has been read, and its record carries no
flag. A slice of a skipped picture gives UNEXPECTED.

A header fault rejects the picture. Its region stays open with nothing
cleared, so the whole picture reads out damaged.

Slices
------

A slice start code needs a picture whose header was parsed without a fault.
After a sequence header, entry point or end of sequence with no frame since,
and in a skipped picture, it gives UNEXPECTED. In a rejected picture and in
the oversize state it is skipped without a record.

The frame and field units contain a first slice at row 0 without a start
code, right after the header. When fewer than 8 bits of the unit follow the
header (only the rest of its last byte), this first slice is empty: it is
parsed no further, it clears nothing, and a slice start code with address 0
may follow it without a fault.

The slice header is ``SLICE_ADDR`` (9 bits, the first macroblock row) and
``PIC_HEADER_FLAG``, followed by a repeated frame header when that flag is
1. The repeated header has the full frame header syntax and opens no
region. Its values replace those of the picture as they are read, also for
the later slices of the picture, and the part of the picture type follows
the field being parsed. A fault in it loses only this slice. An ``FCM`` that
differs from the picture's and a skipped ``PTYPE`` are not taken over, so the
later slices keep the picture's frame coding mode and type. The slice row
``A`` is checked in this order against the row ``P`` of the previous slice
of the picture (0 for the first slice of a frame or field):

#. ``A >= H`` gives SLICE_ORDER.
#. ``A < P`` closes the picture with ``MAP_CLOSE`` and
   ``FLAG_END_NOT_SEEN`` when a region is open. The slice is then the first
   of a picture without a header, which is parsed with the parameters of
   the last one and has no map region.
#. ``A = P`` gives MB_ADDRESS, unless the previous slice is an empty first
   slice and ``A`` is 0.

Escape mode 3 sizes (``ESCLVLSZ`` and ``ESCRUNSZ``) are read at the first
mode 3 escape of each slice, the first slice of a frame or field included,
and hold to its end.

Macroblock layer
~~~~~~~~~~~~~~~~

In the first row of a slice of an I or BI picture, each macroblock is parsed
in this order:

#. ``FIELDTX`` (1 bit) in an interlaced frame whose ``FIELDTX`` plane is
   raw.
#. ``CBPCY``, the intra coded block pattern code of the standard (64 codes
   of 1 to 13 bits).
#. ``ACPRED`` (1 bit) when that plane is raw, ``OVERFLAGMB`` (1 bit) when
   ``CONDOVER`` is ``11`` and that plane is raw.
#. ``MQUANT`` when ``DQUANTFRM`` is 1 and ``DQPROFILE`` is all
   macroblocks: ``MQDIFF`` (1 bit) with ``DQBILEVEL``, else ``MQDIFF`` (3
   bits) followed by ``ABSMQ`` (5 bits) when it is 7.
#. Six blocks, each a DC differential and, when the block is coded, its AC
   coefficients.

The DC differential uses the luma table for blocks 0 to 3 and the chroma
table for blocks 4 and 5, low or high motion by ``TRANSDCTAB``. A nonzero
code is followed by ``8 + m`` bits for the escape code or ``m`` bits for
other codes, then a sign bit, where ``m`` is 2 when ``MQUANT`` is 1, 1 when
it is 2, and 0 otherwise. ``MQUANT`` is ``PQUANT``, or as coded
(``ALTPQUANT`` or ``PQUANT`` with ``DQBILEVEL``, else ``PQUANT + MQDIFF``
or ``ABSMQ``), or ``ALTPQUANT`` for a macroblock on an edge that
``DQPROFILE`` names. The picture's top row is row 0, its bottom row
``H - 1``, its left column 0 and its right column ``W - 1``. ``DQSBEDGE``
0 to 3 name the left, top, right and bottom edge, and ``DQDBEDGE`` 0 to 3
the left and top, top and right, right and bottom, and bottom and left
edges.

A chroma block is coded when its ``CBPCY`` bit is 1. A luma block ``k`` is
coded when its ``CBPCY`` bit differs from its prediction. In the first row
of a slice every neighbour above is taken as not coded, so the prediction
is the left macroblock's block 1 for block 0 (0 in the first macroblock of
the slice), block 0 for block 1, and for blocks 2 and 3 the usual rule with
``A`` left, ``B`` above left and ``C`` above: ``A`` when ``B`` equals
``C``, else ``C``. For block 2 these are the left macroblock's blocks 3 and
1 and this block 0, and for block 3 this macroblock's blocks 2, 0 and 1.
The ``CBPCY`` bits are taken most significant first for blocks 0 to 5.

AC coefficients use the coding set of the block. Luma blocks use
``TRANSACFRM2`` (0: high rate intra when ``PQINDEX`` is at most 8, else low
motion intra; 1: high motion intra; 2: mid rate intra), and chroma blocks
``TRANSACFRM`` with the inter tables of the same names. Every code that is
not the escape code is followed by a sign bit. The coefficient position
starts at 1 after the DC. For each coefficient the position becomes
``position + run``, and a position above 63 gives RUN; otherwise it then
advances by one. The block ends with the coefficient whose ``LAST`` is 1.

Escapes follow the escape code of the table: ``1`` adds the table's level
offset to the next code (mode 1), ``01`` adds the run offset plus 1 to its
run (mode 2), and ``00`` (mode 3) is followed by ``LAST``, the size codes
when this is the first mode 3 escape of the slice, the run (``ESCRUNSZ +
3`` bits), the sign and the level (``ESCLVLSZ`` bits). In modes 1 and 2 the
next code is followed by its sign bit. The level size table is the one for
conservative quantization (``001`` to ``111`` for 1 to 7, ``000xx`` for 8
to 11) when ``PQUANT`` is below 8 or ``DQUANTFRM`` is 1, else the one for
efficient quantization (``1``, ``01`` ... ``000001`` for 2 to 7,
``000000`` for 8). ``ESCRUNSZ`` is 2 bits. A mode 3 run that takes the
position past 63 gives RUN, a mode 3 level of 0 gives LEVEL, and an escape
code as the second code of mode 1 or 2 gives VLC.

P and B macroblock layer
~~~~~~~~~~~~~~~~~~~~~~~~

The first row of a slice of a P or B picture is parsed when ``mb_layer`` is
set. ``PTYPE`` of a frame header, or of a header repeated in a slice, sets it
for a P or B picture of a progressive frame and clears it for every other
type. It is then cleared again by each of these:

- ``MVMODE``, or ``MVMODE2`` after intensity compensation, giving mixed
  motion vector mode.
- A ``SKIPMB`` plane, or in a B picture a ``DIRECTMB`` plane, that is not
  raw.
- A fault, cut or discontinuity in that header before its end. In a
  repeated header this applies once its ``PTYPE`` has been taken over. A
  fault at an ``FCM`` that differs from the picture's, or at a skipped
  ``PTYPE``, leaves the picture's values, ``mb_layer`` included.

An accepted field start code clears it. The picture fields that the layer uses are
taken as the header gives them, with these values when they are absent:
``MVRANGE`` 0 without ``EXTENDED_MV``, and ``TTMBF`` 1 with ``TTFRM`` 8x8
without ``VSTRANSFORM``. The motion vector mode is half-pel for the P modes
1MV half-pel and 1MV half-pel bilinear and for a B ``MVMODE`` of 0.

Every macroblock of the row is parsed in the order below. A macroblock that
the list calls finished needs nothing more. Skipped macroblocks count as
finished for the map.

In a P picture:

#. ``SKIPMBBIT`` (1 bit). A skipped macroblock is finished.
#. ``MVDATA`` (below), giving ``intra`` and ``more``.
#. Intra without ``more``: ``MQUANT``, then ``ACPRED`` (1 bit), then six
   intra blocks without AC coefficients.
#. Inter without ``more``: finished.
#. With ``more``: ``ACPRED`` (1 bit) when intra, ``CBPCY``, ``MQUANT``, and
   ``TTMB`` when ``TTMBF`` is 0 and the macroblock is not intra, then six
   blocks.

In a B picture:

#. ``DIRECTBIT`` and ``SKIPMBBIT`` (1 bit each, read together).
#. Not direct and not skipped: ``MVDATA``, giving ``intra`` and ``more``.
#. Not direct, when skipped or not intra: ``BMVTYPE``, ``0``, ``10`` or
   ``11``. Only ``11`` (interpolated) changes the syntax.
#. Skipped: finished.
#. Direct: ``CBPCY``, ``MQUANT``, ``TTMB`` when ``TTMBF`` is 0, then six
   inter blocks.
#. Inter without ``more``: finished.
#. Intra without ``more``: ``MQUANT``, ``ACPRED``, six intra blocks without
   AC coefficients.
#. Otherwise, when interpolated, a second ``MVDATA``. Its ``intra`` and
   ``more`` replace those of the first, and without ``more`` the
   macroblock is finished. Then ``ACPRED`` when intra, ``CBPCY``,
   ``MQUANT``, ``TTMB`` when ``TTMBF`` is 0 and the macroblock is not intra,
   and six blocks.

``HYBRIDPRED`` never occurs in a parsed row. The standard reads it only
when predictor A (the block above) and predictor C (the block to the left)
are both available (SMPTE 421M, section 8.3.5.3.5). In the first row of a
slice the macroblock above is not available, so a one-vector macroblock
there has no ``HYBRIDPRED``. The four-vector macroblocks that would need it
occur only in mixed mode, which is not parsed, and B pictures have no
``HYBRIDPRED``.

``MQUANT`` is read and checked as in the I layer (``MQDIFF`` and ``ABSMQ``
when ``DQUANTFRM`` is 1 and ``DQPROFILE`` is all macroblocks, with the same
QUANT checks and the same ``ALTPQUANT`` edges). It matters for the DC
differentials of intra blocks only.

``MVDATA``
   The code comes from one of the four ``MVDATA`` tables of progressive
   pictures, chosen by ``MVTAB`` (73 codes of 1 to 15 bits). Each code
   stands for an index from 0 to 36 and a flag ``more`` (the standard's
   flag that coefficients follow): entry ``e`` of the table (0 to 72) gives
   index ``e + 1`` without ``more`` when ``e`` is below 36, and index
   ``e - 36`` with ``more`` otherwise. Index 0 is a zero differential, 35 the
   long form, 36 an intra macroblock (``intra``). Any other index ``i``
   carries the horizontal size class ``i mod 6`` and the vertical size class
   ``i / 6``. Extra bits follow the code, read as one element: for each
   class ``s`` from 1 to 5, ``2, 3, 4, 5, 8`` bits, one fewer for class 5
   in half-pel mode, horizontal first. The long form takes
   ``(kx - h) + (ky - h)`` bits, where ``kx`` is 9, 10, 12, 13 and ``ky`` is
   8, 9, 10, 11 for ``MVRANGE`` 0 to 3 and ``h`` is 1 in half-pel mode.

``CBPCY``
   The inter coded block pattern table chosen by ``CBPTAB`` (four tables of
   64 codes of 2 to 14 bits). Its bits are taken directly, most significant
   first for blocks 0 to 5, without the prediction of the I layer. An intra
   macroblock without ``more`` has the pattern 0.

``TTMB``, ``TTBLK``, ``SUBBLKPAT``
   The table of each is chosen by ``PQUANT``: below 5, 5 to 12, 13 and
   above. ``TTMB`` (16 codes of 2 to 12 bits) gives a transform type and
   whether it holds for the whole macroblock or only for its first coded
   block. ``TTBLK`` (8 codes of 2 to 5 bits) gives a type for one block.
   The types are 8x8, 8x4 with the top, bottom or both halves coded, 4x8
   with the left, right or both halves coded, and 4x4. ``SUBBLKPAT`` (15
   codes of 1 to 6 bits) gives the coded 4x4 subblocks as a pattern from 1
   to 15, most significant bit for the top left subblock, then top right,
   bottom left and bottom right. The halves code is ``0`` for both halves,
   ``10`` for the second half only (bottom, right) and ``11`` for the first
   half only (top, left).

The blocks of an intra macroblock are all intra: a DC differential as in
the I layer and, when its ``CBPCY`` bit is 1, AC coefficients from position
1 with the limit 63. Luma blocks use the intra set of ``TRANSACFRM`` (0: high
rate intra when ``PQINDEX`` is at most 8, else low motion intra; 1: high
motion intra; 2: mid rate intra) and chroma blocks the inter set of the same
name.

Block ``k`` of an inter macroblock is coded when its ``CBPCY`` bit is 1, and
an uncoded block has no bits. A coded block takes a transform type and the
coded halves or subblocks, then the coefficients of each coded part in
order (top then bottom, left then right, 4x4 subblocks in pattern order).
Each part starts at position 0 and ends with the coefficient whose ``LAST``
is 1. Its limit is 63 for 8x8, 31 for 8x4 and 4x8 and 15 for 4x4, and a
position above the limit gives RUN as in the I layer. All inter blocks use
the inter set of ``TRANSACFRM``, with the escapes and mode 3 sizes of the
I layer. The type and parts of a coded inter block come from these
sources:

.. list-table::
   :header-rows: 1

   * - Case
     - Type
     - Parts of 8x4 and 4x8
   * - ``TTMBF`` 1
     - ``TTFRM``
     - Halves code
   * - ``TTMB`` for the macroblock, first coded block
     - ``TTMB``
     - ``TTMB``
   * - ``TTMB`` for the macroblock, later coded blocks
     - ``TTMB``
     - Halves code
   * - ``TTMB`` for the first block, first coded block
     - ``TTMB``
     - ``TTMB``
   * - ``TTMB`` for the first block, later coded blocks
     - ``TTBLK``, read before the block
     - ``TTBLK``

A 4x4 block always reads ``SUBBLKPAT`` after its type. The first coded block
is the first coded inter block of the macroblock in block order.

The faults of this layer give the records of the I layer: TRUNCATED for a
unit that ends inside an element, VLC for an AC code that matches nothing
and for an escape code as the second code of mode 1 or 2, RUN, LEVEL and
QUANT. The ``MVDATA``, inter ``CBPCY``, ``TTMB``, ``TTBLK`` and
``SUBBLKPAT`` tables are complete prefix codes, so a bit pattern that
matches none of their codes can only occur at the end of a unit, where it
gives TRUNCATED. A fault carries the address ``A x W + x`` of its
macroblock, and the row clears what it finished before it, as in the I
layer.

The map treats a parsed P or B row as an I row. It sends ``MAP_CLEAR`` for
the row when the row is finished, or for the finished macroblocks at a
fault or cut, and the later rows of a slice that arrived whole are cleared
from ``A + 1`` with the partly-parsed flag (under Map requests). A slice of
a P or B picture without ``mb_layer`` is cleared from ``A`` when it arrives
whole, like every slice whose first row is skipped.

Map requests
------------

Map requests go out only while a region is open. They are sent in this
order within a unit.

.. list-table::
   :header-rows: 1

   * - Request
     - Sent
   * - ``MAP_CLEAR``, first row
     - When a slice whose macroblock layer is parsed finishes its first row,
       for that row, or at its first fault or cut, for the macroblocks of
       the row that it finished.
   * - ``MAP_FLAG``, ``FLAG_PARTLY_PARSED``
     - Once in a picture, before the first ``MAP_CLEAR`` of rows that were
       not parsed.
   * - ``MAP_CLEAR``, later rows
     - When the end row of a slice that arrived whole becomes known (below).
   * - ``MAP_CLEAR``, whole region
     - For a skipped picture.
   * - ``MAP_CLOSE``, no flags
     - In the first step of a unit that closes the picture.
   * - ``MAP_CLOSE``, ``FLAG_END_NOT_SEEN``
     - For a slice row that steps back, as given under Slices.
   * - ``MAP_FLAG``, ``FLAG_DISCONTINUITY``
     - At a discontinuity.
   * - ``MAP_OPEN``, and ``MAP_FLAG`` with the field height
     - As given under Pictures and map regions.

Because the region is opened at the frame start code, a close from outside
(a stream disable or a stream timeout) between a frame start code and its
``FCM`` closes it with the height ``height``, as at a discontinuity, and the
bank drops the later requests of that picture.

A slice arrived whole when the engine read its unit to the end without a
fault, without a discontinuity and with no emulation fault, and the next
unit started without a discontinuity. Its rows are its own row ``A`` to the
row before the next slice, which is not known until the next unit that is
not user data or reserved. The rows from ``A`` (from ``A + 1`` when the
first row was parsed and cleared) to ``E`` are then cleared, where ``E``
is:

- ``A' - 1`` for a next slice with row ``A'`` where ``A < A' < H``,
- ``H - 1`` for a unit that closes the picture,
- ``A`` itself in every other case (a next slice that fails its row checks
  or is cut before its row, a discontinuity, or an emulation fault).

Nothing is cleared when ``E`` is below the first row to clear. A slice with
a fault, and a slice cut short, clear only what they finished in the first
row.

A stream disable or timeout closes the picture outside the engine
(interface specification, sections Stream configuration and Stream
timeout). A slice whose unit has not ended by then clears nothing more, and
a slice still waiting for its end row has no end row resolved, so its rows
stay damaged.

Faults and cuts
---------------

A unit gives at most one error record, for its first fault in bitstream
order, and the rest of the unit is skipped. A header fault above the slice
layer carries macroblock address ``0x1FFF``, and so does a unit that ends
inside ``SLICE_ADDR``. SLICE_ORDER also carries ``0x1FFF``, because its row
lies outside the picture, as in the MPEG-2 engine. MB_ADDRESS carries
``A x W``. A fault
in a repeated frame header carries ``A x W``, and a fault in the macroblock
layer ``A x W + x`` for the macroblock at column ``x``. An address of 8,191
or more is given as ``0x1FFF``.

When the unit ends before the element being read is complete, the fault is
TRUNCATED, or BITPLANE inside a bitplane. A code that matches no table entry
gives VLC when at least as many bits as the table's longest code are left in
the unit, and TRUNCATED (or BITPLANE) when fewer are left. The longest codes
are 13 bits for the intra ``CBPCY``, 26 for the DC tables and 23 for the AC
tables, and the sign bit counts with its code. The tables of the P and B
layer use the lengths in the lookahead table below.

An emulation fault arrives with the segment that holds it. With a unit start
it applies to the new unit, after its start code has been handled, and
gives EMULATION with address ``0x1FFF`` unless the start code gave a record
or was skipped without one. Without a unit start it applies to the unit in
progress at the engine's position: it gives EMULATION unless that unit has
already given a record or been cut, with the address that a fault there
would carry. In the skipped rest of a slice that address is ``A x W + x``,
with ``x`` equal to ``W`` after a parsed first row and 0 otherwise, and
after the end of a header it is ``0x1FFF``. The rest of the unit is
skipped, so a slice with an emulation fault does not arrive whole, while a
header already read to its end keeps its effect. A user data unit is not
skipped in this sense. An emulation fault in it gives EMULATION with address
``0x1FFF``, in its first segment as in later ones.

A discontinuity ends the unit in progress without a record. A slice in
progress clears what it finished, a slice that arrived whole has its end row
``E = A``, and a header in progress does not take effect: a sequence header
leaves the sequence not valid, an entry point leaves the entry point not
valid and a frame or field header rejects its picture. The engine then sends
``MAP_FLAG`` with ``FLAG_DISCONTINUITY`` while a region is open and skips to
the next start code.

The effects of a fault on the stream state are the same as those of a cut:
the sequence or entry point is not valid after a faulty header, and a frame
or field header fault rejects the picture.

Lookahead
~~~~~~~~~

The engine reads an element only when the bits that it waits for are in the
window, or the unit ends within the window. At a segment end that is not
the end of the unit it therefore stops before the first element whose
lookahead reaches past the segment, and that element and everything after it
are lost if a discontinuity follows. A model must apply the same lookahead
to tell which macroblocks a cut slice finished.

.. list-table::
   :header-rows: 1

   * - Element
     - Bits waited for
   * - Fixed-length fields and groups
     - Their length
   * - ``CBPCY``
     - 13
   * - DC differential code
     - 26
   * - DC extra bits and sign
     - ``m + 1``, or ``m + 9`` after the escape code
   * - AC code with its sign, or escape code with its mode bits
     - 24
   * - Mode 3 ``LAST`` with the size codes
     - 9
   * - Mode 3 run, sign and level (with ``LAST`` when the sizes are known)
     - Their length
   * - ``MQUANT``
     - 1 with ``DQBILEVEL``, else 8
   * - ``SKIPMBBIT`` of a P macroblock
     - 1
   * - ``DIRECTBIT`` with ``SKIPMBBIT`` of a B macroblock
     - 2
   * - ``MVDATA`` code
     - 15
   * - ``MVDATA`` extra bits
     - Their length
   * - ``BMVTYPE``, halves code
     - 2
   * - Inter ``CBPCY``
     - 14
   * - ``TTMB``, ``TTBLK``, ``SUBBLKPAT``
     - 12, 5, 6
   * - ``IMODE`` with ``INVERT``
     - 5
   * - Norm-2 code, Norm-6 code
     - 3, 13
   * - Colskip and Rowskip bits
     - Up to 24 at a time
   * - Start of the first slice of a frame or field
     - 8

The groups read as one element are: the first 16 bits of the sequence
header, the next 31 bits, the display size with ``ASPECT_RATIO_FLAG`` (29),
``ASPECT_RATIO`` with its sizes (20), ``FRAMERATE_FLAG`` to
``FRAMERATEDR`` or ``FRAMERATEEXP`` (18), ``COLOR_FORMAT_FLAG`` with its
values (25), ``HRD_PARAM_FLAG`` with the exponents (14), each HRD bucket
(32), the first 13 bits of the entry point, each ``HRD_FULL`` (8),
``CODED_SIZE_FLAG`` with the sizes (25), ``EXTENDED_DMV`` to the range
mapping fields (9), ``SLICE_ADDR`` with ``PIC_HEADER_FLAG`` (10), each half
of a pan-scan window (32), ``RNDCTRL`` with ``UVSAMP``, ``HALFQP`` to
``POSTPROC``, the table fields from ``MVTAB`` or ``MBMODETAB`` to
``4MVBPTAB``, ``TTMBF`` with ``TTFRM`` (3), ``REFDIST`` (16),
``BFRACTION`` (7), ``MVMODE`` (4), ``MVMODE2`` (3), ``DQPROFILE`` with its
edge or ``DQBILEVEL`` (4) and ``PQDIFF`` with ``ABSPQ`` (8). Every other
field is an element of its own.

Engine context
--------------

The context is the engine's whole parse state, stored in bits 215:0 of the
state word at a segment end and loaded at the next segment of the stream.
All zeros is the reset context: no sequence, no entry point, no picture and
nothing to parse until the next start code. Fields are listed from bit 215
down.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 215:214
     - ``seq_state``
     - 0 not valid, 1 valid, 2 oversize
   * - 213
     - ``entry_valid``
     - Entry point valid
   * - 212:189
     - ``max_width``, ``max_height``
     - ``MAX_CODED_WIDTH``, ``MAX_CODED_HEIGHT``
   * - 188:183
     - Sequence flags
     - ``POSTPROCFLAG``, ``PULLDOWN``, ``INTERLACE``, ``TFCNTRFLAG``,
       ``FINTERPFLAG``, ``PSF``
   * - 182:177
     - HRD
     - ``HRD_PARAM_FLAG``, ``HRD_NUM_LEAKY_BUCKETS``
   * - 176:167
     - Entry-point flags
     - ``PANSCAN_FLAG``, ``REFDIST_FLAG``, ``EXTENDED_MV``,
       ``EXTENDED_DMV``, ``VSTRANSFORM``, ``OVERLAP``, ``DQUANT``,
       ``QUANTIZER``
   * - 166:151
     - ``width``, ``height``
     - Picture size in macroblocks
   * - 150:142
     - ``picture``, ``any_region``
     - Picture number modulo 256, and a region has been opened
   * - 141:139
     - ``pic_state``, ``region_open``
     - 0 none, 1 header good, 2 rejected, 3 skipped, and a region is open
   * - 138:132
     - ``fcm``, ``fptype``, ``second_field``, ``field_allowed``
     - Frame coding mode, field types, second field being parsed, a field
       start code is accepted
   * - 131:115
     - Picture parameters
     - Picture type (0 P, 1 B, 2 I, 3 BI), ``PQINDEX``, ``ALTPQUANT``,
       ``DQUANTFRM``, ``DQPROFILE``, edge (its high bit is ``DQBILEVEL``)
   * - 114:112
     - Tables
     - ``TRANSACFRM``, ``TRANSDCTAB``
   * - 111:101
     - Coding fields of the picture type
     - I and BI: 0 (4 bits), ``TRANSACFRM2``, ``CONDOVER``, raw ``FIELDTX``,
       ``ACPRED`` and ``OVERFLAGS`` planes. P and B: ``mb_layer``, half-pel
       mode, ``MVRANGE``, ``MVTAB``, ``CBPTAB``, ``TTMB`` read per
       macroblock (``TTMBF`` 0), ``TTFRM`` (0 when ``TTMBF`` is 0 or absent)
   * - 100
     - ``partly_sent``
     - Partly-parsed flag already sent
   * - 99:84
     - Slice rows
     - Row ``P`` or ``A`` (8 bits), empty first slice, slice waiting for its
       end row, its first row parsed, current slice may arrive whole, current
       first row cleared, inside a slice, header in progress, unit has given
       a record or been cut
   * - 83:73
     - Unit
     - Unit kind (3 bits) and parse phase (8 bits, 0 skips to the next start
       code)
   * - 72:0
     - Parse registers
     - Macroblock column (8), then 28 bits that hold the header scratch
       value (9), two bitplane counters (8 each) and ``IMODE`` (3) in
       headers, or the P and B macroblock registers in the macroblock layer,
       then bitplane stage or block number (3), coefficient position (7),
       ``CBPCY`` (6), coded luma blocks (4), the left macroblock's blocks 1
       and 3 (2), ``MQUANT`` (5), 8 bits that hold the bitplane column
       counter in headers, or escape mode 3 sizes known (1), ``ESCLVLSZ``
       (4) and ``ESCRUNSZ`` (3) in a slice, and escape state (2)

The coding fields are cleared to 0 when ``PTYPE`` or ``FPTYPE`` is taken over
from a frame header or a repeated header, and at an accepted field start code.
The I and BI fields are then written as their header gives them. The P and B
fields are written only in a progressive frame, as read, with ``mb_layer``
following the rule under P and B macroblock layer, and stay 0 in interlaced
pictures. The 216 bits are all in use.

The exact bit order within each group is that of ``context_t`` in the
engine's source. Phase numbers and scratch values are private to the engine,
so a model needs only the groups above the parse registers to compare
contexts.

Timing
------

The engine reads one element a cycle while bits are available. An escape
takes two cycles (the escape code with its mode bits, then the second code
or the mode 3 fields), and the first mode 3 escape of a slice one more for
its size codes. A nonzero DC differential takes two cycles, and so does an
``MVDATA`` code with extra bits. An intra macroblock takes one cycle before
its blocks for its edge quantizer, and an inter macroblock with coefficients
one cycle before its first block to find it and the source of its transform
type. A start code
takes about five cycles before its payload, and each map request or error
record sent outside a bit-reading step takes one more. The code-length loop
runs from the window register through the table decode and the length
select of the current phase to ``consume``. The phase, the coding set, the
table numbers (``MVTAB``, ``CBPTAB`` and the transform table set by
``PQUANT``) and every length that depends only on stored fields come from
registers.
