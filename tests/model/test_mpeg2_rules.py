"""MPEG-2 extension and truncation rules"""

from helpers import assert_clean, run_one
from model.mpeg2_cases import full_size_clean, full_size_faults, writer
from model.mpeg2_writer import SEQUENCE_END
from model.records import ERROR_CODES
from model.sed_model import MPEG2
from model.units import Unit, join


def codes(result):
    return [error.code for error in result.errors]


def test_extension_after_a_faulty_sequence_header_reports_its_own_fault():
    print("faulty sequence header, then a faulty sequence extension")
    source = writer(41)
    units = [source.sequence_header(dict(aspect=0)),
             source.sequence_extension(dict(chroma=0)), source.group()]
    units += source.picture(1)
    units.append(Unit(SEQUENCE_END, b""))
    assert codes(run_one(join(units), MPEG2)) == [
        ERROR_CODES["HEADER_VALUE"], ERROR_CODES["HEADER_VALUE"],
        ERROR_CODES["NO_SEQUENCE"]]


def test_unit_after_a_lone_sequence_header_gives_its_own_record_too():
    print("sequence header without extension, then a faulty GOP header")
    source = writer(42)
    units = [source.sequence_header(), source.group(dict(marker=0))]
    units.append(Unit(SEQUENCE_END, b""))
    assert codes(run_one(join(units), MPEG2)) == [
        ERROR_CODES["NO_EXTENSION"], ERROR_CODES["MARKER"]]


def test_field_past_the_unit_end_is_truncated_before_its_check():
    print("sequence header cut inside a horizontal_size_value of 0")
    source = writer(43)
    header = source.sequence_header(dict(horizontal=0))
    header.payload = header.payload[:1]
    units = [header, Unit(SEQUENCE_END, b"")]
    assert codes(run_one(join(units), MPEG2)) == [ERROR_CODES["TRUNCATED"]]


def test_picture_of_8192_macroblocks_is_legal_and_clears_its_map():
    print("2048x1024 I picture with every macroblock coded")
    result = run_one(join(full_size_clean(90)), MPEG2)
    assert_clean(result)
    assert [(record.width, record.height) for record in result.maps] == [
        (128, 64)]


def test_faults_at_and_past_macroblock_8191_carry_0x1fff():
    print("2048x1024 P pictures with faults at the end of the last row")
    result = run_one(join(full_size_faults(91)), MPEG2)
    assert [(error.code, error.address) for error in result.errors] == [
        (ERROR_CODES["MB_ADDRESS"], 0x1FFF),
        (ERROR_CODES["MB_ADDRESS"], 0x1FFF),
        (ERROR_CODES["TRAILING"], 0x1FFF),
        (ERROR_CODES["MB_ADDRESS"], 0x1FFF)]
    assert [record.damaged_count() for record in result.maps] == [
        8064, 8192, 8064]


def test_more_than_8192_macroblocks_is_oversize():
    for width, height in ((2064, 1024), (2048, 1040)):
        print("sequence header {}x{}".format(width, height))
        source = writer(44, width=width, height=height)
        units = [source.sequence_header(), source.sequence_extension(),
                 Unit(SEQUENCE_END, b"")]
        assert codes(run_one(join(units), MPEG2)) == [
            ERROR_CODES["OVERSIZE"]]

