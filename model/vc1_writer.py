"""VC-1 Advanced Profile stream writer"""

import random
from dataclasses import dataclass, field

from model import vc1_tables as tables
from model.bitstream import BitWriter
from model.units import Unit

END_OF_SEQUENCE = 0x0A
SLICE = 0x0B
FIELD = 0x0C
FRAME = 0x0D
ENTRY_POINT = 0x0E
SEQUENCE_HEADER = 0x0F
USER_DATA_FRAME = 0x1D

PICTURE_CODES = {"P": "0", "B": "10", "I": "110", "BI": "1110",
                 "skipped": "1111"}
FIELD_TYPE_CODES = {pair: index for index, pair in
                    enumerate(tables.FIELD_TYPES)}


def _invalid_code(table):
    """Shortest bit pattern that no code of the table starts."""
    for length in range(1, table.longest + 1):
        for value in range(1 << length):
            pattern = format(value, "0{}b".format(length))
            if pattern not in table.codes and pattern not in table.prefixes \
                    and not any(pattern.startswith(code)
                                for code in table.codes):
                return pattern
    raise ValueError("table is complete")


INVALID_NORM6 = _invalid_code(tables.NORM6) + "0" * 13
MV_MODES_HIGH_RATE = ["1mv", "mixed", "1mv_half", "intensity", "bilinear"]
MV_MODES_LOW_RATE = ["bilinear", "1mv", "1mv_half", "intensity", "mixed"]
MV_MODES2_HIGH_RATE = ["1mv", "mixed", "1mv_half", "bilinear"]
MV_MODES2_LOW_RATE = ["bilinear", "1mv", "1mv_half", "mixed"]
MVMODE_CODES = ["1", "01", "001", "0001", "0000"]
MVMODE2_CODES = ["1", "01", "001", "000"]
BITPLANE_MODES = ["raw", "norm2", "diff2", "norm6", "diff6", "rowskip",
                  "colskip"]


def escape_payload(raw):
    """Insert emulation prevention bytes as Annex E requires."""
    out = bytearray()
    zeros = 0
    for byte in raw:
        if zeros >= 2 and byte <= 3:
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    if zeros >= 2:
        out.append(3)
    return bytes(out)


@dataclass
class Vc1Config:
    width: int = 176
    height: int = 64
    interlace: int = 0
    field_pictures: bool = False
    interlaced_frames: bool = False
    pulldown: int = 0
    tfcntrflag: int = 0
    finterpflag: int = 0
    psf: int = 0
    postprocflag: int = 0
    display_extension: int = 0
    hrd_buckets: int = 0
    panscan: int = 0
    refdist_flag: int = 0
    loopfilter: int = 1
    extended_mv: int = 0
    dquant: int = 0
    dquant_profiles: list = field(default_factory=lambda: [
        "none", "four", "double", "single", "bilevel", "all"])
    vstransform: int = 0
    overlap: int = 0
    quantizer: int = 1
    coded_size: int = 0
    rows_per_slice: int = 1
    gop: str = "IPB"
    pqindex: int = 6
    bitplane_modes: list = field(default_factory=lambda: list(BITPLANE_MODES))
    coefficients: float = 5.0
    escape_share: float = 0.03
    mixed_mv: bool = True
    skipped_row_bits: int = 160
    repeat_header: bool = False
    pb_raw_planes: float = 0.8
    p_mv_modes: list = field(default_factory=lambda: [
        "1mv", "1mv", "1mv_half", "bilinear", "mixed"])
    pb_skip: float = 0.2
    pb_intra: float = 0.05
    pb_direct: float = 0.25
    pb_coefficients: float = 3.0
    escape_modes: list = field(default_factory=list)
    dc_nonzero: bool = False
    all_coded: bool = False

    def mb_width(self):
        return (self.width + 15) // 16

    def mb_height(self):
        return (self.height + 15) // 16


@dataclass
class Vc1Fault:
    """A fault placed by the writer in one picture."""
    kind: str
    picture: int = 0
    slice: int = 0
    macroblock: int = 0
    value: int = 0


class Vc1Writer:
    def __init__(self, config, seed):
        self.config = config
        self.random = random.Random(seed)
        self.codes = 0
        self.code_bits = 0
        self.escapes = 0
        self.picture_index = 0
        self.mode_index = 0
        self.escape_counts = {1: 0, 2: 0, 3: 0}
        self.escape_turn = 0
        self.blocks = 0
        self.nonzero_dc = 0

    # Sequence layer

    def sequence_header(self, overrides=None):
        config = self.config
        values = dict(profile=3, level=2, colordiff=1,
                      width=config.width, height=config.height,
                      aspect=1, frame_rate_nr=2, frame_rate_dr=1)
        values.update(overrides or {})
        writer = BitWriter()
        writer.put(values["profile"], 2)
        writer.put(values["level"], 3)
        writer.put(values["colordiff"], 2)
        writer.put(3, 3)
        writer.put(31, 5)
        writer.put(config.postprocflag, 1)
        writer.put(values["width"] // 2 - 1, 12)
        writer.put(values["height"] // 2 - 1, 12)
        writer.put(config.pulldown, 1)
        writer.put(config.interlace, 1)
        writer.put(config.tfcntrflag, 1)
        writer.put(config.finterpflag, 1)
        writer.put(1, 1)
        writer.put(config.psf, 1)
        writer.put(config.display_extension, 1)
        if config.display_extension:
            writer.put(config.width - 1, 14)
            writer.put(config.height - 1, 14)
            writer.put(1, 1)
            writer.put(values["aspect"], 4)
            if values["aspect"] == 15:
                writer.put(16, 8)
                writer.put(9, 8)
            writer.put(1, 1)
            writer.put(0, 1)
            writer.put(values["frame_rate_nr"], 8)
            writer.put(values["frame_rate_dr"], 4)
            writer.put(1, 1)
            writer.put(1, 8)
            writer.put(1, 8)
            writer.put(1, 8)
        writer.put(1 if config.hrd_buckets else 0, 1)
        if config.hrd_buckets:
            writer.put(config.hrd_buckets - 1, 5)
            writer.put(4, 4)
            writer.put(6, 4)
            for bucket in range(config.hrd_buckets):
                writer.put(0x1234 + bucket, 16)
                writer.put(0x0800 + bucket, 16)
        writer.align_one_zero()
        return Unit(SEQUENCE_HEADER, escape_payload(writer.to_bytes()),
                    "sequence header")

    def entry_point(self, overrides=None):
        config = self.config
        values = dict(dquant=config.dquant, coded_width=config.width,
                      coded_height=config.height)
        values.update(overrides or {})
        writer = BitWriter()
        writer.put(0, 1)
        writer.put(1, 1)
        writer.put(config.panscan, 1)
        writer.put(config.refdist_flag, 1)
        writer.put(config.loopfilter, 1)
        writer.put(0, 1)
        writer.put(config.extended_mv, 1)
        writer.put(values["dquant"], 2)
        writer.put(config.vstransform, 1)
        writer.put(config.overlap, 1)
        writer.put(config.quantizer, 2)
        for bucket in range(config.hrd_buckets):
            writer.put(0x40 + bucket, 8)
        coded_size = config.coded_size or "coded_width" in (overrides or {})
        writer.put(1 if coded_size else 0, 1)
        if coded_size:
            writer.put(values["coded_width"] // 2 - 1, 12)
            writer.put(values["coded_height"] // 2 - 1, 12)
        if config.extended_mv:
            writer.put(0, 1)
        writer.put(0, 1)
        writer.put(0, 1)
        writer.align_one_zero()
        return Unit(ENTRY_POINT, escape_payload(writer.to_bytes()),
                    "entry point")

    # Picture layer

    def pquant(self):
        index = self.config.pqindex
        if self.config.quantizer == 0:
            return tables.IMPLICIT_QUANT[index]
        return index

    def next_bitplane_mode(self):
        modes = self.config.bitplane_modes
        mode = modes[self.mode_index % len(modes)]
        self.mode_index += 1
        return mode

    def bitplane(self, writer, width, height, mode=None):
        """Write one bitplane; return True when it is raw."""
        mode = mode or self.next_bitplane_mode()
        writer.put(self.random.getrandbits(1), 1)
        writer.put_code(tables.IMODE.encode(mode))
        if mode == "raw":
            return True
        if mode in ("norm2", "diff2"):
            total = width * height
            if total % 2:
                writer.put(self.random.getrandbits(1), 1)
            for pair in range(total // 2):
                writer.put_code(tables.NORM2.encode(
                    self.random.choice([0, 0, 0, 1, 2, 3])))
        elif mode in ("norm6", "diff6"):
            self.norm6(writer, width, height)
        elif mode == "rowskip":
            for row in range(height):
                self.skip_group(writer, width)
        elif mode == "colskip":
            for column in range(width):
                self.skip_group(writer, height)
        return False

    def skip_group(self, writer, count):
        if self.random.random() < 0.4:
            writer.put(1, 1)
            for bit in range(count):
                writer.put(self.random.getrandbits(1), 1)
        else:
            writer.put(0, 1)

    def norm6(self, writer, width, height):
        if height % 3 == 0 and width % 3 != 0:
            tiles = (height // 3) * (width // 2)
            columns = width % 2
            row_group = 0
        else:
            tiles = (height // 2) * (width // 3)
            columns = width % 3
            row_group = width - width % 3 if height % 2 else 0
        for tile in range(tiles):
            value = self.random.choice([0, 0, 0, 63, 1, 2, 4, 8, 16, 32,
                                        self.random.randrange(64)])
            writer.put_code(tables.NORM6.encode(value))
        for column in range(columns):
            self.skip_group(writer, height)
        if row_group:
            self.skip_group(writer, row_group)

    def frame_header(self, writer, kind, picture, fault=None, second=False):
        """Frame header up to the end of the part of the field it opens."""
        config = self.config
        if config.interlace:
            if config.field_pictures:
                writer.put_code("11")
            elif config.interlaced_frames:
                writer.put_code("10")
            else:
                writer.put_code("0")
        if config.field_pictures:
            writer.put(FIELD_TYPE_CODES[kind], 3)
            first_type = kind[0]
        else:
            code = PICTURE_CODES[kind]
            if fault and fault.kind == "reserved_ptype":
                code = "1111"
            writer.put_code(code)
            first_type = kind
        if config.tfcntrflag:
            writer.put(self.picture_index & 0xFF, 8)
        repeat = 0
        if config.pulldown:
            if not config.interlace or config.psf:
                writer.put(0, 2)
            else:
                writer.put(1, 1)
                writer.put(0, 1)
        if config.panscan:
            writer.put(1, 1)
            windows = 2 if config.interlace and not config.psf else 1
            for window in range(windows + repeat):
                writer.put(0x123456789AB, 64)
        if first_type == "skipped":
            return
        writer.put(self.random.getrandbits(1), 1)
        if config.interlace:
            writer.put(0, 1)
        if config.field_pictures:
            if config.refdist_flag and first_type in ("I", "P"):
                refdist = fault.value if fault and fault.kind == "refdist" \
                    else 1
                if refdist < 3:
                    writer.put(refdist, 2)
                else:
                    writer.put(3, 2)
                    writer.put((1 << (refdist - 3)) - 1, refdist - 3)
                    if refdist < 17:
                        writer.put(0, 1)
            if first_type in ("B", "BI"):
                writer.put_code(tables.BFRACTION.encode(0))
        elif not config.interlaced_frames:
            if config.finterpflag:
                writer.put(0, 1)
            if first_type == "B":
                self.bfraction(writer, fault)
        part_type = kind[1] if config.field_pictures and second else first_type
        self.field_part(writer, part_type, picture, fault)

    def bfraction(self, writer, fault):
        code = "000"
        if fault and fault.kind == "bfraction":
            code = "1111110"
        writer.put_code(code)

    def field_part(self, writer, picture_type, picture, fault=None):
        config = self.config
        pqindex = config.pqindex
        if fault and fault.kind == "pqindex_zero":
            pqindex = 0
        writer.put_field(pqindex, 5)
        if pqindex == 0:
            return
        if pqindex <= 8:
            writer.put(0, 1)
        if config.quantizer == 1:
            writer.put(1, 1)
        if config.postprocflag:
            writer.put(0, 2)
        width = config.mb_width()
        height = picture["height"]
        pquant = self.pquant()
        interlaced_frame = config.interlace and config.interlaced_frames \
            and not config.field_pictures
        picture.update(acpred_raw=False, overflags_raw=False, condover=0,
                       fieldtx_raw=False, dquantfrm=0, dqprofile=None,
                       altpquant=pquant, bilevel=0, edges=0, mb_layer=False,
                       ttmbf=1, ttfrm=0)
        picture["type"] = picture_type
        if picture_type in ("I", "BI"):
            if fault and fault.kind == "bitplane_cut":
                # Leave the unit inside a Norm-6 bitplane
                writer.put(0, 1)
                writer.put_code(tables.IMODE.encode("norm6"))
                writer.put_code(tables.NORM6.encode(0))
                return
            if fault and fault.kind == "bitplane_code":
                writer.put(0, 1)
                writer.put_code(tables.IMODE.encode("norm6"))
                writer.put_code(INVALID_NORM6)
                return
            if interlaced_frame:
                picture["fieldtx_raw"] = self.bitplane(writer, width, height)
            picture["acpred_raw"] = self.bitplane(writer, width, height)
            if config.overlap and pquant <= 8:
                condover = self.random.choice([0, 2, 3])
                writer.put_code(tables.CONDOVER.encode(condover))
                picture["condover"] = condover
                if condover == 3:
                    picture["overflags_raw"] = self.bitplane(writer, width,
                                                             height)
            self.transform_tables(writer, picture, True)
            if config.dquant:
                self.vopdquant(writer, picture)
            return
        if picture_type == "P":
            self.p_part(writer, picture, interlaced_frame, width, height)
        else:
            self.b_part(writer, picture, interlaced_frame, width, height)
        if config.dquant:
            self.vopdquant(writer, picture)
        if config.vstransform and picture.get("parsed_header"):
            ttmbf = self.pick_ttmbf()
            if fault and fault.kind == "subblock_run":
                ttmbf = 0
            writer.put(ttmbf, 1)
            picture["ttmbf"] = ttmbf
            if ttmbf:
                picture["ttfrm"] = self.pick_ttfrm()
                writer.put(picture["ttfrm"], 2)
        elif config.vstransform:
            writer.put(1, 1)
            writer.put(self.random.getrandbits(2), 2)
        self.transform_tables(writer, picture, False)

    def transform_tables(self, writer, picture, intra):
        transacfrm = self.random.choice([0, 1, 2])
        writer.put_code(tables.TRANSACFRM.encode(transacfrm))
        picture["transacfrm"] = transacfrm
        if intra:
            transacfrm2 = self.random.choice([0, 1, 2])
            writer.put_code(tables.TRANSACFRM.encode(transacfrm2))
            picture["transacfrm2"] = transacfrm2
        transdctab = self.random.getrandbits(1)
        writer.put(transdctab, 1)
        picture["transdctab"] = transdctab

    def p_part(self, writer, picture, interlaced_frame, width, height):
        config = self.config
        pquant = self.pquant()
        if tables.PB_FIRST_ROW and not interlaced_frame and \
                not config.field_pictures:
            self.parsed_part(writer, picture, width, height)
            return
        if config.field_pictures:
            writer.put(1, 1)
        if config.extended_mv:
            writer.put_code("0")
        if interlaced_frame:
            four_mv = self.random.getrandbits(1)
            writer.put(four_mv, 1)
            writer.put(0, 1)
            self.bitplane(writer, width, height)
            writer.put(self.random.getrandbits(9), 9)
            if four_mv:
                writer.put(self.random.getrandbits(2), 2)
            return
        mixed = config.mixed_mv and self.random.random() < 0.5 \
            and pquant <= 12
        writer.put_code("01" if mixed else "1")
        if config.field_pictures:
            writer.put(self.random.getrandbits(3), 3)
            writer.put(self.random.getrandbits(3), 3)
            writer.put(self.random.getrandbits(3), 3)
            if mixed:
                writer.put(self.random.getrandbits(2), 2)
        else:
            if mixed:
                self.bitplane(writer, width, height)
            self.bitplane(writer, width, height)
            writer.put(self.random.getrandbits(2), 2)
            writer.put(self.random.getrandbits(2), 2)

    def b_part(self, writer, picture, interlaced_frame, width, height):
        config = self.config
        pquant = self.pquant()
        if tables.PB_FIRST_ROW and not interlaced_frame and \
                not config.field_pictures:
            self.parsed_part(writer, picture, width, height)
            return
        if interlaced_frame:
            self.bfraction(writer, None)
            if config.extended_mv:
                writer.put_code("0")
            writer.put(0, 1)
            self.bitplane(writer, width, height)
            self.bitplane(writer, width, height)
            writer.put(self.random.getrandbits(11), 11)
            return
        if config.extended_mv:
            writer.put_code("0")
        if config.field_pictures:
            mixed = config.mixed_mv and self.random.random() < 0.5 \
                and pquant <= 12
            writer.put_code("01" if mixed else "1")
            self.bitplane(writer, width, height)
            writer.put(self.random.getrandbits(9), 9)
            if mixed:
                writer.put(self.random.getrandbits(2), 2)
            return
        writer.put_code("1")
        self.bitplane(writer, width, height)
        self.bitplane(writer, width, height)
        writer.put(self.random.getrandbits(2), 2)
        writer.put(self.random.getrandbits(2), 2)

    def parsed_part(self, writer, picture, width, height):
        """Progressive P or B part whose first rows carry real syntax."""
        config = self.config
        pquant = self.pquant()
        rand = self.random
        picture["parsed_header"] = True
        picture["mvrange"] = 0
        if config.extended_mv:
            picture["mvrange"] = rand.randrange(4)
            writer.put_code(["0", "10", "110", "111"][picture["mvrange"]])
        raw = rand.random() < config.pb_raw_planes
        if picture["type"] == "P":
            mode = rand.choice(config.p_mv_modes)
            table = MV_MODES_HIGH_RATE if pquant <= 12 else MV_MODES_LOW_RATE
            intensity = rand.random() < 0.2
            if intensity:
                writer.put_code(MVMODE_CODES[table.index("intensity")])
                table = MV_MODES2_HIGH_RATE if pquant <= 12 \
                    else MV_MODES2_LOW_RATE
                writer.put_code(MVMODE2_CODES[table.index(mode)])
            else:
                writer.put_code(MVMODE_CODES[table.index(mode)])
            if intensity:
                writer.put(rand.getrandbits(12), 12)
            picture["mixed"] = mode == "mixed"
            picture["halfpel"] = mode in ("1mv_half", "bilinear")
            planes = ["mvtype", "skip"] if picture["mixed"] else ["skip"]
        else:
            picture["halfpel"] = rand.random() < 0.3
            writer.put(0 if picture["halfpel"] else 1, 1)
            planes = ["direct", "skip"]
        for plane in planes:
            picture[plane + "_raw"] = self.bitplane(
                writer, width, height, "raw" if raw else None)
        picture["mb_layer"] = not picture.get("mixed") and all(
            picture[plane + "_raw"] for plane in planes)
        picture["mvtab"] = rand.getrandbits(2)
        picture["cbptab"] = rand.getrandbits(2)
        writer.put(picture["mvtab"], 2)
        writer.put(picture["cbptab"], 2)

    def vopdquant(self, writer, picture):
        pquant = self.pquant()
        if self.config.dquant == 2:
            picture.update(dquantfrm=1, dqprofile="edges", edges=15)
            self.altpquant(writer, picture, pquant)
            return
        profile = self.random.choice(self.config.dquant_profiles)
        if profile == "none":
            writer.put(0, 1)
            return
        writer.put(1, 1)
        picture["dquantfrm"] = 1
        if profile == "four":
            writer.put(0, 2)
            picture.update(dqprofile="edges", edges=15)
        elif profile == "double":
            edge = self.random.randrange(4)
            writer.put(1, 2)
            writer.put(edge, 2)
            picture.update(dqprofile="edges", edges=[3, 6, 12, 9][edge])
        elif profile == "single":
            edge = self.random.randrange(4)
            writer.put(2, 2)
            writer.put(edge, 2)
            picture.update(dqprofile="edges", edges=1 << edge)
        else:
            writer.put(3, 2)
            bilevel = 1 if profile == "bilevel" else 0
            writer.put(bilevel, 1)
            picture.update(dqprofile="all", bilevel=bilevel)
            if not bilevel:
                return
        self.altpquant(writer, picture, pquant)

    def altpquant(self, writer, picture, pquant):
        if self.random.random() < 0.3 or pquant > 24:
            value = self.random.randrange(1, 32)
            writer.put(7, 3)
            writer.put(value, 5)
        else:
            difference = self.random.randrange(7)
            writer.put(difference, 3)
            value = pquant + difference + 1
        picture["altpquant"] = value

    # Macroblock layer

    def slice_data(self, writer, picture, rows, fault=None, row=0):
        """First row in full for I and BI, random bits elsewhere."""
        width = self.config.mb_width()
        if picture["type"] in ("I", "BI"):
            state = dict(first_escape=True, dquantfrm=picture["dquantfrm"])
            left = [0] * 6
            for column in range(width):
                mb_fault = fault if fault and fault.macroblock == column \
                    else None
                state["row"], state["column"] = row, column
                left = self.macroblock(writer, picture, left, state, mb_fault)
                if mb_fault:
                    return
            rows -= 1
        elif picture["mb_layer"]:
            state = dict(first_escape=True, dquantfrm=picture["dquantfrm"],
                         row=row)
            for column in range(width):
                mb_fault = fault if fault and fault.macroblock == column \
                    else None
                state["column"] = column
                if picture["type"] == "P":
                    self.p_macroblock(writer, picture, state, mb_fault)
                else:
                    self.b_macroblock(writer, picture, state, mb_fault)

                # A subblock run fault leaves the row valid to its end
                if mb_fault and mb_fault.kind != "subblock_run":
                    return
            rows -= 1
        for row in range(rows):
            for index in range(self.config.skipped_row_bits * width // 16):
                writer.put(self.random.getrandbits(1), 1)

    def macroblock(self, writer, picture, left, state, fault):
        coded = [1 if self.random.random() < 0.75 else 0 for block in range(4)]
        coded += [1 if self.random.random() < 0.5 else 0 for block in range(2)]
        if self.config.all_coded:
            coded = [1] * 6
        if fault and fault.kind in ("run", "level", "escape_twice",
                                    "truncate"):
            coded[0] = 1
        prediction = [0] * 4
        prediction[0] = left[1]
        prediction[1] = coded[0]
        prediction[2] = left[3] if left[1] == coded[0] else coded[0]
        prediction[3] = coded[2] if coded[0] == coded[1] else coded[1]
        pattern = 0
        for block in range(6):
            bit = coded[block] ^ prediction[block] if block < 4 \
                else coded[block]
            pattern |= bit << (5 - block)
        if picture["fieldtx_raw"]:
            writer.put_field(self.random.getrandbits(1), 1)
        writer.put_code(tables.CBPCY_I.encode(pattern))
        if picture["acpred_raw"]:
            writer.put_field(self.random.getrandbits(1), 1)
        if picture["condover"] == 3 and picture["overflags_raw"]:
            writer.put_field(self.random.getrandbits(1), 1)
        mquant = self.mquant(writer, picture, state)
        for block in range(6):
            chroma = block >= 4
            self.dc(writer, picture, chroma, mquant)
            if coded[block]:
                block_fault = fault if block == 0 else None
                self.coefficients(writer, picture, chroma, state, block_fault)
                if block_fault:
                    return coded
        return coded

    # P and B macroblock layer

    def p_macroblock(self, writer, picture, state, fault):
        config = self.config
        rand = self.random
        skipped = rand.random() < config.pb_skip and not fault
        writer.put_field(int(skipped), 1)
        if skipped:
            return
        intra = rand.random() < config.pb_intra
        more = rand.random() < 0.7
        if fault:
            intra = fault.kind != "subblock_run"
            more = True
        self.put_mvdata(writer, picture, intra, more)
        self.macroblock_rest(writer, picture, state, intra, more, fault)

    def b_macroblock(self, writer, picture, state, fault):
        config = self.config
        rand = self.random
        direct = rand.random() < config.pb_direct
        skipped = rand.random() < config.pb_skip
        intra = rand.random() < config.pb_intra
        more = rand.random() < 0.7
        if fault:
            direct = skipped = False
            intra = fault.kind != "subblock_run"
            more = True
        writer.put_field(2 * direct + skipped, 2)
        mode = None
        if not direct:
            if not skipped:
                self.put_mvdata(writer, picture, intra, more)
            if skipped or not intra:
                mode = 0 if fault else rand.randrange(3)
                writer.put_code(tables.BMVTYPE.encode(mode))
        if skipped:
            return
        if direct:
            coded = self.put_cbpcy(writer, picture, None)
            self.mquant(writer, picture, state)
            self.inter_blocks(writer, picture, state, coded, None)
            return

        # Give an interpolated macroblock its second vector
        if mode == 2 and more:
            more = rand.random() < 0.8
            self.put_mvdata(writer, picture, False, more)
            if not more:
                return
        self.macroblock_rest(writer, picture, state, intra, more, fault)

    def macroblock_rest(self, writer, picture, state, intra, more, fault):
        """The part of a P or B macroblock that follows its vectors."""
        if not more:
            if intra:
                mquant = self.mquant(writer, picture, state)
                writer.put_field(self.random.getrandbits(1), 1)
                for block in range(6):
                    self.intra_block(writer, picture, state, block, 0,
                                     mquant, None)
            return
        if intra:
            writer.put_field(self.random.getrandbits(1), 1)
        coded = self.put_cbpcy(writer, picture, fault)
        mquant = self.mquant(writer, picture, state, fault)
        if not intra:
            self.inter_blocks(writer, picture, state, coded, fault)
            return
        for block in range(6):
            self.intra_block(writer, picture, state, block, coded[block],
                             mquant, fault if block == 0 else None)

    def put_mvdata(self, writer, picture, intra, more):
        """Write MVDATA with its extra bits as one code."""
        rand = self.random
        table = tables.MVDATA[picture["mvtab"]]
        if intra:
            writer.put_code(table.encode(tables.mvdata_symbol(
                tables.MV_INTRA, more)))
            return
        halfpel = int(picture["halfpel"])
        if rand.random() < 0.03:
            bits_x, bits_y = tables.MV_RANGE_BITS[picture["mvrange"]]
            size = bits_x + bits_y - 2 * halfpel
            writer.put_code(table.encode(tables.mvdata_symbol(
                tables.MV_ESCAPE, more))
                + format(rand.getrandbits(size), "0{}b".format(size)))
            return
        parts = [min(int(rand.expovariate(0.9)), 5) for axis in range(2)]
        if parts == [5, 5]:
            parts = [4, 5]
        index = parts[1] * 6 + parts[0]
        if index == 0 and not more:
            index, parts = 1, [1, 0]
        code = table.encode(tables.mvdata_symbol(index, more))
        for part in parts:
            size = tables.MV_SIZES[part] - (halfpel and part == 5)
            if size:
                code += format(rand.getrandbits(size), "0{}b".format(size))
        writer.put_code(code)

    def put_cbpcy(self, writer, picture, fault):
        coded = [int(self.random.random() < 0.5) for block in range(6)]
        if fault:
            coded[0] = 1
        pattern = sum(bit << (5 - block) for block, bit in enumerate(coded))
        writer.put_code(tables.CBPCY_P[picture["cbptab"]].encode(pattern))
        return coded

    # Transform type choices, which the table sweep steps through in turn
    def pick_ttmbf(self):
        return self.random.getrandbits(1)

    def pick_ttfrm(self):
        return self.random.getrandbits(2)

    def pick_transform(self, name, number, table):
        return self.random.choice(list(table.by_value))

    def pick_halves(self):
        return self.random.choice([3, 3, 1, 2])

    def pick_subblocks(self, number):
        return self.random.randrange(1, 16)

    def inter_blocks(self, writer, picture, state, coded, fault):
        transform = dict(first=True, level=True,
                         table=tables.transform_table(self.pquant()),
                         frame=bool(picture["ttmbf"]))
        if transform["frame"]:
            transform["kind"], transform["halves"] = \
                tables.TTFRM_TYPES[picture["ttfrm"]]
        else:
            table = tables.TTMB[transform["table"]]
            value = self.pick_transform("ttmb", transform["table"], table)
            if fault and fault.kind == "subblock_run":
                kind = tables.TRANSFORM_TYPES[[0, 3, 6, 7][fault.value]]
                value = kind + (False,)
            writer.put_code(table.encode(value))
            transform["kind"], transform["halves"], transform["level"] = value
        for block in range(6):
            if coded[block]:
                self.inter_block(writer, picture, state, transform,
                                 fault if block == 0 else None)

    def inter_block(self, writer, picture, state, transform, fault):
        rand = self.random
        number = transform["table"]
        kind, halves = transform["kind"], transform["halves"]
        first = transform["first"]
        transform["first"] = False
        if not transform["frame"] and not first and not transform["level"]:
            table = tables.TTBLK[number]
            kind, halves = self.pick_transform("ttblk", number, table)
            writer.put_code(table.encode((kind, halves)))
        if kind in ("8x4", "4x8") and (transform["frame"] or (
                transform["level"] and not first)):
            halves = self.pick_halves()
            writer.put_code(tables.SUBBLKPAT_HALVES.encode(halves))
        if kind == "4x4":
            subblocks = self.pick_subblocks(number)
            if fault:
                subblocks |= 8
            writer.put_code(tables.SUBBLKPAT[number].encode(subblocks))
            present = [(subblocks >> (3 - part)) & 1 for part in range(4)]
        elif kind == "8x8":
            present = [1]
        else:
            if fault:
                halves |= 2
            present = [(halves >> 1) & 1, halves & 1]
        index = self.inter_set(picture)
        limit = tables.SUBBLOCK_LIMITS[kind]
        for part in present:
            if not part:
                continue
            if fault:
                self.subblock_fault(writer, index, limit, state)
                fault = None
                continue
            self.coefficients(writer, picture, False, state, None,
                              index=index, start=0, limit=limit,
                              mean=self.config.pb_coefficients)

    def subblock_fault(self, writer, index, limit, state):
        """A coefficient at position 0, then a mode 3 run to limit + 1."""
        table = tables.AC_TABLES[index]
        writer.put_code(table.encode((0, 0, 1)) + "0")
        self.put_mode3(writer, table.encode("escape"), 1, limit, 1, state)

    def intra_block(self, writer, picture, state, block, coded, mquant,
                    fault):
        chroma = block >= 4
        self.dc(writer, picture, chroma, mquant)
        if not coded:
            return
        index = self.inter_set(picture) if chroma else [
            tables.HIGH_RATE_INTRA if self.config.pqindex <= 8
            else tables.LOW_MOTION_INTRA, tables.HIGH_MOTION_INTRA,
            tables.MID_RATE_INTRA][picture["transacfrm"]]
        self.coefficients(writer, picture, chroma, state, fault, index=index)

    def inter_set(self, picture):
        return [tables.HIGH_RATE_INTER if self.config.pqindex <= 8
                else tables.LOW_MOTION_INTER, tables.HIGH_MOTION_INTER,
                tables.MID_RATE_INTER][picture["transacfrm"]]

    def mquant(self, writer, picture, state, fault=None):
        pquant = self.pquant()
        if not picture["dquantfrm"]:
            return pquant
        if picture["dqprofile"] == "all":
            if picture["bilevel"]:
                alternate = self.random.getrandbits(1)
                writer.put_field(alternate, 1)
                return picture["altpquant"] if alternate else pquant
            if fault and fault.kind == "absmq_zero":
                writer.put_field(7, 3)
                writer.put(0, 5)
                return pquant
            if self.random.random() < 0.3 or pquant > 24:
                mquant = self.random.randrange(1, 32)
                writer.put_field(7, 3)
                writer.put(mquant, 5)
                return mquant
            difference = self.random.randrange(7)
            writer.put_field(difference, 3)
            return pquant + difference
        edges = picture["edges"]
        row, column = state["row"], state["column"]
        on_edge = ((edges & 1 and column == 0) or (edges & 2 and row == 0)
                   or (edges & 4 and column == self.config.mb_width() - 1)
                   or (edges & 8 and row == picture["height"] - 1))
        return picture["altpquant"] if on_edge else pquant

    def dc(self, writer, picture, chroma, pquant):
        high = picture["transdctab"]
        table = {(0, 0): tables.DC_LUMA_LOW, (1, 0): tables.DC_CHROMA_LOW,
                 (0, 1): tables.DC_LUMA_HIGH,
                 (1, 1): tables.DC_CHROMA_HIGH}[(int(chroma), high)]
        extra = {1: 2, 2: 1}.get(pquant, 0)
        self.blocks += 1
        if self.random.random() < 0.01:
            writer.put_code(table.encode(tables.DC_ESCAPE)
                            + format(self.random.randrange(1, 256), "0{}b"
                                     .format(8 + extra)) + "0")
            self.nonzero_dc += 1
            return
        magnitude = min(int(self.random.expovariate(0.25)), 40)
        if self.config.dc_nonzero:
            magnitude = max(1, magnitude)
        if magnitude:
            self.nonzero_dc += 1
        code = table.encode(magnitude)
        if magnitude:
            if extra:
                code += format(self.random.getrandbits(extra),
                               "0{}b".format(extra))
            code += str(self.random.getrandbits(1))
        writer.put_code(code)

    def coding_set(self, picture, chroma):
        pqindex = self.config.pqindex
        if chroma:
            choice = picture["transacfrm"]
            return [tables.HIGH_RATE_INTER if pqindex <= 8
                    else tables.LOW_MOTION_INTER,
                    tables.HIGH_MOTION_INTER, tables.MID_RATE_INTER][choice]
        choice = picture["transacfrm2"]
        return [tables.HIGH_RATE_INTRA if pqindex <= 8
                else tables.LOW_MOTION_INTRA,
                tables.HIGH_MOTION_INTRA, tables.MID_RATE_INTRA][choice]

    def coefficients(self, writer, picture, chroma, state, fault, index=None,
                     start=1, limit=63, mean=None):
        if index is None:
            index = self.coding_set(picture, chroma)
        table = tables.AC_TABLES[index]
        count = max(1, int(self.random.expovariate(
            1 / (mean or self.config.coefficients))))
        position = start
        for number in range(count):
            last = 1 if number == count - 1 else 0
            run = min(int(self.random.expovariate(0.7)), 20)
            level = 1 + int(self.random.expovariate(1.0))
            if self.random.random() < self.config.escape_share:
                level = self.random.randrange(20, 200)
            run = min(run, limit - position)
            if position + run == limit:
                last = 1
            if fault and number == 0:
                self.coefficient_fault(writer, table, state, fault)
                return
            if self.config.escape_modes and (
                    number == 0 or self.random.random() <
                    self.config.escape_share):
                if position == limit:
                    last = 1
                run = self.forced_escape(writer, index, table, last,
                                         position, limit, state)
                position += run + 1
                if last:
                    return
                continue
            self.put_coefficient(writer, index, table, last, run, level,
                                 state)
            position += run + 1
            if last:
                return

    def coefficient_fault(self, writer, table, state, fault):
        escape = table.encode("escape")
        if fault.kind == "escape_twice":
            writer.put_code(escape + "1" + escape)
            return
        run, level = (63, 1) if fault.kind == "run" else (0, 0)
        if fault.kind == "truncate":
            run, level = 0, 100
        self.put_mode3(writer, escape, 1, run, level, state)

    def put_coefficient(self, writer, index, table, last, run, level, state):
        sign = str(self.random.getrandbits(1))
        if table.has((last, run, level)):
            writer.put_code(table.encode((last, run, level)) + sign)
            return
        escape = table.encode("escape")
        offset = tables.max_level(index, last, run)
        if offset and table.has((last, run, level - offset)):
            writer.put_code(escape + "1" + table.encode(
                (last, run, level - offset)) + sign)
            writer.escapes += 1
            self.escape_counts[1] += 1
            return
        longest = tables.max_run(index, last, level)
        if longest >= 0 and table.has((last, run - longest - 1, level)):
            writer.put_code(escape + "01" + table.encode(
                (last, run - longest - 1, level)) + sign)
            writer.escapes += 1
            self.escape_counts[2] += 1
            return
        self.put_mode3(writer, escape, last, run, level, state)

    def forced_escape(self, writer, index, table, last, position, limit,
                      state):
        """Write an escape of the next mode of escape_modes, and return its
        run. A mode whose run does not fit before limit gives way to mode
        3."""
        modes = self.config.escape_modes
        mode = modes[self.escape_turn % len(modes)]
        self.escape_turn += 1
        room = limit - position - (0 if last else 1)
        run = level = None
        if mode == 1:
            runs = [run for run in range(min(3, room + 1))
                    if tables.max_level(index, last, run)]
            if runs:
                run = self.random.choice(runs)
                offset = tables.max_level(index, last, run)
                level = offset + self.random.randint(1, offset)
        elif mode == 2:
            longest = tables.max_run(index, last, 1)
            if 0 <= longest and longest + 1 <= room:
                run = longest + 1 + self.random.randrange(
                    min(2, longest + 1, room - longest))
                level = 1
        if run is None:
            mode = 3
            run = self.random.randrange(min(4, room + 1))
            offset = tables.max_level(index, last, run)
            level = self.random.randrange(max(2 * offset + 1, 100), 256)
        before = dict(self.escape_counts)
        self.put_coefficient(writer, index, table, last, run, level, state)
        if self.escape_counts[mode] != before[mode] + 1:
            raise ValueError("escape of mode {} for run {} level {} came "
                             "out in another mode".format(mode, run, level))
        return run

    def put_mode3(self, writer, escape, last, run, level, state):
        code = escape + "00" + str(last)
        if state["first_escape"]:
            state["first_escape"] = False
            conservative = self.pquant() < 8 or state["dquantfrm"]
            code += "00000" if conservative else "000000"
            code += "11"
        code += format(run & 63, "06b") + str(self.random.getrandbits(1))
        code += format(level & 0xFF, "08b")
        writer.put_code(code)
        writer.escapes += 1
        self.escape_counts[3] += 1

    # Units

    def picture(self, kind, fault=None):
        """Units of one frame, or of one field pair."""
        config = self.config
        fault = fault if fault and fault.picture == self.picture_index \
            else None
        height = config.mb_height()
        if config.field_pictures:
            height = (height + 1) // 2
        picture = dict(height=height, kind=kind, second=False)
        units = []
        writer = BitWriter()
        self.frame_header(writer, kind, picture, fault)
        kinds = kind if config.field_pictures else (kind,)
        first_type = kinds[0]
        if first_type == "skipped" or (fault and fault.kind in (
                "pqindex_zero", "bitplane_cut", "bitplane_code")):
            writer.align_one_zero()
            units.append(Unit(FRAME, self.finish(writer), "frame"))
            self.picture_index += 1
            return units
        units += self.slices(FRAME, writer, picture, fault, 0)
        if config.field_pictures:
            writer = BitWriter()
            second = dict(height=height, kind=kind, second=True)
            self.field_part(writer, kinds[1], second)
            units += self.slices(FIELD, writer, second, None, 0)
        self.picture_index += 1
        return units

    def finish(self, writer):
        self.codes += writer.codes
        self.code_bits += writer.code_bits
        self.escapes += writer.escapes
        return escape_payload(writer.to_bytes())

    def slices(self, code, writer, picture, fault, first_slice):
        """The unit that holds the header and every slice of a picture."""
        config = self.config
        units = []
        row = 0
        number = 0
        while row < picture["height"]:
            rows = min(config.rows_per_slice, picture["height"] - row)
            slice_fault = fault if fault and fault.slice == number else None
            if number:
                writer = BitWriter()
                address = row
                if slice_fault and slice_fault.kind == "slice_address":
                    address = slice_fault.value
                writer.put_field(address, 9)
                repeat = config.repeat_header and number == 1
                writer.put(1 if repeat else 0, 1)
                if repeat:
                    # The repeated header's part holds from this slice on
                    previous = picture
                    picture = dict(height=picture["height"],
                                   kind=picture["kind"],
                                   second=picture["second"])
                    header_fault = None
                    if slice_fault and \
                            slice_fault.kind == "repeat_reserved_ptype":
                        header_fault = Vc1Fault("reserved_ptype")
                        slice_fault = None
                    self.frame_header(writer, picture["kind"], picture,
                                      header_fault, second=picture["second"])
                    if header_fault:
                        picture["type"] = "skipped"
            self.slice_data(writer, picture, rows, slice_fault, row)
            if picture["type"] == "skipped" and number:
                picture = previous
            if slice_fault and slice_fault.kind == "truncate":
                writer.align_zero()
                payload = writer.to_bytes()
                units.append(Unit(code if not number else SLICE,
                                  escape_payload(payload[:-2]), "slice"))
            else:
                writer.align_one_zero()
                units.append(Unit(code if not number else SLICE,
                                  self.finish(writer), "slice"))
            row += rows
            number += 1
        return units

    def user_data(self):
        payload = bytes(self.random.randrange(0x20, 0x7F) for _ in range(10))
        return Unit(USER_DATA_FRAME, payload + b"\x80", "user data")

    def stream(self, pictures, fault=None, end=True, kinds=None):
        """Sequence header, entry point and pictures in the GOP pattern."""
        config = self.config
        units = [self.sequence_header(), self.entry_point()]
        for number in range(pictures):
            if kinds:
                kind = kinds[number % len(kinds)]
            else:
                letter = config.gop[number % len(config.gop)]
                kind = {"I": "I", "P": "P", "B": "B", "S": "skipped",
                        "X": "BI"}[letter]
                if config.field_pictures:
                    kind = {"I": ("I", "I"), "P": ("P", "P"),
                            "B": ("I", "P")}.get(letter, ("I", "P"))
            if number and number % len(config.gop) == 0:
                units.append(self.entry_point())
            units += self.picture(kind, fault)
        if end:
            units.append(Unit(END_OF_SEQUENCE, b"", "end of sequence"))
        return units
