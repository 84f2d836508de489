#!/usr/bin/env python3
"""Test case generator"""

import os
import sys
from dataclasses import dataclass, field

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import mpeg2_cases, vc1_cases, vc1_sweep  # noqa: E402
from model.records import ERROR_NAMES, MapRecord  # noqa: E402
from model.sed_model import MPEG2, VC1, Chunk, run  # noqa: E402
from model.transport import beats, interleave, lose_bytes, split, \
    write_config, write_events, write_expect, write_input  # noqa: E402
from model.units import Unit, join, unit_offsets  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
STANDARD_NAMES = {MPEG2: "MPEG-2", VC1: "VC-1"}
STREAMS = 16
TIMEOUT_ADDRESS = 0x014
STREAM_CFG_ADDRESS = 0x100


@dataclass
class Case:
    name: str
    purpose: str
    chunks: list = field(default_factory=list)
    standards: dict = field(default_factory=dict)
    disabled: dict = field(default_factory=dict)
    timeout: int = 0
    disables: dict = field(default_factory=dict)
    closes: dict = field(default_factory=dict)
    writes: list = field(default_factory=list)
    notes: dict = field(default_factory=dict)
    figures: list = field(default_factory=list)
    figure: str = "es_mbps"


def stream_config(case):
    writes = []
    for stream, standard in sorted(case.disabled.items()):
        writes.append((STREAM_CFG_ADDRESS + 4 * stream, standard << 1))
    for stream, standard in sorted(case.standards.items()):
        writes.append((STREAM_CFG_ADDRESS + 4 * stream, 1 | standard << 1))
    if case.timeout:
        writes.append((TIMEOUT_ADDRESS, case.timeout))
    return writes


def stream_events(case):
    """Register writes made during the traffic, as (beat, address, value).

    A write to stream s is made before the first beat of chunk
    case.disables[s] is offered, and each (position, address, value) of
    case.writes before the first beat of chunk position.
    """
    writes = list(case.writes)
    first_beat = [1]
    for chunk in case.chunks:
        first_beat.append(first_beat[-1] + max(1, (len(chunk.data) + 7) // 8))
    for stream, position in case.disables.items():
        value = case.standards[stream] << 1
        writes.append((position, STREAM_CFG_ADDRESS + 4 * stream, value))
    return [(first_beat[position], address, value)
            for position, address, value in sorted(writes,
                                                   key=lambda item: item[0])]


def check_streams(case):
    for chunk in case.chunks:
        if not 0 <= chunk.stream < STREAMS:
            raise ValueError("case {} uses stream {}".format(case.name,
                                                             chunk.stream))


def write_case(case):
    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    check_streams(case)
    results, dropped = run(case.chunks, case.standards, case.timeout,
                           case.disables, case.closes)
    records = []
    for stream in sorted(results):
        records += results[stream].errors
        records += results[stream].maps
    beat_list = beats(case.chunks)
    write_input(os.path.join(folder, "input.hex"), beat_list)
    write_config(os.path.join(folder, "config.hex"), stream_config(case))
    events = stream_events(case)
    write_events(os.path.join(folder, "events.hex"), events)
    expect_beats = write_expect(os.path.join(folder, "expect.hex"), records)
    errors = [record for record in records if not isinstance(record, MapRecord)]
    maps = [record for record in records if isinstance(record, MapRecord)]
    summary = dict(
        beats=len(beat_list),
        bytes=sum(len(chunk.data) for chunk in case.chunks),
        dropped=dropped,
        errors=len(errors),
        maps=len(maps),
        expect_beats=expect_beats,
        events=events,
        codes=sorted(set(ERROR_NAMES[record.code] for record in errors)),
    )
    print("case {}: {} beats, {} bytes ({} dropped), {} error records, "
          "{} map records".format(case.name, summary["beats"],
                                  summary["bytes"], dropped, len(errors),
                                  len(maps)))
    return summary, results


# Case builders

def small_case():
    case = Case("small", "Two clean streams for the reset, register and "
                "BIST runs")
    first = join(mpeg2_cases.writer(101, width=176, height=32,
                                    gop="IPBB").stream(4))
    second = vc1_cases.clean_stream(102, pictures=4)
    per_stream = {0: split(0, first), 1: split(1, second)}
    case.chunks = interleave(per_stream, 1)
    case.standards = {0: MPEG2, 1: VC1}
    case.notes = {0: "MPEG-2 176x32, IPBB", 1: "VC-1 progressive I, P, B"}
    return case


def share_streams(pieces, streams):
    """Give piece k to stream k mod streams, one piece after another."""
    shared = {}
    for index, piece in enumerate(pieces):
        shared.setdefault(index % streams, []).append(piece)
    return shared


def errors_mpeg2_case():
    case = Case("errors_mpeg2", "Every MPEG-2 error class and a stream "
                "timeout")
    per_stream = {}
    pieces = mpeg2_cases.error_streams()
    for stream, shared in share_streams(pieces, STREAMS - 1).items():
        per_stream[stream] = []
        for name, data in shared:
            per_stream[stream] += split(stream, data)
        case.standards[stream] = MPEG2
        case.notes[stream] = ", then ".join(name for name, data in shared)

    # Cut the last stream inside its last picture; the timeout closes it
    stream = STREAMS - 1
    units = mpeg2_cases.writer(40, height=64).stream(2, end=False)
    units = units[:-2]
    per_stream[stream] = split(stream, join(units))
    case.standards[stream] = MPEG2
    case.notes[stream] = "Stops inside its last picture, closed by TIMEOUT"
    case.timeout = 40

    case.chunks = interleave(per_stream, 2)
    return case


def delay_chunks(stream, cycles):
    """Chunks of a disabled stream whose beat gaps make an idle period."""
    chunks = []
    beats_needed = max(1, cycles // 256)
    while beats_needed > 0:
        count = min(beats_needed, 8)
        chunk = Chunk(stream, bytes(8 * count), gap=255, beat_gap=255)
        chunks.append(chunk)
        beats_needed -= count
    return chunks


def ordering_case():
    case = Case("ordering", "Lane reuse, resolution change, oversize "
                "sequence, lost chunks, a split start code and a stream "
                "disabled in mid-picture")
    delay_stream = STREAMS - 1
    case.disabled[delay_stream] = MPEG2

    # Lane reuse: stream 5 goes to lanes 0, 1, 0, 1
    target, first_load, second_load = 5, 6, 7
    target_chunks = split(target, join(mpeg2_cases.writer(
        50, width=352, height=64, gop="IP").stream(2)))
    first_chunks = split(first_load, join(mpeg2_cases.writer(
        51, width=352, height=64, gop="I").stream(1)))
    second_chunks = split(second_load, join(mpeg2_cases.writer(
        52, width=352, height=64, gop="I").stream(1)))
    for stream in (target, first_load, second_load):
        case.standards[stream] = MPEG2
    phase_one = [target_chunks.pop(0)]
    phase_one += delay_chunks(delay_stream, 10000)
    phase_one += first_chunks[:8]
    phase_one.append(target_chunks.pop(0))
    phase_one += delay_chunks(delay_stream, 12000)
    phase_one.append(target_chunks.pop(0))
    phase_one += delay_chunks(delay_stream, 10000)
    phase_one += second_chunks[:8]
    phase_one.append(target_chunks.pop(0))
    phase_one += delay_chunks(delay_stream, 10000)
    case.notes[target] = ("Chunks 1, 2 and 3 go to lanes 1, 0 and 1 "
                          "(see Lane reuse)")
    case.notes[first_load] = "Fills lane 0 before chunk 1 of stream 5"
    case.notes[second_load] = "Fills lane 0 before chunk 3 of stream 5"
    case.notes[delay_stream] = "Disabled; its beats only carry idle gaps"

    per_stream = {target: target_chunks, first_load: first_chunks[8:],
                  second_load: second_chunks[8:]}

    # Resolution change after a picture with a lost slice
    stream = 0
    source = mpeg2_cases.writer(60, width=320, height=64, gop="IP")
    units = [source.sequence_header(), source.sequence_extension(),
             source.group()]
    units += source.picture(1)
    units += source.picture(2)
    lost_row = 2
    lost_index = [index for index, unit in enumerate(units)
                  if unit.note == "slice" and unit.code == lost_row + 1][-1]
    smaller = mpeg2_cases.writer(61, width=176, height=32, gop="IP")
    units += smaller.stream(2)
    data = join(units)
    offsets = unit_offsets(units)
    chunks = split(stream, data)
    per_stream[stream] = lose_bytes(chunks, data, offsets[lost_index] + 4,
                                    offsets[lost_index + 1])
    case.standards[stream] = MPEG2
    case.notes[stream] = ("320x64 P picture loses row 2, then a 176x32 "
                          "sequence")

    # Oversize sequence on stream 8; streams 9 to 11 share its bank
    stream = 8
    source = mpeg2_cases.writer(62)
    units = [source.sequence_header(), source.sequence_extension(),
             source.group()]
    units += source.picture(1)
    units += [source.sequence_header(dict(horizontal=1920, vertical=1152)),
              source.sequence_extension(), source.group()]
    units += source.picture(1)
    units += source.picture(2)
    # A flipped bit turns 1088 lines into 3136
    units += [source.sequence_header(dict(horizontal=1920,
                                          vertical=1088 ^ 0x800)),
              source.sequence_extension(), source.group()]
    units += source.picture(1)
    units += [source.sequence_header(), source.sequence_extension(),
              source.group()]
    units += source.picture(1)
    units += source.picture(2)
    units.append(mpeg2_cases.Unit(0xB7, b""))
    per_stream[stream] = split(stream, join(units))
    case.standards[stream] = MPEG2
    case.notes[stream] = "1920x1152 and 1920x3136 sequences between valid ones"
    for neighbour in (9, 10, 11):
        per_stream[neighbour] = split(neighbour, join(mpeg2_cases.writer(
            63 + neighbour, gop="IPB").stream(4)))
        case.standards[neighbour] = MPEG2
        case.notes[neighbour] = "Shares the bank of stream 8"

    # Lost chunk that holds the second B picture's header
    stream = 12
    source = mpeg2_cases.writer(70, height=64, gop="IPBB")
    units = source.stream(6)
    pictures = [index for index, unit in enumerate(units) if unit.code == 0]
    second_b = pictures[3]
    last_slice_b1 = second_b - 1
    resume = [index for index in range(second_b, len(units))
              if units[index].note == "slice" and units[index].code == 2][0]
    data = join(units)
    offsets = unit_offsets(units)
    per_stream[stream] = lose_bytes(split(stream, data), data,
                                    offsets[last_slice_b1] + 4,
                                    offsets[resume])
    case.standards[stream] = MPEG2
    case.notes[stream] = ("Loses the first B picture's last slice, the "
                          "second B picture's header and its row 0")

    # Start code split around a lost chunk: 00 00 | lost | 01 B3
    stream = 13
    source = mpeg2_cases.writer(71, gop="IP")
    units = source.stream(6, group_every=2)
    headers = [index for index, unit in enumerate(units) if unit.code == 0xB3]
    split_at = headers[1]
    units[split_at - 1].payload += bytes(4)
    data = join(units)
    offsets = unit_offsets(units)
    chunks = split(stream, data, breaks=[offsets[split_at] + 2])
    index = [number for number, chunk in enumerate(chunks)
             if chunk.data.startswith(b"\x01\xb3")][0]
    chunks[index].discontinuity = True
    per_stream[stream] = chunks
    case.standards[stream] = MPEG2
    case.notes[stream] = "Sequence header start code split as 00 00 | lost | 01 B3"

    # Stream disabled in mid-picture, right after a slice start code
    stream = 14
    source = mpeg2_cases.writer(72, height=64, gop="IPB")
    units = source.stream(3)
    pictures = [index for index, unit in enumerate(units) if unit.code == 0]
    slices = [index for index in range(pictures[1], pictures[2])
              if units[index].note == "slice"]
    cut_unit = slices[len(slices) // 2]
    data = join(units)
    cut = unit_offsets(units)[cut_unit] + 4
    per_stream[stream] = split(stream, data, breaks=[cut])
    case.standards[stream] = MPEG2
    case.notes[stream] = ("Disabled in its second picture after the start "
                          "code of slice row {}".format(units[cut_unit].code
                                                        - 1))

    case.chunks = phase_one + interleave(per_stream, 3)
    position = 0
    for index, chunk in enumerate(case.chunks):
        if chunk.stream == stream:
            position += len(chunk.data)
            if position == cut:
                case.disables[stream] = index + 1
                break
    return case


def close_pending_case():
    case = Case("close_pending", "Timeouts and disables of pictures whose "
                "payload stops before their structure is known, and field "
                "pictures in the last map bank")
    delay_stream = STREAMS - 1
    case.disabled[delay_stream] = MPEG2
    case.notes[delay_stream] = "Disabled; its beats only carry idle gaps"
    case.timeout = 1
    first, later = {}, {}

    # MPEG-2 I frame picture that stops after its coding extension
    def mpeg2_parts(seed):
        source = mpeg2_cases.writer(seed, gop="I")
        units = [source.sequence_header(), source.sequence_extension()]
        units += source.picture(1)
        pending = [index for index, unit in enumerate(units)
                   if unit.note == "picture coding extension"][0] + 1
        second = source.picture(1)
        return units[:pending], units[pending:], second

    head, slices, second = mpeg2_parts(80)
    first[0] = head
    later[0] = slices + second + [mpeg2_cases.Unit(0xB7, b"")]
    case.notes[0] = ("Stops after the coding extension of its first "
                     "picture until the timeout, then sends that picture's "
                     "slices and a second picture")
    head, slices, second = mpeg2_parts(81)
    first[1] = head
    later[1] = second + [mpeg2_cases.Unit(0xB7, b"")]
    case.notes[1] = ("Stops after the coding extension of its first "
                     "picture until the timeout, then sends a second picture")
    first[8] = mpeg2_parts(82)[0]
    case.notes[8] = ("Stops after the coding extension of its first "
                     "picture and is disabled")

    # VC-1 interlaced frame that stops at its start code
    def vc1_parts(seed):
        source = vc1_cases.writer(seed, gop="I", interlace=1,
                                  interlaced_frames=True)
        units = source.stream(1)
        return units[:2] + [Unit(0x0D, b"", "frame")], units[2:]

    first[4], later[4] = vc1_parts(83)
    case.notes[4] = ("Interlaced, stops at its first frame start code until "
                     "the timeout, then sends a whole frame")
    first[9] = vc1_parts(84)[0]
    case.notes[9] = "Interlaced, stops at its first frame start code and is disabled"
    for stream in (0, 1, 8):
        case.standards[stream] = MPEG2
    for stream in (4, 9):
        case.standards[stream] = VC1

    # Let the timeouts act, then switch them off for the rest
    chunks = []
    for stream in (0, 1, 4):
        chunks += split(stream, join(first[stream]))
    chunks += delay_chunks(delay_stream, 3000)
    case.writes.append((len(chunks), TIMEOUT_ADDRESS, 0))
    for stream in (0, 1, 4):
        case.closes[stream] = [len(chunks)]
    chunks += interleave({stream: split(stream, join(later[stream]))
                          for stream in (0, 1, 4)}, 4)

    # Disable two streams once their bytes have been parsed
    for stream in (8, 9):
        chunks += split(stream, join(first[stream]))
    chunks += delay_chunks(delay_stream, 1000)
    for stream in (8, 9):
        case.disables[stream] = len(chunks)
    chunks += delay_chunks(delay_stream, 1000)

    # Field pictures, whose field height follows the open, in the last bank
    fields = {12: vc1_cases.writer(85, interlace=1, field_pictures=True,
                                   refdist_flag=1, gop="IP").stream(2),
              13: mpeg2_cases.writer(86, gop="IP", progressive_sequence=0,
                                     field_pictures=True).stream(2)}
    case.standards[12] = VC1
    case.notes[12] = "Field pairs I/I and P/P after the other streams"
    case.standards[13] = MPEG2
    case.notes[13] = "Field pictures I and P after the other streams"
    chunks += interleave({stream: split(stream, join(units))
                          for stream, units in fields.items()}, 4)
    case.chunks = chunks
    return case


def grow(make, target):
    """Pictures to add until a stream written by make(count) holds target
    bytes."""
    count = 7
    while True:
        data, counts = make(count)
        if len(data) >= target:
            return data, counts
        count += max(1, int(count * (target - len(data)) / len(data) / 2))


def workload_case():
    case = Case("workload", "All 16 streams at 80 Mb/s each, back to back")
    per_stream = {}
    statistics = {MPEG2: [0, 0, 0], VC1: [0, 0, 0]}
    sizes = [(176, 64), (224, 48), (160, 80), (208, 64)]
    target = 10000
    for stream in range(STREAMS):
        standard = MPEG2 if stream % 2 == 0 else VC1
        width, height = sizes[stream // 2 % len(sizes)]
        if standard == MPEG2:
            def make(count, stream=stream, width=width, height=height):
                source = mpeg2_cases.writer(
                    200 + stream, width=width, height=height,
                    gop="IPBBPBB", slices_per_row=1 + stream % 3,
                    frame_pred_frame_dct=stream % 4 == 0,
                    intra_vlc_format=stream % 6 == 0,
                    coefficients_intra=9.0, coefficients_inter=4.0)
                data = join(source.stream(count))
                return data, (source.codes, source.code_bits,
                              source.escapes)
            case.notes[stream] = "MPEG-2 {}x{}".format(width, height)
        else:
            def make(count, stream=stream, width=width, height=height):
                return vc1_cases.workload_stream(200 + stream, width,
                                                 height, count)
            case.notes[stream] = "VC-1 {}x{}".format(width, height)
        data, counts = grow(make, target)
        for index in range(3):
            statistics[standard][index] += counts[index]
        per_stream[stream] = split(stream, data)
        case.standards[stream] = standard

    # Offer each stream in proportion to its length, so all end together
    weights = {stream: len(chunks) for stream, chunks in per_stream.items()}
    case.chunks = interleave(per_stream, 4, weights=weights, longest_burst=2)
    for standard, (codes, bits, escapes) in statistics.items():
        if codes:
            scope = {MPEG2: "MPEG-2 macroblock and block layers",
                     VC1: "VC-1 picture headers and the parsed first rows "
                          "of I, BI, P and B pictures"}[standard]
            case.figures.append(
                "{}: {:.2f} bits per code, {:.2%} of codes are escapes "
                "({:,} codes)".format(scope, bits / codes, escapes / codes,
                                      codes))
    return case


def errors_vc1_case():
    case = Case("errors_vc1", "Every VC-1 error class, the partly parsed "
                "maps, a dropped slice and the picture, quantizer and slice "
                "rules")
    per_stream = {}
    pieces = vc1_cases.error_streams() + vc1_cases.rule_streams()
    for stream, shared in share_streams(pieces, STREAMS).items():
        per_stream[stream] = []
        for name, data, lost, breaks in shared:
            chunks = split(stream, data, breaks=breaks)
            if lost:
                chunks = lose_bytes(chunks, data, lost[0], lost[1])
            per_stream[stream] += chunks
        case.standards[stream] = VC1
        case.notes[stream] = ", then ".join(piece[0] for piece in shared)
    case.chunks = interleave(per_stream, 5)
    return case


def tables_case():
    case = Case("tables", "Every code of the MPEG-2 and VC-1 tables, "
                "parsed by every lane")
    delay_stream = STREAMS - 1
    case.disabled[delay_stream] = MPEG2
    case.notes[delay_stream] = "Disabled; its beats only carry idle gaps"
    contents = [(MPEG2, mpeg2_cases.sweep_streams),
                (VC1, vc1_sweep.sweep_streams)]
    kinds = []
    for standard, make in contents:
        for number, (name, data) in enumerate(make()):
            kinds.append((standard, make, number, name))

    # Every MPEG-2 stream goes on with a RUN from every DCT table entry
    for stream, (standard, make, number, name) in enumerate(kinds):
        case.standards[stream] = standard
        case.notes[stream] = name
        if standard == MPEG2:
            case.notes[stream] += ", then RUN from every DCT table entry"

    # Four rounds, in which every group of four streams starts on empty
    # lanes and its streams take lanes 0 to 3 in turn, rotated each round
    lanes = 4
    groups = [list(range(start, min(start + lanes, len(kinds))))
              for start in range(0, len(kinds), lanes)]
    for round_number in range(lanes):
        for group in groups:
            turn = round_number % len(group)
            order = group[turn:] + group[:turn]
            per_stream = {}
            for stream in order:
                standard, make, number, name = kinds[stream]
                data = make(offset=20 * round_number)[number][1]
                per_stream[stream] = split(stream, data)
            check_clean(case, per_stream)
            for stream in order:
                if case.standards[stream] == MPEG2:
                    for name, data in mpeg2_cases.overflow_streams(
                            offset=20 * round_number + stream):
                        per_stream[stream] += split(stream, data)
            case.chunks += round_robin(per_stream, order)
            case.chunks += delay_chunks(delay_stream, 6000)
    return case


def round_robin(per_stream, order):
    """One chunk of each stream in turn, in the given order."""
    queues = {stream: list(per_stream[stream]) for stream in order}
    chunks = []
    while any(queues.values()):
        for stream in order:
            if queues[stream]:
                chunks.append(queues[stream].pop(0))
    return chunks


def check_clean(case, per_stream):
    """A stream meant to be free of faults must give no error record."""
    for stream, chunks in per_stream.items():
        results, dropped = run(chunks, {stream: case.standards[stream]}, 0,
                               {})
        if results[stream].errors:
            raise ValueError("case {}: stream {} ({}) gives {} error "
                             "records".format(case.name, stream,
                                              case.notes[stream],
                                              len(results[stream].errors)))


def lone_error_case():
    case = Case("lone_error", "One error record with nothing after it, on a "
                "stream enabled afresh")
    stream = 3
    source = mpeg2_cases.writer(80)
    units = [source.picture_header(1), mpeg2_cases.Unit(0xB7, b"")]
    case.chunks = split(stream, join(units))
    case.disabled[stream] = MPEG2
    case.standards[stream] = MPEG2
    case.notes[stream] = ("A picture header before any sequence header "
                          "(NO_SEQUENCE), then a sequence end")
    return case


def full_size_case():
    case = Case("mpeg2_full_size", "MPEG-2 pictures of 8,192 macroblocks: "
                "one whose map must come out clear, and faults at and past "
                "the last macroblock")
    per_stream = {0: split(0, join(mpeg2_cases.full_size_clean(90))),
                  1: split(1, join(mpeg2_cases.full_size_faults(91)))}
    case.chunks = interleave(per_stream, 1)
    case.standards = {0: MPEG2, 1: MPEG2}
    case.notes = {0: "MPEG-2 2048x1024, one I picture with every macroblock "
                     "coded in the fewest bits, then a picture start code",
                  1: "MPEG-2 2048x1024, three P pictures with faults in the "
                     "last row"}
    check_clean(case, {0: per_stream[0]})
    return case


def fairness_case():
    case = Case("fairness", "Map records of two banks that wait together "
                "at the report port")
    for stream, seed in ((4, 81), (8, 82)):
        source = mpeg2_cases.writer(seed, width=176, height=16, gop="I")
        case.chunks += split(stream, join(source.stream(6)))
        case.standards[stream] = MPEG2
        case.disabled[stream] = MPEG2
        case.notes[stream] = "Six one-row pictures of 11 macroblocks"
    return case


def hops_case():
    case = Case("hops", "Many short pictures on every stream, so that "
                "streams move between lanes while their map requests wait")
    per_stream = {}
    for stream in range(STREAMS):
        source = mpeg2_cases.writer(90 + stream, width=176, height=16,
                                    gop="IPP", coefficients_intra=2.0,
                                    coefficients_inter=1.0)
        per_stream[stream] = split(stream, join(source.stream(24)),
                                   size=96)
        case.standards[stream] = MPEG2
        case.notes[stream] = "24 one-row pictures in 96-byte chunks"
    case.chunks = interleave(per_stream, 7, longest_burst=1)
    case.disabled = dict(case.standards)
    return case


def crossbar_case():
    case = Case("crossbar", "A stream that changes lanes while its last map "
                "request waits for a stalled bank")
    target, blocker, first_filler, second_filler = 5, 4, 0, 1
    delay_stream = STREAMS - 1
    case.disabled[delay_stream] = MPEG2
    case.notes[delay_stream] = "Disabled; its beats only carry idle gaps"
    for stream in (target, blocker, first_filler, second_filler):
        case.standards[stream] = MPEG2
        case.disabled[stream] = MPEG2

    # Target: its picture opens while bank 1 is free, and its slice ends
    # and the next picture starts in chunks of their own
    source = mpeg2_cases.writer(83, width=176, height=16, gop="I")
    units = [source.sequence_header(), source.sequence_extension(),
             source.group()]
    units += source.picture(1)
    units += source.picture(1)
    units.append(mpeg2_cases.Unit(0xB7, b""))
    data = join(units)
    offsets = unit_offsets(units)
    slice_start = offsets[[index for index, unit in enumerate(units)
                           if unit.note == "slice"][0]]
    second_picture = offsets[[index for index, unit in enumerate(units)
                              if unit.code == 0][1]]
    opening = split(target, data[:slice_start + 7])
    ending = split(target, data[slice_start + 7:second_picture + 3])
    closing = split(target, data[second_picture + 3:])

    # Blocker: six pictures in bank 1 fill the report path, so bank 1
    # stalls in a readout, and a seventh waits in the FIFO of its lane
    source = mpeg2_cases.writer(84, width=176, height=16, gop="I")
    blocking = split(blocker, join(source.stream(7)))

    # Fillers: long pictures in bank 0 that keep two lanes busy
    fillers = {}
    for stream in (first_filler, second_filler):
        source = mpeg2_cases.writer(85 + stream, width=720, height=32,
                                    gop="I")
        fillers[stream] = split(stream, join(source.stream(1)))

    case.chunks = opening + delay_chunks(delay_stream, 3000)
    case.chunks += blocking + delay_chunks(delay_stream, 3000)
    case.chunks += fillers[first_filler][:2] + fillers[second_filler][:2]
    case.chunks += ending + delay_chunks(delay_stream, 6000)
    case.chunks += closing
    case.chunks += fillers[first_filler][2:] + fillers[second_filler][2:]
    case.notes[target] = ("Picture opened on lane 0, its slice ended on "
                          "lane 3 and the next picture started on lane 1 "
                          "while bank 1 is stalled")
    case.notes[blocker] = "Seven one-row pictures that stall bank 1"
    case.notes[first_filler] = "A long picture, begun on lane 1"
    case.notes[second_filler] = "A long picture, begun on lane 2"
    return case


def escape_streams(streams, target, seed_base):
    """Escape-dense VC-1 streams of about target bytes each, with their
    code statistics summed."""
    per_stream = {}
    notes = {}
    totals = dict(codes=0, bits=0, blocks=0, nonzero_dc=0,
                  escapes={1: 0, 2: 0, 3: 0})
    sizes = [(176, 64), (224, 48), (160, 80), (208, 64)]
    for stream in streams:
        width, height = sizes[stream // 2 % len(sizes)]
        pictures = 1
        while True:
            data, counts = vc1_cases.escape_stream(seed_base + stream, width,
                                                   height, pictures)
            if len(data) >= target:
                break
            pictures += 1
        per_stream[stream] = split(stream, data)
        notes[stream] = "VC-1 {}x{}, {} I pictures".format(width, height,
                                                           pictures)
        for key in ("codes", "bits", "blocks", "nonzero_dc"):
            totals[key] += counts[key]
        for mode in (1, 2, 3):
            totals["escapes"][mode] += counts["escapes"][mode]
    return per_stream, notes, totals


def escape_figures(totals):
    escapes = sum(totals["escapes"].values())
    return [
        "{:,} codes of {:.2f} bits on average, of which {:.1%} are escapes "
        "({:,} of mode 1, {:,} of mode 2 and {:,} of mode 3)".format(
            totals["codes"], totals["bits"] / totals["codes"],
            escapes / totals["codes"], totals["escapes"][1],
            totals["escapes"][2], totals["escapes"][3]),
        "{:,} blocks, every one coded, {:,} of them with a nonzero DC "
        "differential".format(totals["blocks"], totals["nonzero_dc"]),
    ]


def vc1_escapes_case():
    case = Case("vc1_escapes", "VC-1 I pictures with escapes of modes 1, 2 "
                "and 3 and a nonzero DC differential in every block, on all "
                "16 streams back to back")
    per_stream, case.notes, totals = escape_streams(range(STREAMS), 6000,
                                                    300)
    for stream in per_stream:
        case.standards[stream] = VC1
    weights = {stream: len(chunks) for stream, chunks in per_stream.items()}
    case.chunks = interleave(per_stream, 8, weights=weights, longest_burst=2)
    case.figures = escape_figures(totals)
    case.figure = "vc1_escape_mbps"
    return case


def vc1_escapes_lane_case():
    case = Case("vc1_escapes_lane", "The escape-dense VC-1 content of "
                "vc1_escapes on one stream, which one lane parses alone")
    per_stream, case.notes, totals = escape_streams([0], 12000, 340)
    case.standards[0] = VC1
    case.chunks = per_stream[0]
    case.figures = escape_figures(totals)
    case.figure = "vc1_escape_lane_mbps"
    return case


def bitplane_reuse_case():
    case = Case("bitplane_reuse", "VC-1 I pictures one macroblock row "
                "high whose OVERFLAGS plane may follow a Colskip ACPRED "
                "plane")
    per_stream = {}
    for stream, width in enumerate([64, 80, 96, 112, 160, 176]):
        source = vc1_cases.writer(500 + stream, width=width, height=16,
                                  gop="I", overlap=1, pqindex=5,
                                  bitplane_modes=["colskip", "norm6"])
        per_stream[stream] = split(stream, join(source.stream(12)))
        case.standards[stream] = VC1
        case.notes[stream] = ("VC-1 {}x16, 12 I pictures, bitplanes Colskip "
                              "and Norm-6 in turn".format(width))
    case.chunks = interleave(per_stream, 9)
    check_clean(case, per_stream)
    return case


def vc1_slice_header_case():
    case = Case("vc1_slice_header", "VC-1 repeated slice headers that fault "
                "or are cut after their PTYPE or inside a bitplane")
    per_stream = {}
    pieces = vc1_cases.mb_layer_streams() + vc1_cases.plane_column_streams()
    for stream, (name, data, lost, breaks) in enumerate(pieces):
        chunks = split(stream, data, breaks=breaks)
        if lost:
            chunks = lose_bytes(chunks, data, lost[0], lost[1])
        per_stream[stream] = chunks
        case.standards[stream] = VC1
        case.notes[stream] = name
    case.chunks = interleave(per_stream, 10)
    return case


BUILDERS = [small_case, errors_mpeg2_case, errors_vc1_case, ordering_case,
            workload_case, tables_case, lone_error_case, full_size_case,
            fairness_case,
            hops_case, crossbar_case, vc1_escapes_case,
            vc1_escapes_lane_case, bitplane_reuse_case, close_pending_case,
            vc1_slice_header_case]


def main():
    summaries = []
    for builder in BUILDERS:
        print("building", builder.__name__.replace("_case", ""))
        case = builder()
        summary, results = write_case(case)
        summaries.append((case, summary))
    from model.case_readme import write_readme
    write_readme(os.path.join(CASES, "README.rst"), summaries)
    print("wrote", len(summaries), "cases to", CASES)


if __name__ == "__main__":
    main()
