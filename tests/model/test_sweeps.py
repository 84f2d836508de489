"""Code table sweeps of the tables case"""

import pytest

from model import bitstream, mpeg2_cases, mpeg2_tables, vc1_sweep, \
    vc1_tables
from model.sed_model import MPEG2, VC1, run
from model.transport import split


@pytest.fixture(scope="module")
def sweeps():
    """Values encoded per table while the sweep streams are written."""
    used = {}
    encode = bitstream.VlcTable.encode

    def counting_encode(table, value):
        used.setdefault(id(table), set()).add(value)
        return encode(table, value)

    bitstream.VlcTable.encode = counting_encode
    try:
        streams = [(MPEG2, data) for name, data
                   in mpeg2_cases.sweep_streams()]
        streams += [(VC1, data) for name, data in vc1_sweep.sweep_streams()]
    finally:
        bitstream.VlcTable.encode = encode
    return used, streams


def missing(used, table, leave=()):
    return set(table.by_value) - used.get(id(table), set()) - set(leave)


def test_streams_are_clean(sweeps):
    used, streams = sweeps
    for standard, data in streams:
        results, dropped = run(split(0, data), {0: standard}, 0, {})
        assert results[0].errors == []
        assert results[0].maps


@pytest.mark.parametrize("name", [
    "MACROBLOCK_TYPE_I", "MACROBLOCK_TYPE_P", "MACROBLOCK_TYPE_B",
    "MOTION_CODE", "DMVECTOR", "DC_SIZE_LUMA", "DC_SIZE_CHROMA"])
def test_mpeg2_tables_complete(sweeps, name):
    assert missing(sweeps[0], getattr(mpeg2_tables, name)) == set()


def test_mpeg2_coefficients_complete(sweeps):
    for table in (mpeg2_tables.COEFFICIENTS_ZERO,
                  mpeg2_tables.COEFFICIENTS_ONE):
        assert missing(sweeps[0], table, ("end", "escape")) == set()


def test_mpeg2_increments_and_patterns(sweeps):
    used = sweeps[0]
    assert len(missing(used, mpeg2_tables.ADDRESS_INCREMENT)) <= 2
    assert missing(used, mpeg2_tables.CODED_BLOCK_PATTERN) <= {0}


@pytest.mark.parametrize("name", [
    "DC_LUMA_LOW", "DC_CHROMA_LOW", "DC_LUMA_HIGH", "DC_CHROMA_HIGH",
    "CBPCY_I", "IMODE"])
def test_vc1_tables_complete(sweeps, name):
    assert missing(sweeps[0], getattr(vc1_tables, name)) == set()


def test_vc1_coefficients_complete(sweeps):
    for table in vc1_tables.AC_TABLES:
        assert missing(sweeps[0], table, ("escape",)) == set()


@pytest.mark.parametrize("name", ["TTMB", "TTBLK", "SUBBLKPAT"])
def test_vc1_transform_types_complete(sweeps, name):
    for number, table in enumerate(getattr(vc1_tables, name)):
        print(name, "table", number)
        assert missing(sweeps[0], table) == set()


def test_overflow_gives_one_run_a_slice():
    for name, data in mpeg2_cases.overflow_streams():
        results, dropped = run(split(0, data), {0: MPEG2}, 0, {})
        codes = set(record.code for record in results[0].errors)
        assert len(results[0].errors) == 120
        assert codes == {7}
