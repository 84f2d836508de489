"""MPEG-2 streams of the test cases"""

from model.bitstream import BitWriter
from model.mpeg2_writer import FRAME, PICTURE, Fault, Mpeg2Config, \
    Mpeg2Writer, SEQUENCE_END
from model.units import Unit, join

SMALL = dict(width=176, height=32, gop="IPB")


def writer(seed, **settings):
    values = dict(SMALL)
    values.update(settings)
    return Mpeg2Writer(Mpeg2Config(**values), seed)


def with_fault(seed, kind, picture=1, slice_index=1, macroblock=2, value=0,
               pictures=3, **settings):
    source = writer(seed, **settings)
    fault = Fault(kind, picture=picture, slice=slice_index,
                  macroblock=macroblock, value=value)
    return source.stream(pictures, fault=fault)


def header_fault(seed, pictures=3, sequence=None, extension=None,
                 group=None, picture_header=None, picture_extension=None,
                 **settings):
    """A stream whose second picture or second sequence header is faulty."""
    source = writer(seed, **settings)
    units = [source.sequence_header(), source.sequence_extension(),
             source.group()]
    units += source.picture(1)
    if sequence is not None or extension is not None:
        units.append(source.sequence_header(sequence))
        units.append(source.sequence_extension(extension))
    if group is not None:
        units.append(source.group(group))
    fault = None
    if picture_header is not None or picture_extension is not None:
        fault = Fault("header", picture=source.picture_index, extra=dict(
            picture_header=picture_header,
            picture_extension=picture_extension))
    units += source.picture(2, FRAME, fault)
    units += source.picture(3)
    units.append(Unit(SEQUENCE_END, b""))
    return units


def error_streams():
    """One stream for each MPEG-2 error class and variant."""
    streams = []

    def add(name, units):
        streams.append((name, join(units)))

    add("VLC in macroblock_type", with_fault(11, "vlc"))
    add("RUN past 63 (escape run 63)", with_fault(12, "run", picture=0))
    add("LEVEL -2048 in an escape", with_fault(13, "level", picture=2,
                                               value=0x800))
    add("LEVEL 0 in an escape", with_fault(14, "level", picture=1, value=0))
    add("MOTION_VECTOR differential 16f", with_fault(15, "motion_vector"))
    add("DC_SIZE above the precision", with_fault(16, "dc_size", picture=0))
    add("CBP 0 in 4:2:0", with_fault(17, "cbp_zero"))
    add("QUANT 0 in a macroblock", with_fault(18, "quant_zero", picture=2))
    add("QUANT 0 in a slice header", with_fault(19, "slice_quant_zero"))
    add("VLC from frame_motion_type 0",
        with_fault(20, "motion_type", frame_pred_frame_dct=0))
    add("TRAILING after the last macroblock", with_fault(21, "trailing"))
    add("SLICE_ORDER row beyond the picture",
        with_fault(22, "slice_position", value=9))
    add("MB_ADDRESS outside the slice row", with_fault(23, "address_beyond"))
    add("MB_ADDRESS skip in an I picture",
        with_fault(24, "skip_in_intra", picture=0))
    add("TRUNCATED inside an escape", with_fault(25, "truncate"))
    add("HEADER_VALUE aspect_ratio_information 0",
        header_fault(26, sequence=dict(aspect=0)))
    add("HEADER_VALUE picture_coding_type 0",
        header_fault(27, picture_header=dict(coding_type=0)))
    add("HEADER_VALUE picture_structure 0",
        header_fault(28, picture_extension=dict(structure=0)))
    add("MARKER in a sequence header", header_fault(29, sequence=dict(marker=0)))
    add("MARKER in a group of pictures header",
        header_fault(30, group=dict(marker=0)))
    add("OVERSIZE 1920x1152", header_fault(31, sequence=dict(
        horizontal=1920, vertical=1152)))
    add("NO_EXTENSION after a sequence header", no_extension(32))
    add("NO_EXTENSION after a picture header", with_fault(
        33, "no_picture_extension"))
    add("UNEXPECTED slice and reserved codes", unexpected(34))
    add("NO_SEQUENCE before the first sequence header", no_sequence(35))
    add("TRUNCATED sequence header", truncated_header(36))
    return streams


def no_extension(seed):
    source = writer(seed)
    units = [source.sequence_header(), source.group()]
    units += source.picture(1)
    units += [source.sequence_header(), source.sequence_extension(),
              source.group()]
    units += source.picture(1)
    units += source.picture(2)
    units.append(Unit(SEQUENCE_END, b""))
    return units


def unexpected(seed):
    source = writer(seed)
    units = [source.sequence_header(), source.sequence_extension(),
             source.group()]
    picture = source.picture(1)
    stray = [unit for unit in picture if unit.note == "slice"][0]
    units.append(stray)
    units += picture
    units.append(Unit(0xB0, b"\x55\xaa"))
    units.append(source.group())
    units += source.picture(1)
    units.append(Unit(0xB4, b""))
    units += [source.sequence_header(), source.sequence_extension(),
              source.group()]
    units += source.picture(1)
    units.append(Unit(SEQUENCE_END, b""))
    return units


def no_sequence(seed):
    source = writer(seed)
    units = [source.group()]
    units += source.picture(1)
    units += [source.sequence_header(), source.sequence_extension(),
              source.group()]
    units += source.picture(1)
    units += source.picture(2)
    units.append(Unit(SEQUENCE_END, b""))
    return units


def truncated_header(seed):
    source = writer(seed)
    units = [source.sequence_header(), source.sequence_extension(),
             source.group()]
    units += source.picture(1)
    cut = source.sequence_header()
    cut.payload = cut.payload[:4]
    units.append(cut)
    units += [source.sequence_header(), source.sequence_extension(),
              source.group()]
    units += source.picture(1)
    units.append(Unit(SEQUENCE_END, b""))
    return units


def sweep_streams(offset=0):
    """Streams that step through every code of the MPEG-2 tables, and the
    picture and motion types that use them."""
    seed = 301 + offset
    wide = dict(width=720, height=32, sweep=True, escape_share=0.0)
    tall = dict(width=16, height=2816, coefficients_intra=1.0,
                coefficients_inter=1.0)
    return [
        ("Table zero with frame and field motion in frame pictures",
         join(writer(seed, gop="IPBBPBB", frame_pred_frame_dct=0,
                     **dict(wide, width=1440)).stream(7))),
        ("Table one, dual prime, concealment vectors, DC precision 11",
         join(writer(seed + 1, gop="IPP", frame_pred_frame_dct=0,
                     intra_vlc_format=1, alternate_scan=1, q_scale_type=1,
                     intra_dc_precision=3, concealment_motion_vectors=1,
                     load_matrices=True, user_data=True, **wide)
              .stream(4))),
        ("Field pictures with 16x8 and dual prime motion",
         join(writer(seed + 2, gop="IPP", progressive_sequence=0,
                     field_pictures=True, **dict(wide, height=64))
              .stream(2))),
        ("Field pictures with B pictures",
         join(writer(seed + 3, gop="IPB", progressive_sequence=0,
                     field_pictures=True, slices_per_row=3, **wide)
              .stream(3))),
        ("4:2:2 with its coded block pattern extension",
         join(writer(seed + 4, gop="IPB", chroma_format=2,
                     profile_level=0x82, frame_pred_frame_dct=0,
                     **dict(wide, height=16)).stream(3))),
        ("4:4:4 with its coded block pattern extension",
         join(writer(seed + 5, gop="IPB", chroma_format=3,
                     profile_level=0x82, intra_vlc_format=1,
                     **dict(wide, height=16)).stream(3))),
        ("Slice vertical position extension in a 2,816-line picture",
         join(writer(seed + 6, gop="IP", **tall).stream(2))),
    ]


def overflow_streams(offset=0):
    """Pictures one macroblock wide whose every slice ends with a table
    entry that takes the coefficient index to 64, so that each entry of
    both DCT tables gives one RUN record."""
    tall = dict(width=16, height=1920, gop="I", sweep=True, overflow=True)
    return [
        ("RUN from every entry of DCT table zero",
         join(writer(311 + offset, **tall).stream(1))),
        ("RUN from every entry of DCT table one",
         join(writer(312 + offset, intra_vlc_format=1, **tall).stream(1))),
    ]


FULL_SIZE = dict(width=2048, height=1024, f_code=1)
# Intra macroblock whose six blocks have DC size 0 and no coefficient
INTRA_MACROBLOCK = "1" + "10010" * 4 + "0010" * 2
# Forward macroblock with a zero vector and no coded block
FORWARD_MACROBLOCK = "001" + "1" + "1"


def full_size_slice(source, row, steps, macroblock, trailing=False):
    """One slice of the given row: a macroblock after each increment of
    steps, so that an increment above 1 skips, and an increment of 34 or
    more has escapes."""
    bits = BitWriter()
    bits.put_field(source.config.quantiser, 5)
    bits.put(0, 1)
    for increment in steps:
        source.put_increment(bits, increment)
        bits.put_code(macroblock)
    if trailing:
        # Set a bit past the 23 zeros that end the macroblocks
        bits.put(0, 23)
        bits.align_zero()
        bits.put(0x80, 8)
    bits.align_zero()
    return Unit(row + 1, bits.to_bytes(), "slice")


def full_size_picture(source, coding_type, slices):
    f_code = [15, 15, 15, 15]
    if coding_type == 2:
        f_code[0] = f_code[1] = source.config.f_code
    picture = dict(structure=FRAME, f_code=f_code, frame_pred_frame_dct=1)
    units = [source.picture_header(coding_type),
             source.picture_coding_extension(picture)]
    return units + slices


def full_size_clean(seed):
    """A 2048x1024 I picture (8,192 macroblocks, the largest legal) with
    every macroblock coded in the fewest bits, ended by the next picture
    start code."""
    source = writer(seed, gop="I", **FULL_SIZE)
    width = source.config.mb_width()
    units = [source.sequence_header(), source.sequence_extension()]
    slices = [full_size_slice(source, row, [1] * width, INTRA_MACROBLOCK)
              for row in range(source.config.mb_height())]
    units += full_size_picture(source, 1, slices)
    units.append(Unit(PICTURE, b"", "picture header"))
    return units


def full_size_faults(seed):
    """P pictures of 2048x1024 with faults at the end of the last row: a
    macroblock after 8,191, four escapes that take the first macroblock
    past 8,191, trailing bits after 8,191, and a slice that starts below
    the end of an earlier one that finished at 8,192."""
    source = writer(seed, gop="P", **FULL_SIZE)
    width = source.config.mb_width()
    last_row = source.config.mb_height() - 1
    forward = FORWARD_MACROBLOCK
    units = [source.sequence_header(), source.sequence_extension()]
    units += full_size_picture(source, 2, [
        full_size_slice(source, last_row, [1, width - 1, 1], forward)])
    units += full_size_picture(source, 2, [
        full_size_slice(source, last_row, [133], forward)])
    units += full_size_picture(source, 2, [
        full_size_slice(source, last_row, [1, width - 1], forward,
                        trailing=True),
        full_size_slice(source, last_row, [width], forward)])
    units.append(Unit(PICTURE, b"", "picture header"))
    return units
