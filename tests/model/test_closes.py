"""Closes from outside of pictures whose structure is not yet known"""

from model import mpeg2_cases, vc1_cases
from model.mpeg2_writer import SEQUENCE_END, TOP_FIELD
from model.records import FLAG_DISCONTINUITY, FLAG_END_NOT_SEEN
from model.sed_model import MPEG2, VC1, Chunk, run
from model.transport import split
from model.units import Unit, join


def mpeg2_picture(seed, structure=None):
    """Sequence, then the header and coding extension of one I picture."""
    source = mpeg2_cases.writer(seed, gop="I")
    units = [source.sequence_header(), source.sequence_extension()]
    picture = source.picture(1) if structure is None \
        else source.picture(1, structure)
    return units + picture[:2], picture[2:], source


def vc1_frame(seed):
    """Interlaced sequence and entry point, then a frame start code alone."""
    source = vc1_cases.writer(seed, gop="I", interlace=1,
                              interlaced_frames=True)
    units = source.stream(1)
    return units[:2] + [Unit(0x0D, b"", "frame")], units[2:]


def describe(result):
    return [record.describe() for record in result.maps]


def test_timeout_closes_a_picture_waiting_for_its_first_slice():
    print("MPEG-2 picture stops after its coding extension, TIMEOUT 1")
    head, slices, source = mpeg2_picture(90)
    results, dropped = run(split(0, join(head)), {0: MPEG2}, timeout=1)
    maps = results[0].maps
    assert len(maps) == 1, describe(results[0])
    assert maps[0].flags == FLAG_END_NOT_SEEN
    assert (maps[0].width, maps[0].height) == (11, 2)
    assert maps[0].damaged_count() == 22


def test_disable_closes_a_field_picture_with_the_frame_height():
    print("MPEG-2 top field stops after its picture header, then a disable")
    head, slices, source = mpeg2_picture(91, TOP_FIELD)
    chunks = split(0, join(head[:3]))
    results, dropped = run(chunks + [Chunk(0, bytes(8))], {0: MPEG2},
                           disables={0: len(chunks)})
    maps = results[0].maps
    assert len(maps) == 1, describe(results[0])
    assert (maps[0].height, maps[0].flags) == (2, FLAG_END_NOT_SEEN)


def test_field_picture_takes_the_field_height_at_its_coding_extension():
    print("MPEG-2 top field, whole")
    head, slices, source = mpeg2_picture(92, TOP_FIELD)
    units = head + slices + [Unit(SEQUENCE_END, b"")]
    results, dropped = run(split(0, join(units)), {0: MPEG2})
    assert [(record.height, record.damaged_count())
            for record in results[0].maps] == [(1, 0)]


def test_later_slices_are_not_added_to_the_closed_picture():
    print("MPEG-2 timeout after the coding extension, then its slices")
    head, slices, source = mpeg2_picture(93)
    second = source.picture(1)
    first_chunks = split(0, join(head))
    later_chunks = split(0, join(slices + second
                                 + [Unit(SEQUENCE_END, b"")]))
    results, dropped = run(first_chunks + later_chunks, {0: MPEG2},
                           closes={0: [len(first_chunks)]})
    assert describe(results[0]) == [
        "stream 0 map picture 0 11x2 damaged 22 end-not-seen",
        "stream 0 map picture 1 11x2 damaged 0 -"]


def test_discontinuity_keeps_the_frame_height():
    print("MPEG-2 picture header, then a discontinuity")
    head, slices, source = mpeg2_picture(94, TOP_FIELD)
    chunks = split(0, join(head[:3]))
    later = split(0, join([source.picture(1, TOP_FIELD)[0],
                           Unit(SEQUENCE_END, b"")]))
    later[0].discontinuity = True
    results, dropped = run(chunks + later, {0: MPEG2})
    first = results[0].maps[0]
    assert (first.height, first.flags) == (2, FLAG_DISCONTINUITY)


def test_timeout_closes_a_vc1_frame_before_its_coding_mode():
    print("VC-1 interlaced frame start code, then a timeout and a new frame")
    head, rest = vc1_frame(95)
    first_chunks = split(0, join(head))
    later_chunks = split(0, join(rest))
    results, dropped = run(first_chunks + later_chunks, {0: VC1},
                           closes={0: [len(first_chunks)]})
    assert describe(results[0]) == [
        "stream 0 map picture 0 11x4 damaged 44 end-not-seen",
        "stream 0 map picture 1 11x4 damaged 0 -"]


def test_disable_closes_a_vc1_frame_before_its_coding_mode():
    print("VC-1 interlaced frame start code, then a disable")
    head, rest = vc1_frame(96)
    chunks = split(0, join(head))
    results, dropped = run(chunks + [Chunk(0, bytes(8))], {0: VC1},
                           disables={0: len(chunks)})
    assert describe(results[0]) == [
        "stream 0 map picture 0 11x4 damaged 44 end-not-seen"]
