"""Report records and map regions"""

from dataclasses import dataclass, field

RECORD_ERROR = 0x01
RECORD_MAP = 0x02
ABOVE_SLICE = 0x1FFF
MB_LIMIT = 8192

# Bits of the record's flag field 50:48
FLAG_END_NOT_SEEN = 4
FLAG_PARTLY_PARSED = 2
FLAG_DISCONTINUITY = 1

ERROR_NAMES = {
    1: "UNEXPECTED", 2: "HEADER_VALUE", 3: "MARKER", 4: "SLICE_ORDER",
    5: "MB_ADDRESS", 6: "VLC", 7: "RUN", 8: "LEVEL", 9: "MOTION_VECTOR",
    10: "TRUNCATED", 11: "OVERSIZE", 12: "EMULATION", 13: "BITPLANE",
    14: "ESCAPE_MODE", 15: "NO_EXTENSION", 16: "QUANT", 17: "DC_SIZE",
    18: "CBP", 19: "TRAILING", 20: "NO_SEQUENCE",
}
ERROR_CODES = {name: code for code, name in ERROR_NAMES.items()}


@dataclass
class ErrorRecord:
    stream: int
    code: int
    address: int
    picture: int

    def beats(self):
        word = (RECORD_ERROR << 56) | (self.stream << 27) | (self.code << 21)
        word |= (self.address & 0x1FFF) << 8 | (self.picture & 0xFF)
        return [(word, 1)]

    def describe(self):
        return "stream {} {} at {} picture {}".format(
            self.stream, ERROR_NAMES.get(self.code, self.code),
            "header" if self.address == ABOVE_SLICE else self.address,
            self.picture)


@dataclass
class MapRecord:
    stream: int
    flags: int
    width: int
    height: int
    picture: int
    damaged: list = field(default_factory=list)

    def beats(self):
        header = (RECORD_MAP << 56) | (self.stream << 51)
        header |= (self.flags & 7) << 48
        header |= (self.width & 0xFF) << 40 | (self.height & 0xFF) << 32
        header |= self.picture & 0xFFFF
        total = self.width * self.height
        words = [0] * ((total + 63) // 64)
        for index in range(total):
            if self.damaged[index]:
                words[index // 64] |= 1 << (index % 64)
        beats = [(header, 0)]
        beats += [(word, 0) for word in words]
        beats[-1] = (beats[-1][0], 1)
        return beats

    def damaged_count(self):
        return sum(self.damaged)

    def describe(self):
        names = []
        if self.flags & FLAG_END_NOT_SEEN:
            names.append("end-not-seen")
        if self.flags & FLAG_PARTLY_PARSED:
            names.append("partly-parsed")
        if self.flags & FLAG_DISCONTINUITY:
            names.append("discontinuity")
        return "stream {} map picture {} {}x{} damaged {} {}".format(
            self.stream, self.picture, self.width, self.height,
            self.damaged_count(), ",".join(names) or "-")


class PictureMaps:
    """Open picture and map region of one stream, as the banks keep them."""

    def __init__(self, stream, records):
        self.stream = stream
        self.records = records
        self.opened = 0
        self.region = None

    def current_number(self):
        return max(self.opened - 1, 0)

    def open(self, width, height):
        if self.region is not None:
            self.close(FLAG_END_NOT_SEEN)
        self.region = dict(width=width, height=height, flags=0,
                           number=self.opened,
                           damaged=[1] * (width * height))
        self.opened += 1

    def is_open(self):
        return self.region is not None

    def resize(self, width, height):
        region = self.region
        if region is None:
            return
        region["width"], region["height"] = width, height
        region["damaged"] = [1] * (width * height)

    def clear(self, first, last):
        if self.region is None or last < first:
            return
        damaged = self.region["damaged"]
        for index in range(first, min(last, MB_LIMIT - 1) + 1):
            if index < len(damaged):
                damaged[index] = 0

    def flag(self, flags):
        if self.region is not None:
            self.region["flags"] |= flags

    def close(self, flags=0):
        region = self.region
        if region is None:
            return
        self.region = None
        self.records.append(MapRecord(
            self.stream, region["flags"] | flags, region["width"],
            region["height"], region["number"] & 0xFFFF, region["damaged"]))
