"""VC-1 syntax engine rules"""

import pytest

from model import vc1_tables

from helpers import assert_clean, run_one
from model.records import ERROR_CODES, FLAG_DISCONTINUITY, \
    FLAG_END_NOT_SEEN, FLAG_PARTLY_PARSED
from model.sed_model import VC1
from model.units import Unit, join, unit_offsets
from model.vc1_cases import frame_with_empty_first_slice, writer
from model.vc1_writer import END_OF_SEQUENCE, FIELD, SLICE, \
    USER_DATA_FRAME, Vc1Fault


def codes(result):
    return [(error.code, error.address) for error in result.errors]


@pytest.mark.parametrize("settings", [
    dict(dquant=1, gop="IIBP", pqindex=12, escape_share=0.3),
    dict(dquant=1, gop="IPB", pqindex=4, overlap=1, escape_share=0.3),
    dict(dquant=2, gop="IIP", pqindex=12, escape_share=0.3),
    dict(dquant=1, interlace=1, interlaced_frames=True, gop="IPBB",
         rows_per_slice=2, escape_share=0.3),
    dict(dquant=2, interlace=1, field_pictures=True, refdist_flag=1,
         gop="IP", escape_share=0.3, repeat_header=True),
    dict(quantizer=0, pqindex=20, gop="IPB", pb_raw_planes=1.0),
    dict(quantizer=0, pqindex=30, gop="IPB", pb_raw_planes=1.0),
    dict(pqindex=20, gop="IPBPB", vstransform=1, pb_raw_planes=1.0),
])
def test_quantizer_and_picture_syntax_is_clean(settings):
    print("clean VC-1 stream with", settings)
    source = writer(11, **settings)
    assert_clean(run_one(join(source.stream(8)), VC1))


def test_implicit_quantizer_follows_the_standard():
    print("implicit PQINDEX to PQUANT table")
    # SMPTE 421M, the implicit quantizer translation: 1 to 8 map to
    # themselves, 9 to 28 step down by 3, then 27, 29 and 31.
    expected = [0] + list(range(1, 9)) + list(range(6, 26)) + [27, 29, 31]
    assert vc1_tables.IMPLICIT_QUANT == expected


def test_b_fields_are_clean():
    print("B and BI field pairs")
    source = writer(12, interlace=1, field_pictures=True, refdist_flag=1,
                    extended_mv=1)
    units = source.stream(4, kinds=[("I", "P"), ("B", "B"), ("B", "BI"),
                                    ("BI", "B")])
    assert_clean(run_one(join(units), VC1))


def test_second_field_repeated_header_reads_its_own_part():
    print("repeated header in the slices of an I/P and a P/I field pair")
    source = writer(13, interlace=1, field_pictures=True, repeat_header=True,
                    rows_per_slice=1, height=96)
    units = source.stream(2, kinds=[("I", "P"), ("P", "I")])
    assert any(unit.code == FIELD for unit in units)
    assert_clean(run_one(join(units), VC1))


def test_entry_point_without_sequence_is_skipped():
    print("entry point before any sequence header, with an emulation fault")
    source = writer(14)
    stray = source.entry_point()
    stray.payload = stray.payload[:2] + b"\x00\x00\x03\x04" + \
        stray.payload[2:]
    units = [stray, source.entry_point(), source.sequence_header(),
             source.entry_point()]
    units += source.picture("I")
    units.append(Unit(END_OF_SEQUENCE, b""))
    result = run_one(join(units), VC1)
    assert result.errors == []
    assert [record.damaged_count() for record in result.maps] == [0]


def test_oversize_sequence_skips_fields_and_slices():
    print("oversize sequence: frames, fields and slices give no record")
    source = writer(15, interlace=1, field_pictures=True, rows_per_slice=1)
    units = source.stream(2, kinds=[("I", "P")])
    units[0] = source.sequence_header(dict(width=1920, height=1152))
    stray = [unit for unit in units if unit.code == SLICE][0]
    units.insert(2, stray)
    result = run_one(join(units), VC1)
    assert codes(result) == [(ERROR_CODES["OVERSIZE"], 0x1FFF)]
    assert result.maps == []


def test_refused_field_start_code_rejects_the_picture():
    print("field start code after a progressive frame")
    source = writer(16, rows_per_slice=1)
    units = [source.sequence_header(), source.entry_point()]
    units += source.picture("I")
    slices = [unit for unit in source.picture("I") if unit.code == SLICE]
    units.append(Unit(FIELD, b"\x80"))
    units += slices
    units += source.picture("P")
    units.append(Unit(END_OF_SEQUENCE, b""))
    result = run_one(join(units), VC1)
    assert codes(result) == [(ERROR_CODES["UNEXPECTED"], 0x1FFF)]
    assert [record.damaged_count() for record in result.maps] == [0, 0]


def test_repeated_header_fault_loses_only_its_slice():
    print("skipped PTYPE in a repeated header of slice 1")
    source = writer(17, repeat_header=True, rows_per_slice=1, gop="I")
    fault = Vc1Fault("repeat_reserved_ptype", picture=0, slice=1)
    units = source.stream(2, fault=fault)
    result = run_one(join(units), VC1)
    width = source.config.mb_width()
    assert codes(result) == [(ERROR_CODES["HEADER_VALUE"], width)]
    damaged = result.maps[0].damaged
    assert damaged[width:2 * width] == [1] * width
    assert sum(damaged) == width
    assert result.maps[1].damaged_count() == 0


@pytest.mark.parametrize("with_row_zero", [True, False])
def test_empty_first_slice_clears_nothing(with_row_zero):
    print("empty first slice, row 0 slice", "present" if with_row_zero
          else "missing")
    source = writer(18, gop="P")
    units = [source.sequence_header(), source.entry_point()]
    units += frame_with_empty_first_slice(source, "P")
    if not with_row_zero:
        del units[3]
    units.append(Unit(END_OF_SEQUENCE, b""))
    result = run_one(join(units), VC1)
    assert result.errors == []
    width = source.config.mb_width()
    assert result.maps[0].damaged_count() == (0 if with_row_zero else width)
    # One-row P slices are parsed whole once P first rows are parsed, so only
    # a model that skips them marks the picture partly parsed.
    assert result.maps[0].flags == (0 if vc1_tables.PB_FIRST_ROW else FLAG_PARTLY_PARSED)


def test_unit_ending_inside_slice_address():
    print("slice unit of one byte")
    source = writer(19, rows_per_slice=1, gop="P")
    units = [source.sequence_header(), source.entry_point()]
    units += source.picture("P")
    units.insert(4, Unit(SLICE, b"\x00"))
    result = run_one(join(units), VC1)
    assert codes(result) == [(ERROR_CODES["TRUNCATED"], 0x1FFF)]


def test_user_data_does_not_close_the_picture():
    print("user data between the slices of an I picture")
    source = writer(20, rows_per_slice=1, gop="I")
    units = source.stream(2)
    for index in (6, 4):
        units.insert(index, source.user_data())
    assert sum(unit.code == USER_DATA_FRAME for unit in units) == 2
    result = run_one(join(units), VC1)
    assert_clean(result)
    assert len(result.maps) == 2


def test_cut_slice_finishes_what_the_lookahead_allows():
    print("I slice followed by a loss: its last macroblock is not finished")
    source = writer(21, rows_per_slice=1, gop="I", height=48)
    units = source.stream(1)
    data = join(units)
    offsets = unit_offsets(units)
    lost = (offsets[4], offsets[5])
    result = run_one(data, VC1, lost)
    assert result.errors == []
    width = source.config.mb_width()
    record = result.maps[0]
    assert record.flags == FLAG_DISCONTINUITY
    assert record.damaged[:width] == [0] * width
    assert record.damaged[width:2 * width] == [0] * (width - 1) + [1]
    assert record.damaged[2 * width:] == [1] * width


def test_emulation_in_the_skipped_rest_of_a_slice():
    print("00 00 03 04 after the first row of a two-row I slice")
    source = writer(22, rows_per_slice=2, gop="I", height=64)
    units = source.stream(1)
    target = units[3]
    assert target.code == SLICE
    insert = len(target.payload) - 4
    target.payload = target.payload[:insert] + b"\x00\x00\x03\x04" + \
        target.payload[insert:]
    data = join(units)
    cut = unit_offsets(units)[3] + 4 + insert
    result = run_one(data, VC1, breaks=[cut])
    width = source.config.mb_width()
    assert codes(result) == [(ERROR_CODES["EMULATION"], 3 * width)]
    damaged = result.maps[0].damaged
    assert damaged[2 * width:3 * width] == [0] * width
    assert damaged[3 * width:4 * width] == [1] * width


def test_frame_rate_faults_give_one_record():
    print("FRAMERATENR and FRAMERATEDR both out of range")
    source = writer(23, display_extension=1)
    units = [source.sequence_header(dict(frame_rate_nr=0, frame_rate_dr=0)),
             source.entry_point()]
    units += source.picture("I")
    result = run_one(join(units), VC1)
    assert codes(result) == [(ERROR_CODES["HEADER_VALUE"], 0x1FFF),
                             (ERROR_CODES["NO_SEQUENCE"], 0x1FFF)]


def test_oversize_is_checked_after_the_header():
    print("oversize sequence with a faulty frame rate after its size")
    source = writer(24, display_extension=1)
    units = [source.sequence_header(dict(width=1920, height=1152,
                                         frame_rate_nr=9))]
    result = run_one(join(units), VC1)
    assert codes(result) == [(ERROR_CODES["HEADER_VALUE"], 0x1FFF)]


def test_step_back_closes_with_end_not_seen():
    print("slice row below the previous one")
    source = writer(25, rows_per_slice=1, gop="P")
    units = source.stream(1)
    units.insert(5, units[3])
    result = run_one(join(units), VC1)
    assert result.errors == []
    assert result.maps[0].flags & FLAG_END_NOT_SEEN
