"""VC-1 streams of the test cases"""

from model import vc1_tables
from model.bitstream import BitWriter
from model.units import Unit, join, unit_offsets
from model.vc1_writer import END_OF_SEQUENCE, FIELD, FRAME, SLICE, \
    Vc1Config, Vc1Fault, Vc1Writer, escape_payload

SMALL = dict(width=176, height=64, gop="IPB")

# P and B pictures whose first rows are always parsed
PARSED_PB = dict(pb_raw_planes=1.0, p_mv_modes=["1mv", "1mv_half",
                                                "bilinear"])


def writer(seed, **settings):
    values = dict(SMALL)
    values.update(settings)
    return Vc1Writer(Vc1Config(**values), seed)


def clean_stream(seed, pictures=4, **settings):
    settings = dict(PARSED_PB, **settings)
    return join(writer(seed, **settings).stream(pictures))


def workload_stream(seed, width, height, pictures=9):
    source = writer(seed, width=width, height=height, gop="IPBBPBB",
                    rows_per_slice=1 + seed % 2, coefficients=7.0,
                    skipped_row_bits=420, overlap=seed % 3 == 0,
                    pqindex=6 + seed % 4, pb_skip=0.38, pb_coefficients=1.1)
    data = join(source.stream(pictures))
    return data, (source.codes, source.code_bits, source.escapes)


def escape_stream(seed, width, height, pictures):
    """I pictures of one-row slices, so every macroblock is parsed, with
    every block coded, a nonzero DC differential in each, and each block
    opening with an escape of modes 1, 2 and 3 in turn."""
    source = writer(seed, width=width, height=height, gop="I",
                    rows_per_slice=1, coefficients=4.0, escape_share=0.3,
                    escape_modes=[1, 2, 3], dc_nonzero=True, all_coded=True,
                    pqindex=3 + seed % 10, overlap=seed % 3 == 0)
    data = join(source.stream(pictures))
    return data, dict(codes=source.codes, bits=source.code_bits,
                      escapes=dict(source.escape_counts),
                      blocks=source.blocks, nonzero_dc=source.nonzero_dc)


def with_fault(seed, kind, picture=0, slice_index=1, macroblock=2, value=0,
               pictures=3, **settings):
    source = writer(seed, **settings)
    fault = Vc1Fault(kind, picture=picture, slice=slice_index,
                     macroblock=macroblock, value=value)
    return source.stream(pictures, fault=fault)


def sequence_fault(seed, sequence=None, entry=None, **settings):
    """Two good pictures, a faulty header with one picture, a good restart."""
    source = writer(seed, **settings)
    units = [source.sequence_header(), source.entry_point()]
    units += source.picture("I")
    units += source.picture("P")
    units.append(source.sequence_header(sequence))
    units.append(source.entry_point(entry))
    units += source.picture("I")
    units += [source.sequence_header(), source.entry_point()]
    units += source.picture("I")
    units += source.picture("P")
    units.append(Unit(END_OF_SEQUENCE, b""))
    return units


def error_streams():
    """(name, bytes, lost byte range, extra chunk cuts) for each stream."""
    streams = []

    def add(name, units, lost=None, breaks=()):
        streams.append((name, join(units), lost, list(breaks)))

    add("VLC from an escape code after escape mode 1",
        with_fault(81, "escape_twice"))
    add("RUN past 63 in an escape mode 3", with_fault(82, "run"))
    add("LEVEL 0 in an escape mode 3", with_fault(83, "level"))
    add("TRUNCATED inside an escape", with_fault(84, "truncate"))
    add("QUANT from PQINDEX 0", with_fault(85, "pqindex_zero", picture=1))
    add("BITPLANE code outside the Norm-6 table",
        with_fault(86, "bitplane_code", picture=0))
    add("BITPLANE cut by the unit end", with_fault(87, "bitplane_cut",
                                                   picture=0))
    add("SLICE_ORDER row beyond the picture",
        with_fault(88, "slice_address", slice_index=2, value=9))
    add("MB_ADDRESS slice row repeated",
        with_fault(89, "slice_address", slice_index=2, value=1))
    add("HEADER_VALUE BFRACTION 1111110",
        with_fault(90, "bfraction", picture=2))
    add("HEADER_VALUE LEVEL 5 in a sequence header",
        sequence_fault(91, sequence=dict(level=5)))
    add("HEADER_VALUE DQUANT 3 in an entry point",
        sequence_fault(92, entry=dict(dquant=3)))
    add("HEADER_VALUE CODED_WIDTH above MAX_CODED_WIDTH",
        sequence_fault(93, entry=dict(coded_width=240, coded_height=64)))
    add("OVERSIZE 1920x1152", sequence_fault(94, sequence=dict(
        width=1920, height=1152)))
    add("UNEXPECTED frame, slice and reserved codes, after a skipped entry "
        "point", unexpected(95))
    add("NO_SEQUENCE frame before the sequence header", no_sequence(96))
    units, cut = emulation(97)
    add("EMULATION 00 00 03 04 at the start of a P frame", units,
        breaks=[cut])

    # Partly parsed maps: rows per slice above 1, Norm-6 planes, skipped
    add("Clean I, P and B with three rows per slice",
        writer(98, height=96, rows_per_slice=3, gop="IPBP").stream(4))
    norm6 = writer(99, rows_per_slice=2, gop="IPSP", bitplane_modes=[
        "norm6", "diff6"]).stream(4)
    add("Norm-6 bitplanes and a skipped frame", norm6)
    units = writer(99, rows_per_slice=2, gop="IPSP", bitplane_modes=[
        "norm6", "diff6"]).stream(4)
    data = join(units)
    offsets = unit_offsets(units)
    frames = [index for index, unit in enumerate(units) if unit.code == FRAME]
    dropped = frames[1] + 1
    add("Norm-6 stream with the P picture's rows 2 and 3 dropped", units,
        lost=(offsets[dropped] + 7, offsets[dropped + 1]))
    add("Field pairs I/I, I/P, P/P", writer(
        100, interlace=1, field_pictures=True, refdist_flag=1,
        gop="IBP").stream(3))
    add("Repeated picture header in slices", writer(
        101, rows_per_slice=2, repeat_header=True, overlap=1, pqindex=5,
        gop="IP").stream(2))
    if vc1_tables.PB_FIRST_ROW:
        streams += first_row_streams()
    return streams


def first_row_streams():
    """Faults in the first-row macroblock layer of P and B pictures."""
    streams = []

    def add(name, kind, fault, value=0, **settings):
        values = dict(PARSED_PB, gop=kind, height=32, vstransform=1,
                      dquant=1, dquant_profiles=["all"], pqindex=10)
        values.update(settings)
        units = with_fault(140 + len(streams), fault, picture=0,
                           slice_index=1, macroblock=4, value=value,
                           pictures=1, **values)
        streams.append((name, join(units), None, []))

    add("RUN past a 4x4 subblock in a P first row", "P", "subblock_run", 3)
    add("RUN past an 8x4 half in a B first row", "B", "subblock_run", 1)
    add("RUN past an 8x8 inter block in a P first row", "P", "subblock_run",
        0, vstransform=0)
    add("LEVEL 0 in an intra macroblock of a B first row", "B", "level")
    add("QUANT from ABSMQ 0 in a P first row", "P", "absmq_zero")
    add("TRUNCATED inside a P first row", "P", "truncate")
    add("VLC from an escape code in a B first row", "B", "escape_twice")
    return streams


def unexpected(seed):
    source = writer(seed)
    units = [source.entry_point(), source.sequence_header()]
    units += source.picture("I")
    units.append(source.entry_point())
    stray = [unit for unit in source.picture("I") if unit.code == SLICE][0]
    units.append(stray)
    units += source.picture("I")
    units.append(Unit(0x05, b"\x80"))
    units += source.picture("P")
    units.append(Unit(END_OF_SEQUENCE, b""))
    return units


def no_sequence(seed):
    source = writer(seed)
    units = [source.entry_point()]
    units += source.picture("I")
    units += [source.sequence_header(), source.entry_point()]
    units += source.picture("I")
    units += source.picture("P")
    units.append(Unit(END_OF_SEQUENCE, b""))
    return units


def emulation(seed):
    """Stream whose P frame unit holds 00 00 03 04 in its first chunk."""
    source = writer(seed, rows_per_slice=4, gop="IP")
    units = source.stream(3)
    frames = [index for index, unit in enumerate(units) if unit.code == FRAME]
    target = units[frames[1]]
    target.payload = target.payload[:24] + b"\x00\x00\x03\x04" + \
        target.payload[24:]
    return units, unit_offsets(units)[frames[1]]


def frame_with_empty_first_slice(source, kind):
    """A frame unit that ends with its header, and one slice unit a row."""
    picture = dict(height=source.config.mb_height(), kind=kind, second=False)
    bits = BitWriter()
    source.frame_header(bits, kind, picture)

    # A stop bit after a header that ends on a byte boundary would make a
    # full byte, which reads as a first slice of 8 bits
    if vc1_tables.PB_FIRST_ROW and bits.position() % 8 == 0:
        bits.align_zero()
    else:
        bits.align_one_zero()
    units = [Unit(FRAME, source.finish(bits), "frame")]
    for row in range(picture["height"]):
        bits = BitWriter()
        bits.put_field(row, 9)
        bits.put(0, 1)
        source.slice_data(bits, picture, 1, None, row)
        bits.align_one_zero()
        units.append(Unit(SLICE, source.finish(bits), "slice"))
    return units


def rule_streams():
    """(name, bytes, lost byte range, extra chunk cuts) for the syntax rules
    of picture types, quantizer modes, slices and cuts."""
    streams = []

    def add(name, units, lost=None, breaks=()):
        streams.append((name, join(units), lost, list(breaks)))

    add("Clean DQUANT 1 with every profile and mode 3 escapes",
        writer(120, dquant=1, gop="IIBP", pqindex=12,
               escape_share=0.3).stream(6))
    add("Clean DQUANT 2 with conservative escape sizes",
        writer(121, dquant=2, gop="IIP", pqindex=12,
               escape_share=0.3).stream(5))
    add("Clean interlaced frames I, P and B",
        writer(122, dquant=1, interlace=1, interlaced_frames=True,
               gop="IPBB", rows_per_slice=2, escape_share=0.3).stream(5))
    add("Clean B and BI field pairs",
        writer(123, interlace=1, field_pictures=True, refdist_flag=1,
               extended_mv=1).stream(4, kinds=[("I", "P"), ("B", "B"),
                                                ("B", "BI"), ("BI", "B")]))
    add("Repeated headers in both fields of a pair",
        writer(124, interlace=1, field_pictures=True, repeat_header=True,
               rows_per_slice=1, height=96).stream(
                   2, kinds=[("I", "P"), ("P", "I")]))

    source = writer(125, interlace=1, field_pictures=True, rows_per_slice=1)
    units = source.stream(2, kinds=[("I", "P")])
    units[0] = source.sequence_header(dict(width=1920, height=1152))
    units.insert(2, [unit for unit in units if unit.code == SLICE][0])
    add("OVERSIZE sequence with field pairs and a stray slice", units)

    source = writer(126, rows_per_slice=1)
    units = [source.sequence_header(), source.entry_point()]
    units += source.picture("I")
    slices = [unit for unit in source.picture("I") if unit.code == SLICE]
    units.append(Unit(FIELD, b"\x80"))
    units += slices
    units += source.picture("P")
    units.append(Unit(END_OF_SEQUENCE, b""))
    add("UNEXPECTED field start code after a progressive frame", units)

    add("HEADER_VALUE skipped PTYPE in a repeated header",
        with_fault(127, "repeat_reserved_ptype", picture=0, slice_index=1,
                   pictures=2, repeat_header=True, rows_per_slice=1,
                   gop="I"))

    source = writer(128, gop="P")
    units = [source.sequence_header(), source.entry_point()]
    units += frame_with_empty_first_slice(source, "P")
    missing = frame_with_empty_first_slice(source, "P")
    del missing[1]
    units += missing
    units.append(Unit(END_OF_SEQUENCE, b""))
    add("Empty first slices, row 0 sent and row 0 missing", units)

    source = writer(129, rows_per_slice=1, gop="P")
    units = [source.sequence_header(), source.entry_point()]
    units += source.picture("P")
    units.insert(4, Unit(SLICE, b"\x00"))
    units.append(Unit(END_OF_SEQUENCE, b""))
    add("TRUNCATED slice unit inside SLICE_ADDR", units)

    source = writer(130, rows_per_slice=1, gop="I")
    units = source.stream(2)
    for index in (6, 4):
        units.insert(index, source.user_data())
    add("User data between the slices of I pictures", units)

    source = writer(131, rows_per_slice=1, gop="I", height=48)
    units = source.stream(2)
    offsets = unit_offsets(units)
    add("Cut I slice, its last macroblock unfinished before a loss", units,
        lost=(offsets[4], offsets[5]))

    source = writer(132, rows_per_slice=2, gop="I", height=64)
    units = source.stream(2)
    target = units[3]
    insert = len(target.payload) - 4
    target.payload = target.payload[:insert] + b"\x00\x00\x03\x04" + \
        target.payload[insert:]
    add("EMULATION after the first row of an I slice", units,
        breaks=[unit_offsets(units)[3] + 4 + insert])

    add("HEADER_VALUE FRAMERATENR and FRAMERATEDR in one record",
        sequence_fault(133, sequence=dict(frame_rate_nr=0, frame_rate_dr=0),
                       display_extension=1))
    if vc1_tables.PB_FIRST_ROW:
        add("Clean P and B first rows with every transform signal",
            writer(134, gop="IPBPB", vstransform=1, dquant=1, extended_mv=1,
                   pqindex=4, rows_per_slice=2, **PARSED_PB).stream(4))
        add("Clean P and B first rows, mixed and coded planes left out",
            writer(135, gop="PPBB", vstransform=1, pb_raw_planes=0.5,
                   p_mv_modes=["mixed", "1mv"]).stream(4))
        add("Clean P and B first rows at a coarse explicit quantizer",
            writer(136, gop="IPBPB", vstransform=1, pqindex=20,
                   rows_per_slice=2, **PARSED_PB).stream(4))
    add("Clean implicit quantizer at PQINDEX 20",
        writer(137, quantizer=0, pqindex=20, gop="IPB",
               **PARSED_PB).stream(3))
    add("Clean implicit quantizer at PQINDEX 30",
        writer(138, quantizer=0, pqindex=30, gop="IPB",
               **PARSED_PB).stream(3))
    return streams


def traced_header(source, row, kind, picture, fault=None, second=False):
    """Bits of a slice header with a repeated frame header, and the spans of
    its bitplanes: (tiles, first tile end, [column group spans], end)."""
    bits = BitWriter()
    bits.put_field(row, 9)
    bits.put(1, 1)
    planes = []
    groups = []
    bitplane = source.bitplane
    skip_group = source.skip_group

    def traced_plane(writer, width, height, mode=None):
        start = writer.position()
        groups.clear()
        raw = bitplane(writer, width, height, mode)
        tiles = start + 1
        text = "".join(str(bit) for bit in writer.bits[tiles:tiles + 4])
        tiles += [len(code) for code in vc1_tables.IMODE.codes
                  if text.startswith(code)][0]
        text = "".join(str(bit) for bit in writer.bits[tiles:tiles + 13])
        first_tile = tiles + min(len(code) for code in vc1_tables.NORM6.codes
                                 if text.startswith(code))
        planes.append((tiles, first_tile, list(groups), writer.position()))
        return raw

    def traced_group(writer, count):
        start = writer.position()
        skip_group(writer, count)
        groups.append((start, writer.position()))

    source.bitplane = traced_plane
    source.skip_group = traced_group
    try:
        source.frame_header(bits, kind, picture, fault, second=second)
    finally:
        del source.bitplane
        del source.skip_group
    return bits, planes


def header_unit(bits, cut=None):
    """Slice unit of the bits, ended at byte cut or after its stop bit."""
    if cut is None:
        bits.align_one_zero()
        return Unit(SLICE, escape_payload(bits.to_bytes()), "slice")
    return Unit(SLICE, escape_payload(bits.to_bytes()[:cut]), "slice")


def plane_cuts(plane):
    """Byte ends inside a Norm-6 or Diff-6 plane: in its first tile, in its
    later tiles and in each column group, or None for a part that holds no
    byte end."""
    tiles, first_tile, groups, end = plane
    spans = [(tiles, first_tile), (first_tile, groups[0][0])] + groups
    cuts = []
    for low, high in spans:
        byte = (low + 7) // 8
        while byte in cuts:
            byte += 1
        cuts.append(byte if 8 * byte < high else None)
    return cuts


def covering_header(source, kind, height):
    """A repeated header whose plane has a byte end in its first tile and in
    each column group."""
    for attempt in range(1000):
        picture = dict(height=height, kind=kind, second=False)
        bits, planes = traced_header(source, 3, kind, picture)
        cuts = plane_cuts(planes[-1])
        if cuts[0] is not None and None not in cuts[2:]:
            return bits, [cut for cut in cuts if cut is not None]
    raise ValueError("no header with a cut in every part of its plane")


def mb_layer_streams():
    """Repeated headers that end early in a P picture whose first rows are
    parsed: (name, bytes, lost byte range, extra chunk cuts)."""
    streams = []
    settings = dict(PARSED_PB, width=32, height=48, gop="P", rows_per_slice=1)

    # QUANT from PQINDEX 0 after the PTYPE is taken over
    source = writer(150, **settings)
    units = source.stream(1, end=False)
    picture = dict(height=3, kind="P", second=False)
    bits, planes = traced_header(source, 1, "P", picture,
                                 Vc1Fault("pqindex_zero"))
    units[3] = header_unit(bits)
    units += source.picture("P")
    units.append(Unit(END_OF_SEQUENCE, b""))
    streams.append(("QUANT in a repeated header after its PTYPE",
                    join(units), None, []))

    # Discontinuity right after the PTYPE, with the rest of the slice lost
    source = writer(151, repeat_header=True, **settings)
    units = source.stream(1, end=False)
    units += source.picture("P")
    units.append(Unit(END_OF_SEQUENCE, b""))
    offsets = unit_offsets(units)
    streams.append(("Repeated header cut by a discontinuity after its PTYPE",
                    join(units), (offsets[3] + 6, offsets[4]), []))

    # Faults in a type that is not taken over keep mb_layer
    source = writer(152, repeat_header=True, **settings)
    units = source.stream(2, fault=Vc1Fault("repeat_reserved_ptype",
                                            picture=0, slice=1))
    streams.append(("Skipped PTYPE in a repeated header", join(units), None,
                    []))
    source = writer(153, interlace=1, **settings)
    units = source.stream(1, end=False)
    bits = BitWriter()
    bits.put_field(1, 9)
    bits.put(1, 1)
    bits.put_code("10")
    bits.put(0, 16)
    units[3] = header_unit(bits)
    units += source.picture("P")
    units.append(Unit(END_OF_SEQUENCE, b""))
    streams.append(("FCM of a repeated header that differs", join(units),
                    None, []))
    return streams


def plane_column_streams():
    """Repeated headers that end inside a bitplane, one picture a cut."""
    streams = []

    # Norm-6 SKIPMB plane of a P picture 5 x 4
    settings = dict(width=80, height=64, gop="P", rows_per_slice=1,
                    pb_raw_planes=0.0, bitplane_modes=["norm6"],
                    p_mv_modes=["1mv"])
    source = writer(160, **settings)
    bits, cuts = covering_header(writer(161, **settings), "P", 4)
    units = [source.sequence_header(), source.entry_point()]
    for cut in cuts:
        units += source.picture("P")[:-1]
        units.append(header_unit(bits, cut))
    units += source.picture("P")
    units.append(Unit(END_OF_SEQUENCE, b""))
    streams.append(("BITPLANE in a repeated Norm-6 SKIPMB plane, cut in "
                    "each tile and column group", join(units), None, []))

    # EMULATION in the same plane, at the start of its column groups
    payload = escape_payload(bits.to_bytes())
    insert = cuts[-2]
    units = [source.sequence_header(), source.entry_point()]
    units += source.picture("P")[:-1]
    target = len(units)
    units.append(Unit(SLICE, payload[:insert] + b"\x00\x00\x03\x04" +
                      payload[insert:], "slice"))
    units += source.picture("P")
    units.append(Unit(END_OF_SEQUENCE, b""))
    streams.append(("EMULATION in a repeated Norm-6 SKIPMB plane",
                    join(units), None,
                    [unit_offsets(units)[target] + 4 + insert]))

    # Diff-6 FORWARDMB plane of a B field, field 5 x 4
    settings = dict(width=80, height=128, interlace=1, field_pictures=True,
                    rows_per_slice=1, bitplane_modes=["diff6"],
                    mixed_mv=False)
    source = writer(162, **settings)
    bits, cuts = covering_header(writer(163, **settings), ("B", "B"), 4)
    units = [source.sequence_header(), source.entry_point()]
    for cut in cuts:
        pair = source.picture(("B", "B"))
        second = [index for index, unit in enumerate(pair)
                  if unit.code == FIELD][0]
        units += pair[:second - 1] + [header_unit(bits, cut)] + pair[second:]
    units.append(Unit(END_OF_SEQUENCE, b""))
    streams.append(("BITPLANE in a repeated Diff-6 FORWARDMB plane of a B "
                    "field, cut in each tile and column group", join(units),
                    None, []))
    return streams
