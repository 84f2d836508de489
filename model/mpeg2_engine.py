"""MPEG-2 syntax engine model"""

from model import mpeg2_tables as tables
from model.bitstream import EndOfData
from model.engine import EngineBase, Fault, Skip, UnitReader
from model.records import ABOVE_SLICE, ERROR_CODES, FLAG_DISCONTINUITY, \
    FLAG_END_NOT_SEEN

PICTURE = 0x00
USER_DATA = 0xB2
SEQUENCE_HEADER = 0xB3
SEQUENCE_ERROR = 0xB4
EXTENSION = 0xB5
SEQUENCE_END = 0xB7
GROUP = 0xB8

SKIPPED_EXTENSIONS = (4, 7, 11, 12)
MACROBLOCK_ESCAPE = "00000001000"


def signed(value, width):
    if value >> (width - 1):
        return value - (1 << width)
    return value


class Mpeg2Engine(EngineBase):
    def __init__(self, stream, errors, maps):
        super().__init__(stream, errors, maps)
        self.sequence_valid = False
        self.extension_expected = False
        self.sequence_faulted = False
        self.pending_sequence = None
        self.mb_width = 0
        self.mb_height = 0
        self.chroma_format = 1
        self.tall = False
        self.picture_state = "none"
        self.height_pending = False
        self.slice_parsed = False
        self.picture = {}
        self.last_row = 0
        self.earlier_end = 0
        self.slice_info = None
        self.last_slice = None

    # Unit entry

    def unit(self, code, payload, ending):
        reader = UnitReader(payload, ending == "code")
        self.first_step(code, reader)
        self.slice_info = None
        try:
            self.second_step(code, reader)
        except Skip:
            pass
        except Fault as fault:
            self.raise_error(fault)
            self.unit_failed(code)
        except EndOfData:
            if ending == "code":
                self.error(ERROR_CODES["TRUNCATED"], self.truncated_address())
                self.unit_failed(code)
            elif ending == "cut":
                self.unit_failed(code)
        self.end_slice(ending)

    def discontinuity(self):
        if self.picture_state == "expect":
            self.picture_state = "rejected"
        self.extension_expected = False
        self.height_pending = False
        self.maps.flag(FLAG_DISCONTINUITY)

    # First step

    def first_step(self, code, reader):
        identifier = reader.peek(4) if code == EXTENSION and reader.left() >= 4 \
            else None
        self.sequence_extension_allowed = False
        if self.extension_expected:
            self.extension_expected = False
            if code == EXTENSION and identifier == 1:
                self.sequence_extension_allowed = True
            elif not self.sequence_faulted:
                self.error(ERROR_CODES["NO_EXTENSION"])
                self.pending_sequence = None
            else:
                self.pending_sequence = None
        coding_extension_next = (self.picture_state == "expect"
                                 and code == EXTENSION and identifier == 8)
        if self.picture_state == "expect" and not coding_extension_next:
            self.error(ERROR_CODES["NO_EXTENSION"])
            self.picture_state = "rejected"
        if not coding_extension_next:
            self.height_pending = False
        reserved = code in (0xB0, 0xB1, 0xB6) or code >= 0xB9
        closing = code in (PICTURE, SEQUENCE_HEADER, GROUP, SEQUENCE_END,
                           SEQUENCE_ERROR) or reserved
        if code in (USER_DATA, EXTENSION) and self.slice_parsed:
            closing = True
        if closing:
            if self.maps.is_open():
                self.maps.close(0)
            self.picture_state = "none"
            self.slice_parsed = False

    # Second step

    def second_step(self, code, reader):
        if code == PICTURE:
            self.picture_header(reader)
        elif 0x01 <= code <= 0xAF:
            self.slice(code, reader)
        elif code == USER_DATA:
            return
        elif code == SEQUENCE_HEADER:
            self.sequence_header(reader)
        elif code == EXTENSION:
            self.extension(reader)
        elif code == SEQUENCE_END:
            self.sequence_valid = False
            self.trailing(reader)
        elif code == GROUP:
            self.group(reader)
        else:
            raise Fault("UNEXPECTED")

    def unit_failed(self, code):
        if code == SEQUENCE_HEADER:
            self.sequence_faulted = True
            self.pending_sequence = None
        elif code == PICTURE and self.picture_state in ("expect", "parsing"):
            self.picture_state = "rejected"
        elif code == EXTENSION:
            self.pending_sequence = None
            if self.picture_state == "expect":
                self.picture_state = "rejected"

    def trailing(self, reader, address=ABOVE_SLICE):
        """Check that the rest of the unit is zero."""
        if "1" in reader.text[reader.offset:]:
            raise Fault("TRAILING", address)
        if not reader.final:
            raise EndOfData()

    def truncated_address(self):
        info = self.slice_info
        if info is None:
            return ABOVE_SLICE
        return info["current"]

    # Headers

    def sequence_header(self, reader):
        self.sequence_valid = False
        self.extension_expected = True
        self.sequence_faulted = False
        self.pending_sequence = None
        horizontal = reader.field(12)
        if horizontal == 0:
            raise Fault("HEADER_VALUE")
        vertical = reader.field(12)
        if vertical == 0:
            raise Fault("HEADER_VALUE")
        aspect = reader.field(4)
        if aspect == 0 or aspect >= 5:
            raise Fault("HEADER_VALUE")
        frame_rate = reader.field(4)
        if frame_rate == 0 or frame_rate >= 9:
            raise Fault("HEADER_VALUE")
        reader.field(18)
        if reader.field(1) == 0:
            raise Fault("MARKER")
        reader.field(10)
        if reader.field(1):
            raise Fault("HEADER_VALUE")
        for matrix in range(2):
            if reader.field(1):
                self.matrix(reader)
        self.trailing(reader)
        self.pending_sequence = dict(horizontal=horizontal, vertical=vertical)

    def matrix(self, reader):
        for index in range(64):
            if reader.field(8) == 0:
                raise Fault("HEADER_VALUE")

    def extension(self, reader):
        identifier = reader.field(4)
        if identifier == 1:
            if not self.sequence_extension_allowed:
                raise Fault("UNEXPECTED")
            self.sequence_extension(reader)
        elif identifier == 2:
            self.sequence_display_extension(reader)
        elif identifier == 3:
            for matrix in range(4):
                if reader.field(1):
                    self.matrix(reader)
            self.trailing(reader)
        elif identifier == 8:
            if self.picture_state == "rejected":
                raise Skip()
            if self.picture_state != "expect":
                raise Fault("UNEXPECTED")
            self.picture_coding_extension(reader)
        elif identifier in SKIPPED_EXTENSIONS:
            return
        else:
            raise Fault("HEADER_VALUE")

    def sequence_extension(self, reader):
        reader.field(8)
        progressive = reader.field(1)
        chroma = reader.field(2)
        if chroma == 0:
            raise Fault("HEADER_VALUE")
        horizontal_extension = reader.field(2)
        vertical_extension = reader.field(2)
        reader.field(12)
        if reader.field(1) == 0:
            raise Fault("MARKER")
        reader.field(8)
        reader.field(1)
        reader.field(2)
        reader.field(5)
        sequence = self.pending_sequence
        if sequence is not None:
            width = (sequence["horizontal"] + 15) // 16
            height = (sequence["vertical"] + 15) // 16
            if not progressive:
                height += height & 1
            if horizontal_extension or vertical_extension or width > 255 \
                    or height > 255 or width * height > 8192:
                self.pending_sequence = None
                raise Fault("OVERSIZE")
        self.trailing(reader)
        if sequence is not None:
            self.sequence_valid = True
            self.mb_width = width
            self.mb_height = height
            self.chroma_format = chroma
            self.tall = sequence["vertical"] > 2800
            self.pending_sequence = None

    def sequence_display_extension(self, reader):
        video_format = reader.field(3)
        if video_format >= 6:
            raise Fault("HEADER_VALUE")
        if reader.field(1):
            for item in range(3):
                if reader.field(8) == 0:
                    raise Fault("HEADER_VALUE")
        reader.field(14)
        if reader.field(1) == 0:
            raise Fault("MARKER")
        reader.field(14)
        self.trailing(reader)

    def group(self, reader):
        reader.field(1)
        if reader.field(5) > 23:
            raise Fault("HEADER_VALUE")
        if reader.field(6) > 59:
            raise Fault("HEADER_VALUE")
        if reader.field(1) == 0:
            raise Fault("MARKER")
        if reader.field(6) > 59:
            raise Fault("HEADER_VALUE")
        if reader.field(6) > 59:
            raise Fault("HEADER_VALUE")
        reader.field(2)
        self.trailing(reader)

    def picture_header(self, reader):
        if not self.sequence_valid:
            self.picture_state = "rejected"
            raise Fault("NO_SEQUENCE")
        # Open the region at the start code with the frame height, which a
        # field picture's coding extension halves
        self.count_picture()
        self.maps.open(self.mb_width, self.mb_height)
        self.height_pending = True
        self.picture_state = "parsing"
        self.last_row = 0
        self.earlier_end = 0
        reader.field(10)
        coding_type = reader.field(3)
        if coding_type == 0 or coding_type >= 4:
            raise Fault("HEADER_VALUE")
        reader.field(16)
        for direction in range(coding_type - 1):
            if reader.field(1):
                raise Fault("HEADER_VALUE")
            if reader.field(3) != 7:
                raise Fault("HEADER_VALUE")
        while reader.field(1):
            reader.field(8)
        self.trailing(reader)
        self.picture = dict(coding_type=coding_type)
        self.picture_state = "expect"

    def picture_coding_extension(self, reader):
        coding_type = self.picture["coding_type"]
        f_code = []
        for direction in range(2):
            for axis in range(2):
                value = reader.field(4)
                if value == 0 or 10 <= value <= 14:
                    raise Fault("HEADER_VALUE")
                if direction == 1 and coding_type in (1, 2) and value != 15:
                    raise Fault("HEADER_VALUE")
                f_code.append(value)
        precision = reader.field(2)
        structure = reader.field(2)
        if structure == 0:
            raise Fault("HEADER_VALUE")
        reader.field(1)
        frame_pred_frame_dct = reader.field(1)
        concealment = reader.field(1)
        if coding_type == 1 and not concealment and f_code[:2] != [15, 15]:
            raise Fault("HEADER_VALUE")
        reader.field(1)
        intra_vlc_format = reader.field(1)
        reader.field(5)
        if reader.field(1):
            reader.field(20)
        self.trailing(reader)
        self.picture.update(
            f_code=f_code, precision=precision, structure=structure,
            frame_pred_frame_dct=frame_pred_frame_dct,
            concealment=concealment, intra_vlc_format=intra_vlc_format)
        self.picture_state = "ready"
        height = self.mb_height if structure == 3 else self.mb_height // 2
        self.picture["height"] = height
        if self.height_pending and structure != 3:
            self.maps.resize(self.mb_width, height)
        self.height_pending = False

    # Slice layer

    def slice(self, code, reader):
        if self.picture_state == "none":
            raise Fault("UNEXPECTED")
        if self.picture_state != "ready":
            raise Skip()
        self.slice_parsed = True
        row = code - 1
        if self.tall:
            row += reader.field(3) * 128
        if row >= self.picture["height"]:
            raise Fault("SLICE_ORDER")
        if row < self.last_row:
            self.maps.close(FLAG_END_NOT_SEEN)
            self.earlier_end = 0
        self.last_row = row
        quantiser = reader.field(5)
        row_start = row * self.mb_width
        info = dict(row_start=row_start, row_end=row_start + self.mb_width,
                    current=row_start, first=None, finished=None)
        self.slice_info = info
        if quantiser == 0:
            raise Fault("QUANT", row_start)
        if reader.bit_ahead():
            reader.field(9)
            while reader.field(1):
                reader.field(8)
        else:
            reader.field(1)
        last = row_start - 1
        while not reader.zeros_ahead(23):
            last = self.macroblock(reader, info, last)
        self.trailing(reader, last + 1)

    def end_slice(self, ending):
        info = self.slice_info
        self.slice_info = None
        if info is None or info["first"] is None or ending == "open":
            return
        if info["finished"] > info["first"]:
            self.maps.clear(info["first"], info["finished"] - 1)
        self.earlier_end = max(self.earlier_end, info["finished"])

    def macroblock(self, reader, info, last):
        escapes = 0
        info["current"] = last + 1
        while self.matches(reader, MACROBLOCK_ESCAPE):
            reader.field(11)
            escapes += 1
            info["current"] = last + 1 + 33 * escapes
        increment = reader.code(tables.ADDRESS_INCREMENT)
        if increment == "escape":
            raise Fault("VLC", info["current"])
        address = last + 33 * escapes + increment
        info["current"] = address
        if info["first"] is None:
            if address < self.earlier_end or address >= info["row_end"]:
                raise Fault("MB_ADDRESS", address)
            info["first"] = address
            info["finished"] = address
        else:
            if address >= info["row_end"]:
                raise Fault("MB_ADDRESS", address)
            if self.picture["coding_type"] == 1 and (increment > 1 or escapes):
                raise Fault("MB_ADDRESS", address)
            info["finished"] = address
        try:
            self.macroblock_body(reader)
        except Fault as fault:
            fault.address = address
            raise
        info["finished"] = address + 1
        return address

    def matches(self, reader, pattern):
        text = reader.text[reader.offset:reader.offset + len(pattern)]
        if len(text) == len(pattern):
            return text == pattern
        if reader.final:
            return (text + "0" * (len(pattern) - len(text))) == pattern
        if pattern.startswith(text):
            raise EndOfData()
        return False

    def macroblock_body(self, reader):
        picture = self.picture
        coding_type = picture["coding_type"]
        structure = picture["structure"]
        table = {1: tables.MACROBLOCK_TYPE_I, 2: tables.MACROBLOCK_TYPE_P,
                 3: tables.MACROBLOCK_TYPE_B}[coding_type]
        flags = reader.code(table)
        intra = flags & tables.INTRA
        pattern_flag = flags & tables.PATTERN
        count, field_format, dual_prime = 1, False, False
        if flags & (tables.FORWARD | tables.BACKWARD):
            if structure == 3 and picture["frame_pred_frame_dct"]:
                motion_type = 2
            else:
                motion_type = reader.field(2)
                if motion_type == 0 or (motion_type == 3 and coding_type == 3):
                    raise Fault("VLC")
            if structure == 3:
                count = 2 if motion_type == 1 else 1
                field_format = motion_type != 2
            else:
                count = 2 if motion_type == 2 else 1
                field_format = True
            dual_prime = motion_type == 3
        if structure == 3 and not picture["frame_pred_frame_dct"] \
                and (intra or pattern_flag):
            reader.field(1)
        if flags & tables.QUANT:
            if reader.field(5) == 0:
                raise Fault("QUANT")
        concealment = intra and picture["concealment"]
        if flags & tables.FORWARD:
            self.motion_vectors(reader, 0, count, field_format, dual_prime)
        elif concealment:
            self.motion_vectors(reader, 0, 1, structure != 3, False)
        if flags & tables.BACKWARD:
            self.motion_vectors(reader, 1, count, field_format, dual_prime)
        if concealment and reader.field(1) == 0:
            raise Fault("MARKER")
        blocks = {1: 6, 2: 8, 3: 12}[self.chroma_format]
        if intra:
            pattern = (1 << blocks) - 1
        elif pattern_flag:
            pattern = reader.code(tables.CODED_BLOCK_PATTERN)
            if self.chroma_format == 1 and pattern == 0:
                raise Fault("CBP")
            if self.chroma_format == 2:
                pattern = pattern << 2 | reader.field(2)
            elif self.chroma_format == 3:
                pattern = pattern << 6 | reader.field(6)
        else:
            pattern = 0
        for block in range(blocks):
            if pattern >> (blocks - 1 - block) & 1:
                self.block(reader, intra, block >= 4)

    def motion_vectors(self, reader, direction, count, field_format,
                       dual_prime):
        for vector in range(count):
            if field_format and not dual_prime:
                reader.field(1)
            for axis in range(2):
                motion_code = reader.code(tables.MOTION_CODE)
                f_code = self.picture["f_code"][direction * 2 + axis]
                if f_code == 15:
                    raise Fault("MOTION_VECTOR")
                residual = 0
                if f_code != 1 and motion_code != 0:
                    residual = reader.field(f_code - 1)
                if motion_code == 16 and residual == (1 << (f_code - 1)) - 1:
                    raise Fault("MOTION_VECTOR")
                if dual_prime:
                    reader.code(tables.DMVECTOR)

    def block(self, reader, intra, chroma):
        table = tables.COEFFICIENTS_ZERO
        first = not intra
        index = 0
        if intra:
            size_table = tables.DC_SIZE_CHROMA if chroma else tables.DC_SIZE_LUMA
            size = reader.code(size_table)
            if size > 8 + self.picture["precision"]:
                raise Fault("DC_SIZE")
            if size:
                reader.field(size)
            if self.picture["intra_vlc_format"]:
                table = tables.COEFFICIENTS_ONE
            index = 1
        while True:
            if first and reader.bit_ahead() == 1:
                reader.field(2)
                run = 0
            else:
                value = reader.code(table)
                if value == "end":
                    return
                if value == "escape":
                    run = reader.field(6)
                    level = signed(reader.field(12), 12)
                    if index + run > 63:
                        raise Fault("RUN")
                    if level == 0 or level == -2048:
                        raise Fault("LEVEL")
                else:
                    run = value[0]
                    reader.field(1)
            first = False
            if index + run > 63:
                raise Fault("RUN")
            index += run + 1
