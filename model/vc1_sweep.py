"""VC-1 writer that steps through every code of the DC and AC tables"""

from model import vc1_tables as tables
from model.units import join
from model.vc1_writer import Vc1Config, Vc1Writer


class Vc1SweepWriter(Vc1Writer):
    """Takes DC differentials and AC coefficients from the tables in turn,
    so that a few pictures hold every code of every table they use."""

    def __init__(self, config, seed):
        super().__init__(config, seed)
        self.positions = {}

    def cycle(self, name, values, advance=True):
        position = self.positions.get(name, 0)
        if advance:
            self.positions[name] = position + 1
        return values[position % len(values)]

    def transform_tables(self, writer, picture, intra):
        transacfrm = self.cycle("transacfrm", [2, 0, 1])
        writer.put_code(tables.TRANSACFRM.encode(transacfrm))
        picture["transacfrm"] = transacfrm
        if intra:
            transacfrm2 = self.cycle("transacfrm2", [0, 2, 1])
            writer.put_code(tables.TRANSACFRM.encode(transacfrm2))
            picture["transacfrm2"] = transacfrm2
        transdctab = self.cycle("transdctab", [0, 1])
        writer.put(transdctab, 1)
        picture["transdctab"] = transdctab

    def pick_ttmbf(self):
        return self.cycle("ttmbf", [0, 0, 0, 1])

    def pick_ttfrm(self):
        return self.cycle("ttfrm", [0, 1, 2, 3])

    def pick_transform(self, name, number, table):
        return self.cycle((name, number), list(table.by_value))

    def pick_halves(self):
        return self.cycle("halves", [3, 1, 2])

    def pick_subblocks(self, number):
        return self.cycle(("subblkpat", number), list(range(1, 16)))

    def dc(self, writer, picture, chroma, pquant):
        high = picture["transdctab"]
        table = {(0, 0): tables.DC_LUMA_LOW, (1, 0): tables.DC_CHROMA_LOW,
                 (0, 1): tables.DC_LUMA_HIGH,
                 (1, 1): tables.DC_CHROMA_HIGH}[(int(chroma), high)]
        extra = {1: 2, 2: 1}.get(pquant, 0)
        magnitude = self.cycle(("dc", chroma, high),
                               list(range(tables.DC_ESCAPE + 1)))
        if magnitude == tables.DC_ESCAPE:
            writer.put_code(table.encode(tables.DC_ESCAPE)
                            + format(self.random.randrange(1, 256), "0{}b"
                                     .format(8 + extra)) + "0")
            return
        code = table.encode(magnitude)
        if magnitude:
            if extra:
                code += format(self.random.getrandbits(extra),
                               "0{}b".format(extra))
            code += str(self.random.getrandbits(1))
        writer.put_code(code)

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
            value = self.cycle("norm6", list(range(64)))
            writer.put_code(tables.NORM6.encode(value))
        for column in range(columns):
            self.skip_group(writer, height)
        if row_group:
            self.skip_group(writer, row_group)

    def coefficients(self, writer, picture, chroma, state, fault, index=None,
                     start=1, limit=63, mean=None):
        if fault:
            super().coefficients(writer, picture, chroma, state, fault,
                                 index=index, start=start, limit=limit,
                                 mean=mean)
            return
        if index is None:
            index = self.coding_set(picture, chroma)
        table = tables.AC_TABLES[index]
        entries = sorted(value for value in table.by_value
                         if isinstance(value, tuple))
        name = ("ac", index)
        closing = sorted(value for value in entries if value[0])
        position = start
        for number in range(12):
            last, run, level = self.cycle(name, entries, advance=False)

            # Leave room for the entry that closes the block
            room = limit - self.cycle(("last", index), closing,
                                      advance=False)[1]
            if number == 11 or position + run + 1 > room:
                self.close_block(writer, index, table, state, position,
                                 limit)
                return

            # Put escapes of modes 1, 2 and 3 between the table entries
            variant = self.cycle(("escape", index), [0, 0, 0, 1, 0, 2, 0, 3])
            if variant == 0:
                self.cycle(name, entries)
            elif variant == 1 and tables.max_level(index, last, run):
                level += tables.max_level(index, last, run)
            elif variant == 2 and tables.max_run(index, last, level) >= 0:
                longer = run + tables.max_run(index, last, level) + 1
                if position + longer + 1 <= room:
                    run = longer
            else:
                level = self.random.randrange(60, 200)
            self.put_coefficient(writer, index, table, last, run, level,
                                 state)
            position += run + 1
            if last:
                return

    def close_block(self, writer, index, table, state, position, limit):
        """End the block with a last entry that lands on the limit, after
        an escape that jumps to its place, so that a decoder that takes a
        longer run for the entry reports RUN."""
        entries = sorted(value for value in table.by_value
                         if isinstance(value, tuple) and value[0])
        name = ("last", index)
        last, run, level = self.cycle(name, entries, advance=False)
        jump = limit - run - position - 1
        if jump < -1:
            self.put_coefficient(writer, index, table, 1, 0, 1, state)
            return
        self.cycle(name, entries)
        if jump >= 0:
            self.put_mode3(writer, table.encode("escape"), 0, jump,
                           1 + self.random.randrange(30), state)
        self.put_coefficient(writer, index, table, last, run, level, state)


def sweep_writer(seed, **settings):
    return Vc1SweepWriter(Vc1Config(**settings), seed)


def sweep_streams(offset=0):
    """Streams that step through the VC-1 DC and AC tables in I and BI
    pictures, with every bitplane mode and the interlaced picture kinds."""
    seed = 401 + offset
    modes = ["colskip", "rowskip", "norm6", "diff6", "diff2", "norm2", "raw"]

    def wide(number, height=32):
        turn = 2 * number % len(modes)
        return dict(width=720, height=height, rows_per_slice=1,
                    bitplane_modes=modes[turn:] + modes[:turn])

    return [
        ("I and BI pictures, PQINDEX 6, overlap and DQUANT",
         join(sweep_writer(seed, gop="IIX", pqindex=6, overlap=1, dquant=1,
                           **wide(0)).stream(6))),
        ("I pictures, PQINDEX 12",
         join(sweep_writer(seed + 1, gop="IX", pqindex=12, **wide(1))
              .stream(6))),
        ("I pictures, PQINDEX 1 and 2",
         join(sweep_writer(seed + 2, gop="I", pqindex=1, **wide(2))
              .stream(2)
              + sweep_writer(seed + 3, gop="I", pqindex=2, **wide(3))
              .stream(2))),
        ("Interlaced frames with the FIELDTX bitplane",
         join(sweep_writer(seed + 4, gop="IPB", interlace=1,
                           interlaced_frames=True, **wide(4, 64))
              .stream(3))),
        ("Field pictures",
         join(sweep_writer(seed + 5, gop="IPB", interlace=1,
                           field_pictures=True, refdist_flag=1,
                           **wide(5, 64)).stream(3))),
    ] + [
        ("P and B first rows, PQINDEX {}, every transform type code"
         .format(pqindex),
         join(sweep_writer(seed + 6 + number, gop="IPBPB", pqindex=pqindex,
                           vstransform=1, pb_raw_planes=1.0,
                           p_mv_modes=["1mv", "1mv_half", "bilinear"],
                           **wide(6 + number)).stream(5)))
        for number, pqindex in enumerate([3, 8, 20])
    ]
