"""VC-1 P and B first-row macroblock layer"""

import os

import pytest

from helpers import assert_clean, run_one
from model import vc1_tables
from model.records import ERROR_CODES, FLAG_DISCONTINUITY, \
    FLAG_PARTLY_PARSED
from model.sed_model import VC1
from model.units import join
from model.vc1_cases import PARSED_PB, mb_layer_streams, \
    plane_column_streams, writer
from model.vc1_writer import Vc1Fault

CLEAN_SETTINGS = [
    dict(gop="IPBB"),
    dict(gop="IPPB", vstransform=1, dquant=1, extended_mv=1),
    dict(gop="IPB", rows_per_slice=2, vstransform=1, pqindex=14, dquant=2),
    dict(gop="IBPB", vstransform=1, quantizer=0, pqindex=3, width=128,
         height=48, escape_share=0.3),
    dict(gop="IPBP", vstransform=1, dquant=1, dquant_profiles=["all"],
         pqindex=10, repeat_header=True, rows_per_slice=2),
    dict(gop="IPB", vstransform=1, overlap=1, pqindex=5, coded_size=1,
         pb_raw_planes=0.5),
    dict(gop="IPB", interlace=1, extended_mv=1, vstransform=1, pulldown=1,
         panscan=1, tfcntrflag=1),
]


@pytest.fixture(autouse=True)
def first_rows_on(monkeypatch):
    monkeypatch.setattr(vc1_tables, "PB_FIRST_ROW", True)


def codes(result):
    return [(error.code, error.address) for error in result.errors]


@pytest.mark.parametrize("settings", CLEAN_SETTINGS)
def test_clean_p_and_b_streams(settings):
    print("clean P and B first rows with", settings)
    fault = None
    if os.environ.get("MODEL_BAD_INPUT"):
        # Put a level of 0 into the first P or B picture, parsed for sure
        settings = dict(settings, **PARSED_PB)
        fault = Vc1Fault("level", picture=1, slice=1, macroblock=2)
    units = writer(30, **settings).stream(8, fault=fault)
    assert_clean(run_one(join(units), VC1))


@pytest.mark.parametrize("seed", range(12))
def test_random_p_and_b_streams(seed):
    print("random P and B stream, seed", seed)
    settings = CLEAN_SETTINGS[seed % len(CLEAN_SETTINGS)]
    units = writer(300 + seed, **settings).stream(6)
    assert_clean(run_one(join(units), VC1))


@pytest.mark.parametrize("settings,flags", [
    (dict(PARSED_PB), [0, 0]),
    (dict(PARSED_PB, p_mv_modes=["mixed"]), [FLAG_PARTLY_PARSED, 0]),
    (dict(PARSED_PB, pb_raw_planes=0.0, bitplane_modes=["norm2", "rowskip"]),
     [FLAG_PARTLY_PARSED, FLAG_PARTLY_PARSED]),
])
def test_parsed_rows_need_no_partly_parsed_flag(settings, flags):
    print("one-row slices of P and B pictures with", settings)
    source = writer(31, gop="PB", vstransform=1, **settings)
    result = run_one(join(source.stream(4)), VC1)
    assert_clean(result)
    assert [record.flags for record in result.maps] == flags * 2


FAULTS = [
    ("P", "run", 0, "RUN"),
    ("P", "level", 0, "LEVEL"),
    ("P", "escape_twice", 0, "VLC"),
    ("P", "truncate", 0, "TRUNCATED"),
    ("P", "absmq_zero", 0, "QUANT"),
    ("P", "subblock_run", 0, "RUN"),
    ("P", "subblock_run", 1, "RUN"),
    ("P", "subblock_run", 2, "RUN"),
    ("P", "subblock_run", 3, "RUN"),
    ("B", "run", 0, "RUN"),
    ("B", "level", 0, "LEVEL"),
    ("B", "escape_twice", 0, "VLC"),
    ("B", "truncate", 0, "TRUNCATED"),
    ("B", "absmq_zero", 0, "QUANT"),
    ("B", "subblock_run", 0, "RUN"),
    ("B", "subblock_run", 3, "RUN"),
]


@pytest.mark.parametrize("kind,fault,value,name", FAULTS,
                         ids=["{} {} {}".format(*entry[:3])
                              for entry in FAULTS])
def test_fault_in_first_row(kind, fault, value, name):
    print("{} picture, fault {} ({}), expecting {}".format(kind, fault, value,
                                                          name))
    source = writer(32, gop="I" + kind, vstransform=1, dquant=1,
                    dquant_profiles=["all"], pqindex=10, **PARSED_PB)
    column = 3
    units = source.stream(2, fault=Vc1Fault(fault, picture=1, slice=1,
                                              macroblock=column, value=value))
    result = run_one(join(units), VC1)
    width = source.config.mb_width()
    assert codes(result) == [(ERROR_CODES[name], width + column)]

    # The row keeps what it finished before the fault
    damaged = result.maps[1].damaged
    assert damaged[:width] == [0] * width
    assert damaged[width:2 * width] == [0] * column + [1] * (width - column)
    assert sum(damaged[2 * width:]) == 0


def test_skipped_type_in_repeated_header_keeps_first_row_parsing():
    print("skipped PTYPE in a repeated header of a parsed P picture")
    settings = dict(PARSED_PB, gop="P", repeat_header=True, rows_per_slice=1)
    clean = run_one(join(writer(34, **settings).stream(1)), VC1)
    assert_clean(clean)
    assert clean.maps[0].flags == 0

    source = writer(34, **settings)
    units = source.stream(1, fault=Vc1Fault("repeat_reserved_ptype",
                                             picture=0, slice=1))
    result = run_one(join(units), VC1)
    width = source.config.mb_width()
    assert codes(result) == [(ERROR_CODES["HEADER_VALUE"], width)]
    record = result.maps[0]
    assert record.flags == 0
    assert record.damaged[width:2 * width] == [1] * width
    assert record.damaged_count() == width


def slice_header_result(index, streams):
    name, data, lost, breaks = streams[index]
    print(name)
    return run_one(data, VC1, lost, breaks)


@pytest.mark.parametrize("index,code,flags", [
    (0, "QUANT", FLAG_PARTLY_PARSED),
    (1, None, FLAG_PARTLY_PARSED | FLAG_DISCONTINUITY),
    (2, "HEADER_VALUE", 0),
    (3, "HEADER_VALUE", 0),
])
def test_repeated_header_fault_clears_mb_layer_after_its_type(index, code,
                                                               flags):
    result = slice_header_result(index, mb_layer_streams())
    expected = [(ERROR_CODES[code], 2)] if code else []
    assert codes(result) == expected

    # Row 1 is lost; row 2 is parsed unless mb_layer was cleared
    record = result.maps[0]
    assert record.flags == flags
    assert record.damaged == [0, 0, 1, 1, 0, 0]


@pytest.mark.parametrize("index,name,count", [
    (0, "BITPLANE", 3),
    (1, "EMULATION", 1),
    (2, "BITPLANE", 3),
])
def test_plane_fault_in_repeated_header_carries_slice_row(index, name,
                                                          count):
    result = slice_header_result(index, plane_column_streams())
    assert codes(result) == [(ERROR_CODES[name], 3 * 5)] * count


def test_switch_off_skips_p_and_b_rows(monkeypatch):
    print("with the switch off, the same stream is skipped row by row")
    units = writer(35, gop="IPB", **PARSED_PB).stream(3)
    monkeypatch.setattr(vc1_tables, "PB_FIRST_ROW", False)
    result = run_one(join(units), VC1)
    assert_clean(result)
    assert [record.flags for record in result.maps] == [
        0, FLAG_PARTLY_PARSED, FLAG_PARTLY_PARSED]
