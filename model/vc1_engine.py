"""VC-1 syntax engine model"""

from model import vc1_tables as tables
from model.bitstream import EndOfData
from model.engine import EngineBase, Fault, Skip, UnitReader
from model.records import ABOVE_SLICE, ERROR_CODES, FLAG_DISCONTINUITY, \
    FLAG_END_NOT_SEEN, FLAG_PARTLY_PARSED

END_OF_SEQUENCE = 0x0A
SLICE = 0x0B
FIELD = 0x0C
FRAME = 0x0D
ENTRY_POINT = 0x0E
SEQUENCE_HEADER = 0x0F
CLOSING = (END_OF_SEQUENCE, FIELD, FRAME, ENTRY_POINT, SEQUENCE_HEADER)
USER_DATA = range(0x1B, 0x20)

MV_MODES_HIGH_RATE = ["1mv", "mixed", "1mv_half", "intensity", "bilinear"]
MV_MODES_LOW_RATE = ["bilinear", "1mv", "1mv_half", "intensity", "mixed"]
MV_MODES2_HIGH_RATE = ["1mv", "mixed", "1mv_half", "bilinear"]
MV_MODES2_LOW_RATE = ["bilinear", "1mv", "1mv_half", "mixed"]


# Bits that an element waits for before it is read
CBPCY_WAIT = 13
DC_WAIT = 26
AC_WAIT = 24
ESCAPE_SIZES_WAIT = 9
IMODE_WAIT = 5
NORM2_WAIT = 3
NORM6_WAIT = 13
SKIP_BITS_WAIT = 24
FIRST_SLICE_WAIT = 8
MVDATA_WAIT = 15
CBPCY_P_WAIT = 14
TTMB_WAIT = 12
TTBLK_WAIT = 5
SUBBLKPAT_WAIT = 6

# Bits that must be left in the unit for a failed code match to be VLC
CBPCY_LONGEST = 13
DC_LONGEST = 26
AC_LONGEST = 23


class StartSkip(Skip):
    """The start code alone skips the unit, before any payload bit."""


class Vc1Reader(UnitReader):
    """Unit reader with the VC-1 lookahead and the rules for cut codes.

    A unit that ends at a start code is final. In any other unit an element
    is read only when the bits that it waits for are there; otherwise the
    engine stops before it.
    """

    def __init__(self, payload, final, limit=None):
        super().__init__(payload, final)
        self.stop_reason = None
        if limit is not None and limit * 8 < self.size:
            self.size = limit * 8
            self.text = self.text[:self.size]
            self.stop_reason = "emulation"
            self.final = False
        self.in_bitplane = False
        self.address = ABOVE_SLICE

    def short(self):
        if self.final:
            raise Fault("BITPLANE" if self.in_bitplane else "TRUNCATED",
                        self.address)
        raise EndOfData()

    def wait(self, bits):
        if not self.final and self.left() < bits:
            raise EndOfData()

    def group(self, bits):
        """Wait for a group of fields read as one element."""
        self.wait(bits)

    def take(self, width):
        """Read a field inside a group that has been waited for."""
        if width > self.left():
            self.short()
        return self.read(width)

    def field(self, width):
        self.wait(width)
        return self.take(width)

    def code(self, table, wait=None, longest=None):
        self.wait(wait or table.longest)
        longest = longest or table.longest
        text = self.text[self.offset:self.offset + table.longest]
        for length in range(1, len(text) + 1):
            if text[:length] in table.codes:
                self.offset += length
                return table.codes[text[:length]]
        if self.left() >= longest:
            raise Fault("BITPLANE" if self.in_bitplane else "VLC",
                        self.address)
        self.short()

    def unary(self, stop, longest):
        """A code of up to longest bits ended by stop, read as one element."""
        self.wait(longest)
        count = 0
        while count < longest:
            if self.take(1) == stop:
                return count
            count += 1
        return count


class Vc1Engine(EngineBase):
    def __init__(self, stream, errors, maps):
        super().__init__(stream, errors, maps)
        self.sequence_state = "invalid"
        self.sequence = {}
        self.entry_valid = False
        self.entry = {}
        self.picture_state = "none"
        self.picture = {}
        self.field_ready = False
        self.second_field = False
        self.previous_row = 0
        self.empty_first_slice = False
        self.pending = None
        self.partly_flagged = False
        self.slice_info = None

    # Unit entry

    def unit(self, code, payload, ending, emulation_offset=None):
        reader = Vc1Reader(payload, ending == "code", emulation_offset)
        self.slice_info = None
        self.first_step(code)
        try:
            self.second_step(code, reader)
            outcome = "read"
        except StartSkip:
            outcome = "skipped"
        except Skip:
            outcome = "read"
        except Fault as fault:
            self.raise_error(fault)
            self.unit_failed(code)
            return
        except EndOfData:
            outcome = "stopped"

        # An emulation fault stops the unit where the engine stands
        if reader.stop_reason == "emulation":
            if outcome != "skipped":
                self.error(ERROR_CODES["EMULATION"], reader.address)
            if outcome == "stopped":
                self.unit_failed(code)
            elif self.slice_info is not None:
                self.finish_first_row(self.slice_info)
            return

        if outcome == "stopped":
            if ending == "cut":
                self.unit_failed(code)
            return
        if ending == "code":
            self.unit_complete()
        elif ending == "cut" and self.slice_info is not None:
            self.finish_first_row(self.slice_info)

    def discontinuity(self):
        self.resolve_pending(None)
        self.maps.flag(FLAG_DISCONTINUITY)

    # First step

    def first_step(self, code):
        if code not in CLOSING:
            return
        self.resolve_pending(self.height() - 1)
        if self.maps.is_open():
            self.maps.close(0)
        if code != FIELD:
            self.picture_state = "none"
            self.field_ready = False

    def height(self):
        return self.picture.get("height", 0)

    def resolve_pending(self, end_row):
        pending = self.pending
        self.pending = None
        if pending is None:
            return
        row = pending["row"]
        first = row + 1 if pending["first_row_cleared"] else row
        end = row if end_row is None else end_row
        if end < first or not pending["region"] or not self.maps.is_open():
            return
        if not self.partly_flagged:
            self.partly_flagged = True
            self.maps.flag(FLAG_PARTLY_PARSED)
        width = self.picture["width"]
        self.maps.clear(first * width, (end + 1) * width - 1)

    # Second step

    def second_step(self, code, reader):
        if code == SEQUENCE_HEADER:
            self.sequence_header(reader)
        elif code == ENTRY_POINT:
            self.entry_point(reader)
        elif code == FRAME:
            self.frame(reader)
        elif code == FIELD:
            self.field(reader)
        elif code == SLICE:
            self.slice(reader)
        elif code == END_OF_SEQUENCE:
            self.sequence_state = "invalid"
            self.entry_valid = False
            raise StartSkip()
        elif code in USER_DATA:
            raise StartSkip()
        else:
            raise Fault("UNEXPECTED")

    def unit_complete(self):
        info = self.slice_info
        if info is None:
            return
        self.finish_first_row(info)
        if info["whole_candidate"]:
            self.pending = dict(row=info["row"],
                                first_row_cleared=info["first_row_cleared"],
                                region=info["region"])

    def unit_failed(self, code):
        if code == SEQUENCE_HEADER:
            if self.sequence_state != "oversize":
                self.sequence_state = "invalid"
        elif code == ENTRY_POINT:
            self.entry_valid = False
        elif code in (FRAME, FIELD) and self.picture_state == "parsing":
            self.picture_state = "rejected"
        info = self.slice_info
        if info is not None:
            self.finish_first_row(info)
        elif code in (SLICE, FRAME, FIELD):
            self.resolve_pending(None)

    # Sequence and entry point

    def sequence_header(self, reader):
        self.sequence_state = "invalid"
        self.entry_valid = False
        sequence = {}

        # Read the first 16 bits, then check them
        reader.group(16)
        profile = reader.take(2)
        level = reader.take(3)
        colordiff = reader.take(2)
        reader.take(3)
        reader.take(5)
        sequence["postprocflag"] = reader.take(1)
        if profile != 3 or level > 4 or colordiff != 1:
            raise Fault("HEADER_VALUE")

        reader.group(31)
        sequence["max_width"] = reader.take(12)
        sequence["max_height"] = reader.take(12)
        sequence["pulldown"] = reader.take(1)
        sequence["interlace"] = reader.take(1)
        sequence["tfcntrflag"] = reader.take(1)
        sequence["finterpflag"] = reader.take(1)
        reader.take(1)
        sequence["psf"] = reader.take(1)
        display_extension = reader.take(1)

        if display_extension:
            reader.group(29)
            reader.take(28)
            aspect_flag = reader.take(1)
            if aspect_flag:
                reader.group(20)
                aspect = reader.take(4)
                if aspect == 14:
                    raise Fault("HEADER_VALUE")
                if aspect == 15:
                    reader.take(16)
            reader.group(18)
            if reader.take(1):
                if reader.take(1):
                    reader.take(16)
                else:
                    numerator = reader.take(8)
                    denominator = reader.take(4)
                    if numerator == 0 or numerator > 7 or \
                            denominator == 0 or denominator > 2:
                        raise Fault("HEADER_VALUE")
            reader.group(25)
            if reader.take(1):
                reader.take(24)

        buckets = 0
        reader.group(14)
        if reader.take(1):
            buckets = reader.take(5) + 1
            reader.take(8)
            for bucket in range(buckets):
                reader.field(32)
        sequence["buckets"] = buckets

        # Check the size once the header has been read to its end
        width = (sequence["max_width"] + 8) // 8
        height = (sequence["max_height"] + 8) // 8
        sequence["width"], sequence["height"] = width, height
        self.sequence = sequence
        if width * height > 8192 or width > 255 or height > 255:
            self.sequence_state = "oversize"
            raise Fault("OVERSIZE")
        self.sequence_state = "valid"
        raise Skip()

    def entry_point(self, reader):
        self.entry_valid = False
        if self.sequence_state == "invalid":
            raise StartSkip()
        sequence = self.sequence
        entry = {}
        reader.group(13)
        reader.take(2)
        entry["panscan"] = reader.take(1)
        entry["refdist_flag"] = reader.take(1)
        reader.take(2)
        entry["extended_mv"] = reader.take(1)
        entry["dquant"] = reader.take(2)
        entry["vstransform"] = reader.take(1)
        entry["overlap"] = reader.take(1)
        entry["quantizer"] = reader.take(2)
        if entry["dquant"] == 3:
            raise Fault("HEADER_VALUE")
        for bucket in range(sequence["buckets"]):
            reader.field(8)
        entry["width"] = sequence["width"] & 0xFF
        entry["height"] = sequence["height"] & 0xFF
        reader.group(25)
        if reader.take(1):
            coded_width = reader.take(12)
            coded_height = reader.take(12)
            if coded_width > sequence["max_width"] or \
                    coded_height > sequence["max_height"]:
                raise Fault("HEADER_VALUE")
            entry["width"] = (coded_width + 8) // 8
            entry["height"] = (coded_height + 8) // 8
        reader.group(9)
        entry["extended_dmv"] = reader.take(1) if entry["extended_mv"] else 0
        if reader.take(1):
            reader.take(3)
        if reader.take(1):
            reader.take(3)
        self.entry = entry
        self.entry_valid = True
        raise Skip()

    # Pictures

    def frame(self, reader):
        self.field_ready = False
        self.second_field = False
        if self.sequence_state == "oversize":
            self.picture_state = "rejected"
            raise StartSkip()
        if self.sequence_state != "valid":
            self.picture_state = "rejected"
            raise Fault("NO_SEQUENCE")
        if not self.entry_valid:
            self.picture_state = "rejected"
            raise Fault("UNEXPECTED")
        self.picture_state = "parsing"
        self.partly_flagged = False
        self.previous_row = 0
        self.empty_first_slice = False
        sequence, entry = self.sequence, self.entry
        picture = dict(width=entry["width"], height=entry["height"],
                       fcm="progressive")
        self.picture = picture
        # Open the region at the start code with the frame height, which an
        # FCM of a field picture halves
        self.count_picture()
        self.maps.open(picture["width"], picture["height"])
        if sequence["interlace"]:
            picture["fcm"] = reader.code(tables.FRAME_CODING_MODE)
        if picture["fcm"] == "field":
            picture["height"] = (entry["height"] + 1) // 2
            self.maps.resize(picture["width"], picture["height"])
        self.frame_header(reader, picture, repeated=False)
        if picture["type"] == "skipped":
            self.picture_state = "skipped"
            self.maps.clear(0, picture["width"] * picture["height"] - 1)
            raise Skip()
        self.picture_state = "ready"
        self.first_slice(reader)

    def frame_header(self, reader, picture, repeated):
        sequence, entry = self.sequence, self.entry
        if repeated and sequence["interlace"]:
            fcm = reader.code(tables.FRAME_CODING_MODE)
            if fcm != picture["fcm"]:
                raise Fault("HEADER_VALUE", reader.address)
        if picture["fcm"] == "field":
            types = tables.FIELD_TYPES[reader.field(3)]
            if not repeated:
                picture["field_types"] = types
                self.field_ready = True
            first_type = types[0]
            part_type = types[1] if self.second_field else types[0]
        else:
            first_type = reader.code(tables.PICTURE_TYPE)
            if repeated and first_type == "skipped":
                raise Fault("HEADER_VALUE", reader.address)
            part_type = first_type

        # A type taken over clears mb_layer until the header reaches its end
        picture["mb_layer"] = False
        if sequence["tfcntrflag"]:
            reader.field(8)
        repeat_frame = 0
        repeat_field = 0
        if sequence["pulldown"]:
            if not sequence["interlace"] or sequence["psf"]:
                repeat_frame = reader.field(2)
            else:
                reader.field(1)
                repeat_field = reader.field(1)
        if entry["panscan"]:
            if reader.field(1):
                if sequence["interlace"] and not sequence["psf"]:
                    windows = 2 + repeat_field
                else:
                    windows = 1 + repeat_frame
                for half in range(2 * windows):
                    reader.field(32)
        picture["type"] = first_type
        if first_type == "skipped":
            return
        reader.group(1 + sequence["interlace"])
        reader.take(1)
        if sequence["interlace"]:
            reader.take(1)
        if picture["fcm"] == "field":
            if entry["refdist_flag"] and first_type in ("I", "P"):
                self.refdist(reader)
            if first_type in ("B", "BI"):
                self.bfraction(reader)
        elif picture["fcm"] == "progressive":
            if sequence["finterpflag"]:
                reader.field(1)
            if first_type == "B":
                self.bfraction(reader)
        self.field_part(reader, picture, part_type)

    def refdist(self, reader):
        reader.group(16)
        if reader.take(2) == 3:
            count = 0
            while count < 14 and reader.take(1) == 1:
                count += 1
            if count == 14:
                raise Fault("HEADER_VALUE", reader.address)

    def bfraction(self, reader):
        reader.group(7)
        text = reader.text[reader.offset:reader.offset + 7]
        if len(text) == 7 and text in ("1111110", "1111111"):
            raise Fault("HEADER_VALUE", reader.address)
        reader.code(tables.BFRACTION)

    def field_part(self, reader, picture, picture_type):
        sequence, entry = self.sequence, self.entry
        picture["type"] = picture_type
        pqindex = reader.field(5)
        if pqindex == 0:
            raise Fault("QUANT", reader.address)
        picture["pqindex"] = pqindex
        reader.group((pqindex <= 8) + (entry["quantizer"] == 1)
                     + 2 * sequence["postprocflag"])
        if pqindex <= 8:
            reader.take(1)
        if entry["quantizer"] == 1:
            reader.take(1)
        if sequence["postprocflag"]:
            reader.take(2)
        pquant = tables.IMPLICIT_QUANT[pqindex] if entry["quantizer"] == 0 \
            else pqindex
        picture["pquant"] = pquant
        width, height = picture["width"], picture["height"]
        picture.update(acpred_raw=False, overflags_raw=False, condover=0,
                       fieldtx_raw=False, dquantfrm=0, dqprofile=None,
                       bilevel=0, altpquant=pquant, mb_layer=False)
        interlaced_frame = picture["fcm"] == "frame"
        field_picture = picture["fcm"] == "field"

        if picture_type in ("I", "BI"):
            if interlaced_frame:
                picture["fieldtx_raw"] = self.bitplane(reader, width, height)
            picture["acpred_raw"] = self.bitplane(reader, width, height)
            if entry["overlap"] and pquant <= 8:
                picture["condover"] = reader.code(tables.CONDOVER)
                if picture["condover"] == 3:
                    picture["overflags_raw"] = self.bitplane(reader, width,
                                                             height)
            picture["transacfrm"] = reader.code(tables.TRANSACFRM)
            picture["transacfrm2"] = reader.code(tables.TRANSACFRM)
            picture["transdctab"] = reader.field(1)
            if entry["dquant"]:
                self.vopdquant(reader, picture)
            return

        if picture_type == "P":
            self.p_part(reader, picture, interlaced_frame, field_picture)
        else:
            self.b_part(reader, picture, interlaced_frame, field_picture)
        if entry["dquant"]:
            self.vopdquant(reader, picture)
        picture["ttmbf"], picture["ttfrm"] = 1, 0
        if entry["vstransform"]:
            reader.group(3)
            picture["ttmbf"] = reader.take(1)
            if picture["ttmbf"]:
                picture["ttfrm"] = reader.take(2)
        picture["transacfrm"] = reader.code(tables.TRANSACFRM)
        picture["transdctab"] = reader.field(1)
        picture["mb_layer"] = tables.PB_FIRST_ROW and \
            picture["fcm"] == "progressive" and picture["mb_layer"]

    def motion_ranges(self, reader, read_dmvrange):
        mvrange = 0
        if self.entry["extended_mv"]:
            mvrange = reader.unary(0, 3)
        if read_dmvrange and self.entry["extended_dmv"]:
            reader.unary(0, 3)
        return mvrange

    def p_part(self, reader, picture, interlaced_frame, field_picture):
        sequence = self.sequence
        width, height = picture["width"], picture["height"]
        pquant = picture["pquant"]
        references = 0
        if field_picture:
            references = reader.field(1)
            if references == 0:
                reader.field(1)
        picture["mvrange"] = self.motion_ranges(reader,
                                                sequence["interlace"])
        if interlaced_frame:
            four_mv = reader.field(1)
            if reader.field(1):
                reader.field(6)
                reader.field(6)
            self.bitplane(reader, width, height)
            reader.group(9 + 2 * four_mv)
            reader.take(2 + 2 + 3 + 2)
            if four_mv:
                reader.take(2)
            return
        modes = MV_MODES_HIGH_RATE if pquant <= 12 else MV_MODES_LOW_RATE
        mode = modes[reader.unary(1, 4)]
        if mode == "intensity":
            modes2 = MV_MODES2_HIGH_RATE if pquant <= 12 \
                else MV_MODES2_LOW_RATE
            mode = modes2[reader.unary(1, 3)]
            pairs = 1
            if field_picture:
                both = reader.unary(1, 2) == 0
                pairs = 2 if both else 1
            for pair in range(pairs):
                reader.field(6)
                reader.field(6)
        if field_picture:
            reader.group(3 + 2 + references + 3 + 2 * (mode == "mixed"))
            reader.take(3)
            reader.take(2 + references)
            reader.take(3)
            if mode == "mixed":
                reader.take(2)
            return
        picture["mixed"] = mode == "mixed"
        picture["halfpel"] = mode in ("1mv_half", "bilinear")
        picture["mvtype_raw"] = False
        if mode == "mixed":
            picture["mvtype_raw"] = self.bitplane(reader, width, height)
        picture["skip_raw"] = self.bitplane(reader, width, height)
        picture["mb_layer"] = picture["skip_raw"] and mode != "mixed"
        reader.group(4)
        picture["mvtab"] = reader.take(2)
        picture["cbptab"] = reader.take(2)

    def b_part(self, reader, picture, interlaced_frame, field_picture):
        width, height = picture["width"], picture["height"]
        pquant = picture["pquant"]
        if interlaced_frame:
            self.bfraction(reader)
            self.motion_ranges(reader, True)
            reader.field(1)
            self.bitplane(reader, width, height)
            self.bitplane(reader, width, height)
            reader.group(11)
            reader.take(2 + 2 + 3 + 2 + 2)
            return
        if field_picture:
            self.motion_ranges(reader, True)
            modes = MV_MODES2_HIGH_RATE if pquant <= 12 \
                else MV_MODES2_LOW_RATE
            mode = modes[reader.unary(1, 3)]
            self.bitplane(reader, width, height)
            reader.group(9 + 2 * (mode == "mixed"))
            reader.take(3)
            reader.take(3)
            reader.take(3)
            if mode == "mixed":
                reader.take(2)
            return
        picture["mvrange"] = self.motion_ranges(reader, False)
        picture["halfpel"] = reader.field(1) == 0
        picture["direct_raw"] = self.bitplane(reader, width, height)
        picture["skip_raw"] = self.bitplane(reader, width, height)
        picture["mb_layer"] = picture["direct_raw"] and picture["skip_raw"]
        reader.group(4)
        picture["mvtab"] = reader.take(2)
        picture["cbptab"] = reader.take(2)

    def vopdquant(self, reader, picture):
        if self.entry["dquant"] == 2:
            picture["dquantfrm"] = 1
            picture["dqprofile"] = "edges"
            picture["edges"] = 15
            self.altpquant(reader, picture)
            return
        picture["dquantfrm"] = reader.field(1)
        if not picture["dquantfrm"]:
            return
        reader.group(4)
        profile = reader.take(2)
        if profile == 1:
            picture["dqprofile"] = "edges"
            picture["edges"] = {0: 3, 1: 6, 2: 12, 3: 9}[reader.take(2)]
        elif profile == 2:
            picture["dqprofile"] = "edges"
            picture["edges"] = 1 << reader.take(2)
        elif profile == 0:
            picture["dqprofile"] = "edges"
            picture["edges"] = 15
        else:
            picture["dqprofile"] = "all"
            picture["bilevel"] = reader.take(1)
        if not (profile == 3 and picture["bilevel"] == 0):
            self.altpquant(reader, picture)

    def altpquant(self, reader, picture):
        reader.group(8)
        difference = reader.take(3)
        if difference == 7:
            value = reader.take(5)
            if value == 0:
                raise Fault("QUANT", reader.address)
        else:
            value = picture["pquant"] + difference + 1
        if value > 31:
            raise Fault("QUANT", reader.address)
        picture["altpquant"] = value

    def field(self, reader):
        if self.sequence_state == "oversize":
            self.field_ready = False
            raise StartSkip()
        if not self.field_ready:
            self.picture_state = "rejected"
            raise Fault("UNEXPECTED")
        self.field_ready = False
        self.second_field = True
        if self.picture_state == "rejected":
            raise StartSkip()
        picture = self.picture
        self.picture_state = "parsing"
        self.partly_flagged = False
        self.previous_row = 0
        self.empty_first_slice = False
        self.count_picture()
        self.maps.open(picture["width"], picture["height"])
        self.field_part(reader, picture, picture["field_types"][1])
        self.picture_state = "ready"
        self.first_slice(reader)

    # Bitplanes

    def bitplane(self, reader, width, height):
        """Decode one bitplane to its size; return True when it is raw."""
        reader.in_bitplane = True
        reader.wait(IMODE_WAIT)
        reader.take(1)
        mode = reader.code(tables.IMODE)
        if mode in ("norm2", "diff2"):
            total = width * height
            if total % 2:
                reader.field(1)
            for pair in range(total // 2):
                reader.code(tables.NORM2, NORM2_WAIT)
        elif mode in ("norm6", "diff6"):
            if height % 3 == 0 and width % 3 != 0:
                tiles = (height // 3) * (width // 2)
                columns = width % 2
                row_group = 0
            else:
                tiles = (height // 2) * (width // 3)
                columns = width % 3
                row_group = width - width % 3 if height % 2 else 0
            for tile in range(tiles):
                reader.code(tables.NORM6, NORM6_WAIT)
            for column in range(columns):
                self.skip_group(reader, height)
            if row_group:
                self.skip_group(reader, row_group)
        elif mode == "rowskip":
            for row in range(height):
                self.skip_group(reader, width)
        elif mode == "colskip":
            for column in range(width):
                self.skip_group(reader, height)
        reader.in_bitplane = False
        return mode == "raw"

    def skip_group(self, reader, count):
        if reader.field(1):
            while count:
                step = min(count, SKIP_BITS_WAIT)
                reader.field(step)
                count -= step

    # Slices

    def first_slice(self, reader):
        reader.wait(FIRST_SLICE_WAIT)
        if reader.left() < FIRST_SLICE_WAIT:
            self.empty_first_slice = True
            raise Skip()
        self.slice_body(reader, 0)

    def slice(self, reader):
        if self.sequence_state == "oversize" or \
                self.picture_state == "rejected":
            raise StartSkip()
        if self.picture_state in ("none", "skipped"):
            raise Fault("UNEXPECTED")
        picture = self.picture
        reader.group(10)
        row = reader.take(9)
        header_flag = reader.take(1)
        if row >= picture["height"]:
            self.resolve_pending(None)
            raise Fault("SLICE_ORDER")
        if row < self.previous_row:
            self.resolve_pending(None)
            self.maps.close(FLAG_END_NOT_SEEN)
        elif row == self.previous_row and not (
                self.empty_first_slice and row == 0):
            self.resolve_pending(None)
            raise Fault("MB_ADDRESS", row * picture["width"])
        else:
            self.resolve_pending(row - 1)
        self.empty_first_slice = False
        self.previous_row = row
        reader.address = row * picture["width"]
        if header_flag:
            saved = {key: picture[key] for key in ("fcm", "field_types")
                     if key in picture}
            try:
                self.frame_header(reader, picture, repeated=True)
            finally:
                picture.update(saved)
        self.slice_body(reader, row)

    def slice_body(self, reader, row):
        picture = self.picture
        width = picture["width"]
        self.previous_row = row
        info = dict(row=row, first_row_cleared=False, finished=0,
                    parsing=False, region=self.maps.is_open(),
                    whole_candidate=True, first_row_done=False)
        self.slice_info = info
        if picture["type"] in ("I", "BI"):
            info["parsing"] = True
            state = dict(level_size=None, run_size=None)
            left = [0] * 6
            for column in range(width):
                reader.address = row * width + column
                left = self.macroblock(reader, picture, left, state, row,
                                       column)
                info["finished"] = column + 1
            self.finish_first_row(info)
            reader.address = row * width + width
        elif picture["mb_layer"]:
            info["parsing"] = True
            state = dict(level_size=None, run_size=None)
            for column in range(width):
                reader.address = row * width + column
                if picture["type"] == "P":
                    self.p_macroblock(reader, picture, state, row, column)
                else:
                    self.b_macroblock(reader, picture, state, row, column)
                info["finished"] = column + 1
            self.finish_first_row(info)
            reader.address = row * width + width
        else:
            reader.address = row * width
        raise Skip()

    def finish_first_row(self, info):
        if not info["parsing"] or info["first_row_done"]:
            return
        info["first_row_done"] = True
        width = self.picture["width"]
        if info["finished"] and info["region"] and self.maps.is_open():
            start = info["row"] * width
            self.maps.clear(start, start + info["finished"] - 1)
        if info["finished"] == width:
            info["first_row_cleared"] = True

    # Macroblock layer

    def macroblock(self, reader, picture, left, state, row, column):
        if picture["fieldtx_raw"]:
            reader.field(1)
        pattern = reader.code(tables.CBPCY_I, CBPCY_WAIT, CBPCY_LONGEST)
        if picture["acpred_raw"]:
            reader.field(1)
        if picture["condover"] == 3 and picture["overflags_raw"]:
            reader.field(1)
        mquant = self.mquant(reader, picture, row, column)
        bits = [(pattern >> (5 - block)) & 1 for block in range(6)]
        coded = [0] * 6
        coded[0] = bits[0] ^ left[1]
        coded[1] = bits[1] ^ coded[0]
        coded[2] = bits[2] ^ (left[3] if left[1] == coded[0] else coded[0])
        coded[3] = bits[3] ^ (coded[2] if coded[0] == coded[1] else coded[1])
        coded[4], coded[5] = bits[4], bits[5]
        for block in range(6):
            chroma = block >= 4
            self.dc(reader, picture, chroma, mquant)
            if coded[block]:
                self.coefficients(reader, picture, chroma, state)
        return coded

    # P and B macroblock layer

    def p_macroblock(self, reader, picture, state, row, column):
        if reader.field(1):
            return
        intra, more = self.mvdata(reader, picture)
        self.macroblock_rest(reader, picture, state, row, column, intra, more)

    def b_macroblock(self, reader, picture, state, row, column):
        reader.group(2)
        direct = reader.take(1)
        skipped = reader.take(1)
        intra, more, mode = False, False, None
        if not direct:
            if not skipped:
                intra, more = self.mvdata(reader, picture)
            if skipped or not intra:
                mode = reader.code(tables.BMVTYPE)
        if skipped:
            return
        if direct:
            pattern = self.cbpcy_p(reader, picture)
            self.mquant(reader, picture, row, column)
            coded = [(pattern >> (5 - block)) & 1 for block in range(6)]
            self.inter_blocks(reader, picture, state, coded)
            return

        # Take the second vector of an interpolated macroblock
        if mode == 2 and more:
            intra, more = self.mvdata(reader, picture)
            if not more:
                return
        self.macroblock_rest(reader, picture, state, row, column, intra, more)

    def macroblock_rest(self, reader, picture, state, row, column, intra,
                        more):
        """The part of a P or B macroblock that follows its vectors."""
        if not more:
            if intra:
                mquant = self.mquant(reader, picture, row, column)
                reader.field(1)
                for block in range(6):
                    self.intra_block(reader, picture, state, block, 0, mquant)
            return
        if intra:
            reader.field(1)
        pattern = self.cbpcy_p(reader, picture)
        mquant = self.mquant(reader, picture, row, column)
        coded = [(pattern >> (5 - block)) & 1 for block in range(6)]
        if not intra:
            self.inter_blocks(reader, picture, state, coded)
            return
        for block in range(6):
            self.intra_block(reader, picture, state, block, coded[block],
                             mquant)

    def mvdata(self, reader, picture):
        """Read MVDATA with its extra bits; return (intra, more)."""
        table = tables.MVDATA[picture["mvtab"]]
        symbol = reader.code(table, MVDATA_WAIT)
        index, more = tables.mvdata_value(symbol)
        if index == tables.MV_INTRA:
            return True, more
        halfpel = int(picture["halfpel"])
        if index == tables.MV_ESCAPE:
            bits_x, bits_y = tables.MV_RANGE_BITS[picture["mvrange"]]
            reader.field(bits_x + bits_y - 2 * halfpel)
            return False, more
        sizes = [tables.MV_SIZES[part] - (halfpel and part == 5)
                 for part in (index % 6, index // 6)]
        reader.field(sum(sizes))
        return False, more

    def cbpcy_p(self, reader, picture):
        return reader.code(tables.CBPCY_P[picture["cbptab"]], CBPCY_P_WAIT)

    def inter_blocks(self, reader, picture, state, coded):
        transform = dict(first=True, level=True, frame=bool(picture["ttmbf"]),
                         table=tables.transform_table(picture["pquant"]))
        if transform["frame"]:
            transform["kind"], transform["halves"] = \
                tables.TTFRM_TYPES[picture["ttfrm"]]
        else:
            transform["kind"], transform["halves"], transform["level"] = \
                reader.code(tables.TTMB[transform["table"]], TTMB_WAIT)
        for block in range(6):
            if coded[block]:
                self.inter_block(reader, picture, state, transform)

    def inter_block(self, reader, picture, state, transform):
        number = transform["table"]
        kind, halves = transform["kind"], transform["halves"]
        first = transform["first"]
        transform["first"] = False
        if not transform["frame"] and not first and not transform["level"]:
            kind, halves = reader.code(tables.TTBLK[number], TTBLK_WAIT)
        if kind in ("8x4", "4x8") and (transform["frame"] or (
                transform["level"] and not first)):
            halves = reader.code(tables.SUBBLKPAT_HALVES)
        if kind == "4x4":
            subblocks = reader.code(tables.SUBBLKPAT[number], SUBBLKPAT_WAIT)
            present = [(subblocks >> (3 - part)) & 1 for part in range(4)]
        elif kind == "8x8":
            present = [1]
        else:
            present = [(halves >> 1) & 1, halves & 1]
        index = self.inter_set(picture)
        for part in present:
            if part:
                self.coefficients(reader, picture, None, state,
                                  index=index, start=0,
                                  limit=tables.SUBBLOCK_LIMITS[kind])

    def intra_block(self, reader, picture, state, block, coded, mquant):
        chroma = block >= 4
        self.dc(reader, picture, chroma, mquant)
        if coded:
            index = self.inter_set(picture) if chroma else [
                tables.HIGH_RATE_INTRA if picture["pqindex"] <= 8
                else tables.LOW_MOTION_INTRA, tables.HIGH_MOTION_INTRA,
                tables.MID_RATE_INTRA][picture["transacfrm"]]
            self.coefficients(reader, picture, chroma, state, index=index)

    def inter_set(self, picture):
        return [tables.HIGH_RATE_INTER if picture["pqindex"] <= 8
                else tables.LOW_MOTION_INTER, tables.HIGH_MOTION_INTER,
                tables.MID_RATE_INTER][picture["transacfrm"]]

    def mquant(self, reader, picture, row, column):
        pquant = picture["pquant"]
        profile = picture["dqprofile"]
        if not picture["dquantfrm"] or profile is None:
            return pquant
        if profile == "all":
            if picture["bilevel"]:
                if reader.field(1):
                    return picture["altpquant"]
                return pquant
            reader.group(8)
            difference = reader.take(3)
            if difference == 7:
                mquant = reader.take(5)
                if mquant == 0:
                    raise Fault("QUANT", reader.address)
            else:
                mquant = pquant + difference
            if mquant > 31:
                raise Fault("QUANT", reader.address)
            return mquant
        edges = picture["edges"]
        width, height = picture["width"], picture["height"]
        on_edge = ((edges & 1 and column == 0) or (edges & 2 and row == 0)
                   or (edges & 4 and column == width - 1)
                   or (edges & 8 and row == height - 1))
        return picture["altpquant"] if on_edge else pquant

    def dc(self, reader, picture, chroma, mquant):
        table = {(0, 0): tables.DC_LUMA_LOW, (1, 0): tables.DC_CHROMA_LOW,
                 (0, 1): tables.DC_LUMA_HIGH,
                 (1, 1): tables.DC_CHROMA_HIGH}[(int(chroma),
                                                 picture["transdctab"])]
        value = reader.code(table, DC_WAIT, DC_LONGEST)
        if value == 0:
            return
        extra = {1: 2, 2: 1}.get(mquant, 0)
        if value == tables.DC_ESCAPE:
            reader.field(8 + extra + 1)
        else:
            reader.field(extra + 1)

    def coding_set(self, picture, chroma):
        pqindex = picture["pqindex"]
        if chroma:
            return [tables.HIGH_RATE_INTER if pqindex <= 8
                    else tables.LOW_MOTION_INTER, tables.HIGH_MOTION_INTER,
                    tables.MID_RATE_INTER][picture["transacfrm"]]
        return [tables.HIGH_RATE_INTRA if pqindex <= 8
                else tables.LOW_MOTION_INTRA, tables.HIGH_MOTION_INTRA,
                tables.MID_RATE_INTRA][picture["transacfrm2"]]

    def ac_code(self, reader, table):
        """One AC code with its sign, or the escape code."""
        reader.wait(AC_WAIT)
        start = reader.offset
        value = reader.code(table, AC_WAIT, AC_LONGEST)
        if value == "escape":
            return value
        if reader.left() < 1:
            reader.offset = start
            reader.short()
        reader.take(1)
        return value

    def coefficients(self, reader, picture, chroma, state, index=None,
                     start=1, limit=63):
        if index is None:
            index = self.coding_set(picture, chroma)
        table = tables.AC_TABLES[index]
        position = start
        while True:
            value = self.ac_code(reader, table)
            if value == "escape":
                last, run = self.escape(reader, picture, index, table, state)
            else:
                last, run, level = value
            position += run
            if position > limit:
                raise Fault("RUN", reader.address)
            position += 1
            if last:
                return

    def escape(self, reader, picture, index, table, state):
        # Read the mode bits, which belong to the escape code's element
        if reader.take(1):
            mode = 1
        else:
            mode = 2 if reader.take(1) else 3
        if mode != 3:
            value = self.ac_code(reader, table)
            if value == "escape":
                raise Fault("VLC", reader.address)
            last, run, level = value
            if mode == 2:
                run += tables.max_run(index, last, level) + 1
            return last, run
        if state["level_size"] is None:
            reader.wait(ESCAPE_SIZES_WAIT)
            last = reader.take(1)
            if picture["pquant"] < 8 or picture["dquantfrm"]:
                size = reader.take(3)
                if size == 0:
                    size = reader.take(2) + 8
            else:
                size = 0
                while size < 6 and reader.take(1) == 0:
                    size += 1
                size += 2
            state["level_size"] = size
            state["run_size"] = reader.take(2) + 3
            reader.group(state["run_size"] + 1 + state["level_size"])
        else:
            reader.group(1 + state["run_size"] + 1 + state["level_size"])
            last = reader.take(1)
        run = reader.take(state["run_size"])
        reader.take(1)
        level = reader.take(state["level_size"])
        if level == 0:
            raise Fault("LEVEL", reader.address)
        return last, run
