"""Clean streams parse without records"""

import os

import pytest

from helpers import assert_clean, run_one
from model.mpeg2_cases import writer as mpeg2_writer
from model.mpeg2_writer import Fault
from model.sed_model import MPEG2, VC1
from model.units import join
from model.vc1_cases import escape_stream, writer as vc1_writer

MPEG2_SETTINGS = [
    dict(height=64),
    dict(height=64, slices_per_row=3, frame_pred_frame_dct=0,
         concealment_motion_vectors=1, intra_vlc_format=1, gop="IPPP"),
    dict(height=64, chroma_format=2, field_pictures=True, progressive_sequence=0,
         intra_dc_precision=2, f_code=5),
    dict(width=352, height=96, chroma_format=3, user_data=True,
         load_matrices=True, stuffing_bytes=3),
]

VC1_SETTINGS = [
    dict(),
    dict(rows_per_slice=2, gop="IPBS"),
    dict(interlace=1, field_pictures=True, refdist_flag=1, gop="IBP"),
    dict(width=208, height=96, overlap=1, pqindex=5, quantizer=0,
         display_extension=1, hrd_buckets=2, panscan=1, pulldown=1,
         tfcntrflag=1, finterpflag=1, repeat_header=True, rows_per_slice=3,
         gop="IBPX"),
    dict(pqindex=14, vstransform=1, extended_mv=1, coded_size=1),
]


@pytest.mark.parametrize("settings", MPEG2_SETTINGS)
def test_mpeg2_stream_is_clean(settings):
    print("MPEG-2 writer with", settings)
    data = join(mpeg2_writer(7, **settings).stream(8))
    if os.environ.get("MODEL_BAD_INPUT"):
        # Swap in a stream with a forbidden macroblock type
        data = join(mpeg2_writer(7, **settings).stream(
            8, fault=Fault("vlc", picture=1, slice=1, macroblock=0)))
    assert_clean(run_one(data, MPEG2))


@pytest.mark.parametrize("settings", VC1_SETTINGS)
def test_vc1_stream_is_clean(settings):
    print("VC-1 writer with", settings)
    data = join(vc1_writer(8, **settings).stream(8))
    result = run_one(data, VC1)
    assert_clean(result)


def test_clean_check_fails_on_a_bad_stream():
    print("checking that a stream with one fault is not taken as clean")
    data = join(mpeg2_writer(7).stream(
        3, fault=Fault("vlc", picture=1, slice=1, macroblock=2)))
    with pytest.raises(AssertionError):
        assert_clean(run_one(data, MPEG2))


def test_partly_parsed_flag():
    print("VC-1 P pictures carry the partly parsed flag, skipped ones not")
    data = join(vc1_writer(9, gop="IPS").stream(3))
    flags = [record.flags for record in run_one(data, VC1).maps]
    assert flags == [0, 2, 0]


@pytest.mark.parametrize("seed", [300, 305, 309])
def test_escape_dense_vc1_stream(seed):
    print("escape-dense VC-1 stream, seed", seed)
    data, counts = escape_stream(seed, 176, 64, 2)
    assert_clean(run_one(data, VC1))
    assert all(counts["escapes"][mode] > 0 for mode in (1, 2, 3)), counts
    assert counts["nonzero_dc"] == counts["blocks"] == 2 * 44 * 6, counts
