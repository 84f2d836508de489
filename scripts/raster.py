# Raster pictures with text
import struct
import zlib

import klayout.db as db
import numpy


class Canvas:
    """An RGB picture, row 0 at the top, with boxes, lines and text in pixels."""

    def __init__(self, width, height, background=(255, 255, 255)):
        self.pixels = numpy.empty((height, width, 3), dtype=numpy.float32)
        self.pixels[:, :] = background
        self.width = width
        self.height = height

    def box(self, left, top, right, bottom, colour, alpha=1.0):
        left, right = max(int(left), 0), min(int(right), self.width)
        top, bottom = max(int(top), 0), min(int(bottom), self.height)
        if right <= left or bottom <= top:
            return
        area = self.pixels[top:bottom, left:right]
        area[:] = area * (1.0 - alpha) + numpy.asarray(colour, dtype=numpy.float32) * alpha

    def frame(self, left, top, right, bottom, colour, width=1):
        self.box(left, top, right, top + width, colour)
        self.box(left, bottom - width, right, bottom, colour)
        self.box(left, top, left + width, bottom, colour)
        self.box(right - width, top, right, bottom, colour)

    def text(self, left, top, string, height=12, colour=(0, 0, 0)):
        """Write one line of text with its cap height about 'height' pixels, and return its width."""
        generator = db.TextGenerator.default_generator()
        region = generator.text(string, generator.dbu(), 1.0)
        if region.is_empty():
            return 0
        step = 700.0 / height
        box = region.bbox()
        columns = int(box.right / step) + 2
        rows = int(800 / step) + 2
        coverage = region.rasterize(db.Point(0, int(-100)), db.Vector(step, step), columns, rows)
        cell = step * step
        for row_index, row in enumerate(coverage):
            y = int(top + height - 1 - row_index + 100 / step)
            if y < 0 or y >= self.height:
                continue
            for column_index, area in enumerate(row):
                x = int(left) + column_index
                if area > 0 and 0 <= x < self.width:
                    alpha = min(area / cell, 1.0)
                    self.pixels[y, x] = self.pixels[y, x] * (1.0 - alpha) + numpy.asarray(colour) * alpha
        return columns

    def write_png(self, path):
        data = numpy.clip(self.pixels + 0.5, 0, 255).astype(numpy.uint8)
        raw = b"".join(b"\x00" + data[row].tobytes() for row in range(self.height))

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))


def die_area(def_path):
    """Die outline (x0, y0, x1, y1) in microns from a DEF header."""
    units = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                values = [float(word) / units for word in words if word.lstrip("-").isdigit()]
                xs, ys = values[0::2], values[1::2]
                return min(xs), min(ys), max(xs), max(ys)
            elif words[:1] == ["COMPONENTS"]:
                break
    raise ValueError("%s has no DIEAREA before its components" % def_path)
