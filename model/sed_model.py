"""Block-level reference model"""

from dataclasses import dataclass, field

from model.mpeg2_engine import Mpeg2Engine
from model.records import FLAG_END_NOT_SEEN, PictureMaps

MPEG2 = 0
VC1 = 1


@dataclass
class Chunk:
    stream: int
    data: bytes
    discontinuity: bool = False
    gap: int = 0
    beat_gap: int = 0


@dataclass
class UnitEvent:
    code: int
    payload: bytes
    ending: str
    emulation_offset: int = None


@dataclass
class StreamResult:
    errors: list = field(default_factory=list)
    maps: list = field(default_factory=list)


def scan(chunks, standard, closes=()):
    """Cut one stream's chunks into units as the scanner does.

    Yield UnitEvent for every unit and the string "discontinuity" where a
    chunk arrives with in_tuser. The zero bytes of a start code prefix are
    never part of a unit. A unit still open at the end of the input has the
    ending "open", and a unit cut by a discontinuity the ending "cut".

    closes holds the indices of the chunks before which the stream's picture
    is closed from outside, len(chunks) for a close after the last one. The string "close" follows the unit in progress
    at that point, so the rest of that unit must send no map request.
    """
    events = []
    payload = None
    code = None
    emulation = None
    zeros = 0
    expect_code = False
    held_emulation = False
    close_due = False

    def finish(event):
        nonlocal close_due
        events.append(event)
        if close_due:
            events.append("close")
            close_due = False

    for index, chunk in enumerate(chunks + [None]):
        if index in closes:
            if payload is None:
                events.append("close")
            else:
                close_due = True
        if chunk is None:
            break
        if chunk.discontinuity:
            if payload is not None:
                finish(UnitEvent(code, bytes(payload), "cut", emulation))
            events.append("discontinuity")
            payload = None
            zeros = 0
            expect_code = False
            held_emulation = False
        segment_start = len(payload) if payload is not None else 0
        for byte in chunk.data:
            if expect_code:
                expect_code = False
                code = byte
                payload = bytearray()
                emulation = None
                segment_start = 0
                zeros = 0
                continue
            if held_emulation:
                held_emulation = False
                if byte > 3 and payload is not None and emulation is None:
                    emulation = segment_start
            if zeros >= 2 and byte == 1:
                if payload is not None:
                    del payload[len(payload) - 2:]
                    finish(UnitEvent(code, bytes(payload), "code",
                                     emulation))
                payload = None
                expect_code = True
                zeros = 0
                continue
            if standard == VC1 and zeros >= 2 and byte == 3:
                held_emulation = True
                zeros = 0
                continue
            if payload is not None:
                payload.append(byte)
            zeros = zeros + 1 if byte == 0 else 0
    if payload is not None:
        finish(UnitEvent(code, bytes(payload), "open", emulation))
    return events


def make_engine(standard, stream, errors, maps):
    if standard == MPEG2:
        return Mpeg2Engine(stream, errors, maps)
    from model.vc1_engine import Vc1Engine
    return Vc1Engine(stream, errors, maps)


def run_stream(stream, standard, chunks, timeout=0, disabled=False,
               closes=()):
    """Expected records of one enabled stream.

    A timeout or a disable closes the picture still open once the stream's
    accepted segments have been parsed, and a timeout also before each chunk
    listed in closes.
    """
    result = StreamResult()
    maps = PictureMaps(stream, result.maps)
    engine = make_engine(standard, stream, result.errors, maps)
    for event in scan(chunks, standard, closes):
        if event == "discontinuity":
            engine.discontinuity()
        elif event == "close":
            maps.close(FLAG_END_NOT_SEEN)
        else:
            engine.unit(event.code, event.payload, event.ending,
                        **({"emulation_offset": event.emulation_offset}
                           if standard == VC1 else {}))
    if (timeout or disabled) and maps.is_open():
        maps.close(FLAG_END_NOT_SEEN)
    return result


def run(chunks, config, timeout=0, disables=None, closes=None):
    """Expected records of every stream.

    config maps a stream number to its standard for enabled streams, and
    disables maps a stream to the position in chunks of the first chunk
    offered after its disable. closes maps a stream to the positions in
    chunks of the chunks before which a timeout closes its picture. Return
    the results by stream and the count of dropped bytes.
    """
    disables = disables or {}
    closes = closes or {}
    by_stream = {}
    dropped = 0
    for position, chunk in enumerate(chunks):
        enabled = chunk.stream in config and \
            position < disables.get(chunk.stream, len(chunks))
        if enabled:
            by_stream.setdefault(chunk.stream, []).append(position)
        else:
            dropped += len(chunk.data)
    results = {}
    for stream, standard in sorted(config.items()):
        positions = by_stream.get(stream, [])
        stream_closes = set(
            sum(1 for position in positions if position < close)
            for close in closes.get(stream, ()))
        results[stream] = run_stream(stream, standard,
                                     [chunks[position]
                                      for position in positions],
                                     timeout, stream in disables,
                                     stream_closes)
    return results, dropped
