"""MPEG-2 video stream writer"""

import random
from dataclasses import dataclass, field

from model import mpeg2_tables as tables
from model.bitstream import BitWriter
from model.units import Unit

SEQUENCE_HEADER = 0xB3
EXTENSION = 0xB5
GROUP = 0xB8
PICTURE = 0x00
SEQUENCE_END = 0xB7
USER_DATA = 0xB2

FRAME = 3
TOP_FIELD = 1
BOTTOM_FIELD = 2

# Macroblock kinds and skip runs that a sweep steps through
SWEEP_KINDS = {
    1: ["intra", "intra_quant"],
    2: ["forward_coded", "nomc_coded", "forward", "forward_coded_quant",
        "nomc_coded_quant", "intra", "intra_quant"],
    3: ["interpolated_coded", "interpolated", "forward_coded", "forward",
        "backward_coded", "backward", "interpolated_coded_quant",
        "forward_coded_quant", "backward_coded_quant", "intra",
        "intra_quant"],
}
SWEEP_SKIPS = list(range(33)) + [33, 34, 41]
SWEEP_MOTION = list(range(-16, 17))

MACROBLOCK_FAULTS = ("vlc", "run", "level", "motion_vector", "dc_size",
                     "cbp_zero", "quant_zero", "motion_type", "truncate",
                     "address_beyond", "skip_in_intra")


@dataclass
class Mpeg2Config:
    width: int = 176
    height: int = 64
    chroma_format: int = 1
    progressive_sequence: int = 1
    frame_rate_code: int = 3
    aspect_ratio: int = 2
    bit_rate: int = 200000
    profile_level: int = 0x48
    slices_per_row: int = 1
    gop: str = "IPBB"
    field_pictures: bool = False
    frame_pred_frame_dct: int = 1
    concealment_motion_vectors: int = 0
    intra_dc_precision: int = 0
    intra_vlc_format: int = 0
    q_scale_type: int = 0
    alternate_scan: int = 0
    f_code: int = 3
    quantiser: int = 8
    coefficients_intra: float = 7.0
    coefficients_inter: float = 3.0
    escape_share: float = 0.02
    load_matrices: bool = False
    stuffing_bytes: int = 0
    user_data: bool = False
    sweep: bool = False
    overflow: bool = False

    def mb_width(self):
        return (self.width + 15) // 16

    def mb_height(self):
        if self.progressive_sequence:
            return (self.height + 15) // 16
        return 2 * ((self.height + 31) // 32)


@dataclass
class Fault:
    """A fault placed by the writer at a picture, slice and macroblock."""
    kind: str
    picture: int = 0
    slice: int = 0
    macroblock: int = 0
    value: int = 0
    extra: dict = field(default_factory=dict)


class Mpeg2Writer:
    def __init__(self, config, seed):
        self.config = config
        self.random = random.Random(seed)
        self.codes = 0
        self.code_bits = 0
        self.escapes = 0
        # Start the pattern sweep at a place of the seed's own, so that
        # streams with few coded macroblocks cover different patterns
        self.positions = {"cbp": seed * 17}
        self.skips_left = []
        self.overflow_pending = False
        self.picture_index = 0
        self.temporal_reference = 0

    # Headers

    def cycle(self, name, values, advance=True):
        """Step through values in order, one call after another."""
        position = self.positions.get(name, 0)
        if advance:
            self.positions[name] = position + 1
        return values[position % len(values)]

    def sequence_header(self, overrides=None):
        values = dict(
            horizontal=self.config.width & 0xFFF,
            vertical=self.config.height & 0xFFF,
            aspect=self.config.aspect_ratio,
            frame_rate=self.config.frame_rate_code,
            marker=1,
        )
        values.update(overrides or {})
        writer = BitWriter()
        writer.put(values["horizontal"], 12)
        writer.put(values["vertical"], 12)
        writer.put(values["aspect"], 4)
        writer.put(values["frame_rate"], 4)
        writer.put(self.config.bit_rate // 400 & 0x3FFFF, 18)
        writer.put(values["marker"], 1)
        writer.put(112, 10)
        writer.put(0, 1)
        if self.config.load_matrices:
            writer.put(1, 1)
            for index in range(64):
                writer.put(8 + index % 24, 8)
            writer.put(1, 1)
            for index in range(64):
                writer.put(16, 8)
        else:
            writer.put(0, 2)
        return Unit(SEQUENCE_HEADER, writer.to_bytes(), "sequence header")

    def sequence_extension(self, overrides=None):
        values = dict(identifier=1, chroma=self.config.chroma_format,
                      marker=1)
        values.update(overrides or {})
        writer = BitWriter()
        writer.put(values["identifier"], 4)
        writer.put(self.config.profile_level, 8)
        writer.put(self.config.progressive_sequence, 1)
        writer.put(values["chroma"], 2)
        writer.put(0, 2)
        writer.put(0, 2)
        writer.put(0, 12)
        writer.put(values["marker"], 1)
        writer.put(0, 8)
        writer.put(0, 1)
        writer.put(0, 2)
        writer.put(0, 5)
        return Unit(EXTENSION, writer.to_bytes(), "sequence extension")

    def sequence_display_extension(self):
        writer = BitWriter()
        writer.put(2, 4)
        writer.put(5, 3)
        writer.put(1, 1)
        writer.put(1, 8)
        writer.put(1, 8)
        writer.put(1, 8)
        writer.put(self.config.width, 14)
        writer.put(1, 1)
        writer.put(self.config.height, 14)
        return Unit(EXTENSION, writer.to_bytes(), "sequence display extension")

    def group(self, overrides=None):
        values = dict(marker=1)
        values.update(overrides or {})
        writer = BitWriter()
        writer.put(0, 1)
        writer.put(0, 5)
        writer.put(0, 6)
        writer.put(values["marker"], 1)
        writer.put(0, 6)
        writer.put(0, 6)
        writer.put(1, 1)
        writer.put(0, 1)
        return Unit(GROUP, writer.to_bytes(), "group of pictures")

    def user_data(self, length=12):
        payload = bytes(self.random.randrange(0x20, 0x7F) for _ in range(length))
        return Unit(USER_DATA, payload, "user data")

    def picture_header(self, coding_type, overrides=None):
        values = dict(coding_type=coding_type)
        values.update(overrides or {})
        writer = BitWriter()
        writer.put(self.temporal_reference & 0x3FF, 10)
        writer.put(values["coding_type"], 3)
        writer.put(0xFFFF, 16)
        if coding_type in (2, 3):
            writer.put(0, 1)
            writer.put(7, 3)
        if coding_type == 3:
            writer.put(0, 1)
            writer.put(7, 3)
        writer.put(0, 1)
        return Unit(PICTURE, writer.to_bytes(), "picture header")

    def picture_coding_extension(self, picture, overrides=None):
        values = dict(structure=picture["structure"], identifier=8,
                      f_code=picture["f_code"])
        values.update(overrides or {})
        writer = BitWriter()
        writer.put(values["identifier"], 4)
        for code in values["f_code"]:
            writer.put(code, 4)
        writer.put(self.config.intra_dc_precision, 2)
        writer.put(values["structure"], 2)
        writer.put(1, 1)
        writer.put(picture["frame_pred_frame_dct"], 1)
        writer.put(self.config.concealment_motion_vectors, 1)
        writer.put(self.config.q_scale_type, 1)
        writer.put(self.config.intra_vlc_format, 1)
        writer.put(self.config.alternate_scan, 1)
        writer.put(0, 1)
        writer.put(1 if self.config.chroma_format == 1 else 0, 1)
        writer.put(self.config.progressive_sequence, 1)
        writer.put(0, 1)
        return Unit(EXTENSION, writer.to_bytes(), "picture coding extension")

    # Pictures

    def picture(self, coding_type, structure=FRAME, fault=None):
        """Return the units of one picture: header, extension and slices."""
        config = self.config
        f_code = [15, 15, 15, 15]
        if coding_type in (2, 3):
            f_code[0] = f_code[1] = config.f_code
        if coding_type == 3:
            f_code[2] = f_code[3] = config.f_code
        if coding_type == 1 and config.concealment_motion_vectors:
            f_code[0] = f_code[1] = config.f_code
        picture = dict(
            coding_type=coding_type,
            structure=structure,
            f_code=f_code,
            frame_pred_frame_dct=(config.frame_pred_frame_dct
                                  if structure == FRAME else 0),
            rows=config.mb_height() // (1 if structure == FRAME else 2),
            dual_prime=(coding_type == 2 and "B" not in config.gop),
        )
        fault = fault if fault and fault.picture == self.picture_index else None
        units = []
        header_overrides = fault.extra.get("picture_header") if fault else None
        units.append(self.picture_header(coding_type, header_overrides))
        if not (fault and fault.kind == "no_picture_extension"):
            extension_overrides = (fault.extra.get("picture_extension")
                                   if fault else None)
            units.append(self.picture_coding_extension(picture,
                                                       extension_overrides))
        if config.user_data and coding_type == 1:
            units.append(self.user_data())
        slice_index = 0
        for row in range(picture["rows"]):
            for first, count in self.row_slices():
                slice_fault = None
                if fault and fault.slice == slice_index:
                    slice_fault = fault
                units.append(self.slice(picture, row, first, count,
                                        slice_fault))
                slice_index += 1
        if fault and fault.kind in MACROBLOCK_FAULTS \
                and not fault.extra.get("placed"):
            raise ValueError("fault {} has no macroblock to land on".format(
                fault.kind))
        self.picture_index += 1
        self.temporal_reference += 1
        return units

    def row_slices(self):
        width = self.config.mb_width()
        parts = max(1, min(self.config.slices_per_row, width))
        cuts = sorted(self.random.sample(range(1, width), parts - 1))
        starts = [0] + cuts
        ends = cuts + [width]
        return [(start, end - start) for start, end in zip(starts, ends)]

    # Slice and macroblock layer

    def slice(self, picture, row, first, count, fault=None):
        config = self.config
        writer = BitWriter()
        quantiser = config.quantiser
        if fault and fault.kind == "slice_quant_zero":
            quantiser = 0
        tall = config.height > 2800
        if tall:
            writer.put_field(row >> 7, 3)
        writer.put_field(quantiser, 5)
        if self.random.random() < 0.1:
            writer.put(1, 1)
            writer.put(0, 1)
            writer.put(0, 7)
            if self.random.random() < 0.5:
                writer.put(1, 1)
                writer.put(self.random.getrandbits(8), 8)
        writer.put(0, 1)
        plan = self.macroblock_plan(picture, count)
        increment = first + 1
        state = dict(pmv_reset=True)
        for index, kind in enumerate(plan):
            mb_fault = None
            if fault and fault.macroblock == index \
                    and fault.kind in MACROBLOCK_FAULTS:
                mb_fault = fault
                kind = self.fault_kind(picture["coding_type"], fault.kind,
                                       kind)
            if kind == "skip":
                increment += 1
                continue
            if mb_fault:
                mb_fault.extra["placed"] = True
            if mb_fault and mb_fault.kind == "address_beyond":
                increment = config.mb_width()
            if mb_fault and mb_fault.kind == "skip_in_intra":
                increment = 2
            self.macroblock(writer, picture, increment, kind, state, mb_fault)
            if mb_fault and mb_fault.kind == "truncate":
                # End the unit on a byte boundary inside the escape
                start = mb_fault.extra["escape_at"]
                writer.bits = writer.bits[:((start + 6) // 8 + 1) * 8]
                break
            if mb_fault and mb_fault.kind != "skip_in_intra":
                # Leave the rest of the slice out after the fault
                break
            increment = 1
        if fault and fault.kind == "trailing":
            # Stray bit after the 23 zeros that end the macroblocks, placed
            # at a byte's top bit so that it cannot form a start code
            writer.put(0, 23)
            writer.align_zero()
            writer.put(0x80, 8)
        writer.align_zero()
        self.codes += writer.codes
        self.code_bits += writer.code_bits
        self.escapes += writer.escapes
        payload = writer.to_bytes() + bytes(self.config.stuffing_bytes)
        slice_code = (row & 0x7F) + 1 if tall else row + 1
        if fault and fault.kind == "slice_position":
            slice_code = fault.value
        return Unit(slice_code, payload, "slice")

    def fault_kind(self, coding_type, fault_kind, kind):
        if fault_kind in ("run", "level", "dc_size", "truncate"):
            return "intra"
        if fault_kind == "quant_zero":
            return {1: "intra_quant", 2: "forward_coded_quant",
                    3: "interpolated_coded_quant"}[coding_type]
        if fault_kind in ("motion_vector", "cbp_zero", "motion_type"):
            return "forward_coded"
        if kind == "skip":
            return "intra" if coding_type == 1 else "forward_coded"
        return kind

    def macroblock_plan(self, picture, count):
        """Choose the macroblock kinds of one slice."""
        coding_type = picture["coding_type"]
        if self.config.sweep:
            return self.sweep_plan(coding_type, count)
        plan = []
        for index in range(count):
            edge = index in (0, count - 1)
            draw = self.random.random()
            if coding_type == 1:
                kind = "intra_quant" if draw < 0.05 else "intra"
            elif coding_type == 2:
                if draw < 0.18 and not edge:
                    kind = "skip"
                elif draw < 0.55:
                    kind = "forward_coded"
                elif draw < 0.65:
                    kind = "nomc_coded"
                elif draw < 0.82:
                    kind = "forward"
                elif draw < 0.90:
                    kind = "forward_coded_quant"
                elif draw < 0.94:
                    kind = "nomc_coded_quant"
                elif draw < 0.98:
                    kind = "intra"
                else:
                    kind = "intra_quant"
            else:
                after_intra = plan and plan[-1].startswith("intra")
                if draw < 0.22 and not edge and not after_intra:
                    kind = "skip"
                elif draw < 0.45:
                    kind = "interpolated_coded"
                elif draw < 0.55:
                    kind = "interpolated"
                elif draw < 0.65:
                    kind = "forward_coded"
                elif draw < 0.70:
                    kind = "forward"
                elif draw < 0.80:
                    kind = "backward_coded"
                elif draw < 0.85:
                    kind = "backward"
                elif draw < 0.90:
                    kind = "interpolated_coded_quant"
                elif draw < 0.93:
                    kind = "forward_coded_quant"
                elif draw < 0.96:
                    kind = "backward_coded_quant"
                else:
                    kind = "intra"
            plan.append(kind)
        return plan

    def sweep_plan(self, coding_type, count):
        """Every macroblock kind in turn, with skip runs of every length
        between them, so that each address increment code appears. The
        longest run still to place that fits comes first."""
        plan = []
        while len(plan) < count:
            kind = self.cycle(("kind", coding_type), SWEEP_KINDS[coding_type])
            plan.append(kind)
            room = count - 1 - len(plan)
            if coding_type == 1 or room <= 0:
                continue
            if coding_type == 3 and kind.startswith("intra"):
                continue
            if not self.skips_left:
                self.skips_left = list(SWEEP_SKIPS)
            fitting = [run for run in self.skips_left if run <= room]
            if fitting:
                self.skips_left.remove(max(fitting))
                plan += ["skip"] * max(fitting)
        return plan

    def macroblock_flags(self, coding_type, kind):
        flags = {
            "intra": tables.INTRA,
            "intra_quant": tables.INTRA | tables.QUANT,
            "forward_coded": tables.FORWARD | tables.PATTERN,
            "forward_coded_quant": (tables.FORWARD | tables.PATTERN
                                    | tables.QUANT),
            "forward": tables.FORWARD,
            "nomc_coded": tables.PATTERN,
            "nomc_coded_quant": tables.PATTERN | tables.QUANT,
            "backward_coded": tables.BACKWARD | tables.PATTERN,
            "backward_coded_quant": (tables.BACKWARD | tables.PATTERN
                                     | tables.QUANT),
            "backward": tables.BACKWARD,
            "interpolated": tables.FORWARD | tables.BACKWARD,
            "interpolated_coded": (tables.FORWARD | tables.BACKWARD
                                   | tables.PATTERN),
            "interpolated_coded_quant": (tables.FORWARD | tables.BACKWARD
                                         | tables.PATTERN | tables.QUANT),
        }[kind]
        table = {1: tables.MACROBLOCK_TYPE_I, 2: tables.MACROBLOCK_TYPE_P,
                 3: tables.MACROBLOCK_TYPE_B}[coding_type]
        return flags, table.encode(flags)

    def choose(self, name, values):
        """A random value, or the next one in turn in a sweep."""
        if self.config.sweep:
            return self.cycle(name, sorted(set(values)))
        return self.random.choice(values)

    def put_increment(self, writer, increment):
        while increment > 33:
            writer.put_code(tables.ADDRESS_INCREMENT.encode("escape"))
            increment -= 33
        writer.put_code(tables.ADDRESS_INCREMENT.encode(increment))

    def macroblock(self, writer, picture, increment, kind, state, fault):
        config = self.config
        self.overflow_pending = True
        structure = picture["structure"]
        self.put_increment(writer, increment)
        flags, type_code = self.macroblock_flags(picture["coding_type"], kind)
        if fault and fault.kind == "vlc":
            # P and B tables have no code of six zeros
            writer.put_code("000000" if picture["coding_type"] != 1 else "00")
            writer.put(0, 24)
            return
        writer.put_code(type_code)
        intra = flags & tables.INTRA
        motion = flags & (tables.FORWARD | tables.BACKWARD)
        motion_count, field_format, dual_prime = 1, False, False
        if motion:
            if structure == FRAME and not picture["frame_pred_frame_dct"]:
                choices = [1, 2, 2, 2]
                if picture["dual_prime"] and not flags & tables.BACKWARD \
                        and flags & tables.FORWARD:
                    choices.append(3)
                motion_type = self.choose(("frame motion", len(choices)),
                                          choices)
                if fault and fault.kind == "motion_type":
                    motion_type = 0
                writer.put_field(motion_type, 2)
                if motion_type == 0:
                    return
                motion_count = 2 if motion_type == 1 else 1
                field_format = motion_type != 2
                dual_prime = motion_type == 3
            elif structure != FRAME:
                choices = [1, 1, 1, 2]
                if picture["dual_prime"] and not flags & tables.BACKWARD:
                    choices.append(3)
                motion_type = self.choose(("field motion", len(choices)),
                                          choices)
                if fault and fault.kind == "motion_type":
                    motion_type = 0
                writer.put_field(motion_type, 2)
                if motion_type == 0:
                    return
                motion_count = 2 if motion_type == 2 else 1
                field_format = True
                dual_prime = motion_type == 3
        if structure == FRAME and not picture["frame_pred_frame_dct"] \
                and (intra or flags & tables.PATTERN):
            writer.put_field(self.random.getrandbits(1), 1)
        if flags & tables.QUANT:
            value = self.random.randrange(1, 32)
            if fault and fault.kind == "quant_zero":
                value = 0
            writer.put_field(value, 5)
            if value == 0:
                return
        concealment = intra and config.concealment_motion_vectors
        first_vector = True
        for direction, flag in ((0, tables.FORWARD), (1, tables.BACKWARD)):
            if flags & flag or (direction == 0 and concealment):
                vector_field_format = field_format or (
                    concealment and structure != FRAME)
                count = 1 if concealment else motion_count
                for vector in range(count):
                    if vector_field_format and not dual_prime:
                        writer.put_field(self.random.getrandbits(1), 1)
                    for axis in range(2):
                        f_code = picture["f_code"][direction * 2 + axis]
                        inject = (fault and fault.kind == "motion_vector"
                                  and first_vector and axis == 0)
                        self.motion_code(writer, f_code, inject)
                        if dual_prime:
                            writer.put_code(tables.DMVECTOR.encode(
                                self.random.choice([0, 0, 1, -1])))
                    first_vector = False
                    if fault and fault.kind == "motion_vector":
                        return
        if concealment:
            writer.put(1, 1)
        blocks = {1: 6, 2: 8, 3: 12}[config.chroma_format]
        if intra:
            pattern = (1 << blocks) - 1
        elif flags & tables.PATTERN:
            pattern = self.pattern(blocks)
            cbp = pattern >> (blocks - 6)
            if fault and fault.kind == "cbp_zero":
                cbp = 0
                writer.put_code(tables.CODED_BLOCK_PATTERN.encode(0))
                return
            writer.put_code(tables.CODED_BLOCK_PATTERN.encode(cbp))
            if config.chroma_format == 2:
                writer.put_field(pattern & 3, 2)
            elif config.chroma_format == 3:
                writer.put_field(pattern & 63, 6)
        else:
            pattern = 0
        for block in range(blocks):
            if pattern >> (blocks - 1 - block) & 1:
                block_fault = fault if block == 0 else None
                self.block(writer, intra, block >= 4, block_fault)
                if block_fault:
                    return

    def pattern(self, blocks):
        if self.config.sweep:
            cbp = self.cycle("cbp", list(range(1, 64)))
            extra = self.random.getrandbits(blocks - 6) if blocks > 6 else 0
            return cbp << (blocks - 6) | extra
        while True:
            pattern = 0
            for block in range(blocks):
                chance = 0.55 if block < 4 else 0.3
                if self.random.random() < chance:
                    pattern |= 1 << (blocks - 1 - block)
            if pattern >> (blocks - 6):
                return pattern

    def motion_code(self, writer, f_code, inject=False):
        size = f_code - 1
        scale = 1 << size
        if inject:
            # Differential of 16 x f, one past the largest allowed
            writer.put_code(tables.MOTION_CODE.encode(16))
            if size:
                writer.put_field(scale - 1, size)
            return
        if self.config.sweep:
            code = self.cycle("motion", SWEEP_MOTION)
        else:
            magnitude = min(16, int(self.random.expovariate(0.45)))
            code = magnitude if self.random.random() < 0.5 else -magnitude
        writer.put_code(tables.MOTION_CODE.encode(code))
        if size and code:
            residual = self.random.randrange(scale)
            if code == 16:
                residual = min(residual, scale - 2)
            writer.put_field(residual, size)

    def block(self, writer, intra, chroma, fault):
        config = self.config
        table = tables.COEFFICIENTS_ZERO
        if intra:
            size = min(8 + config.intra_dc_precision,
                       max(0, int(self.random.gauss(4, 1.5))))
            if config.sweep:
                size = self.cycle(("dc size", chroma), list(range(
                    9 + config.intra_dc_precision)))
            if fault and fault.kind == "dc_size":
                size = 9 + config.intra_dc_precision
            size_table = tables.DC_SIZE_CHROMA if chroma else tables.DC_SIZE_LUMA
            code = size_table.encode(size)
            if size:
                code += format(self.random.getrandbits(size), "0{}b".format(size))
            writer.put_code(code)
            if fault and fault.kind == "dc_size":
                writer.put(0, 16)
                return
            if config.intra_vlc_format:
                table = tables.COEFFICIENTS_ONE
        if config.sweep and not fault:
            self.sweep_block(writer, table, intra)
            return
        mean = config.coefficients_intra if intra else config.coefficients_inter
        index = 1 if intra else 0
        first = not intra
        count = max(0 if intra else 1, int(self.random.expovariate(1 / mean)))
        injected = False
        for number in range(count):
            run = min(int(self.random.expovariate(0.7)), 40)
            level = 1 + int(self.random.expovariate(1.1))
            if self.random.random() < config.escape_share:
                level = self.random.randrange(41, 400)
            if index + run > 63:
                break
            sign = self.random.getrandbits(1)
            if fault and fault.kind == "truncate" and number == 0:
                fault.extra["escape_at"] = writer.position()
                self.put_escape(writer, run, 300)
                injected = True
                break
            if fault and fault.kind == "run" and number == 0:
                run = 63
                index = max(index, 1)
                self.put_escape(writer, run, 1)
                injected = True
                break
            if fault and fault.kind == "level" and number == 0:
                self.put_escape(writer, run, fault.value)
                injected = True
                break
            self.put_coefficient(writer, table, run, -level if sign else level,
                                 first)
            first = False
            index += run + 1
        if fault and fault.kind in ("run", "level", "truncate") \
                and not injected:
            if fault.kind == "truncate":
                fault.extra["escape_at"] = writer.position()
            self.put_escape(writer, 63 if fault.kind == "run" else 0,
                            fault.value if fault.kind == "level" else 300)
            injected = True
        if injected:
            writer.put_code("10")
            return
        writer.put_code("10" if table is tables.COEFFICIENTS_ZERO else "0110")

    def sweep_block(self, writer, table, intra):
        """Coefficients taken in turn from every entry of the table, with an
        escape now and then. The block ends with another entry placed so
        that it lands on position 63, where a decoder that takes a longer
        run for it reports RUN."""
        entries = sorted(value for value in table.by_value
                         if isinstance(value, tuple))
        name = ("coefficients", id(table))
        index = 1 if intra else 0
        first = not intra
        overflow = self.config.overflow and self.overflow_pending
        self.overflow_pending = False
        if self.config.overflow and not overflow:
            writer.put_code("10" if table is tables.COEFFICIENTS_ZERO
                            else "0110")
            return
        for number in range(0 if overflow else 6):
            run, level = self.cycle(name, entries, advance=False)
            if number % 7 == 6:
                run, level = self.random.randrange(8), self.random.randrange(
                    41, 2048)
            elif index + run > 63:
                break
            else:
                self.cycle(name, entries)
            if index + run > 63:
                break
            sign = self.random.getrandbits(1)
            self.put_coefficient(writer, table, run, -level if sign else level,
                                 first)
            first = False
            index += run + 1

        # Jump with an escape to the place that puts the last entry on 63,
        # or on 64 in the first block of a macroblock of an overflow sweep,
        # which then gives RUN while the other blocks are free of faults
        run, level = self.cycle(("last", id(table)), entries, advance=False)
        jump = 62 - run - index + int(overflow)
        if jump >= -1:
            self.cycle(("last", id(table)), entries)
            if jump >= 0:
                self.put_escape(writer, jump, 1 + self.random.randrange(40))
                first = False
            sign = self.random.getrandbits(1)
            self.put_coefficient(writer, table, run, -level if sign else level,
                                 first)
        writer.put_code("10" if table is tables.COEFFICIENTS_ZERO else "0110")

    def put_coefficient(self, writer, table, run, level, first):
        magnitude = abs(level)
        sign = "1" if level < 0 else "0"
        if first and run == 0 and magnitude == 1:
            writer.put_code("1" + sign)
        elif table.has((run, magnitude)):
            writer.put_code(table.encode((run, magnitude)) + sign)
        else:
            self.put_escape(writer, run, level)

    def put_escape(self, writer, run, level):
        writer.put_code(tables.ESCAPE_PREFIX + format(run, "06b")
                        + format(level & 0xFFF, "012b"))
        writer.escapes += 1

    # Stream

    def stream(self, pictures, fault=None, sequence_overrides=None,
               extension=True, end=True, group_every=None):
        """Write a sequence of pictures in the configured GOP pattern."""
        config = self.config
        units = [self.sequence_header(sequence_overrides)]
        if extension:
            units.append(self.sequence_extension())
            units.append(self.sequence_display_extension())
        if config.user_data:
            units.append(self.user_data())
        pattern = config.gop
        for number in range(pictures):
            position = number % len(pattern)
            if position == 0 and number and (group_every is None
                                             or number % group_every == 0):
                units.append(self.sequence_header())
                units.append(self.sequence_extension())
            if position == 0:
                units.append(self.group())
            coding_type = "IPB".index(pattern[position]) + 1
            if config.field_pictures:
                units += self.picture(coding_type, TOP_FIELD, fault)
                units += self.picture(coding_type, BOTTOM_FIELD, fault)
            else:
                units += self.picture(coding_type, FRAME, fault)
        if end:
            units.append(Unit(SEQUENCE_END, b"", "sequence end"))
        return units
