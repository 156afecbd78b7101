import struct
import zlib

import numpy

GLYPHS = {
    "0": ("01110", "10001", "10011", "10101", "11001", "10001", "01110"),
    "1": ("00100", "01100", "00100", "00100", "00100", "00100", "01110"),
    "2": ("01110", "10001", "00001", "00010", "00100", "01000", "11111"),
    "3": ("11111", "00010", "00100", "00010", "00001", "10001", "01110"),
    "4": ("00010", "00110", "01010", "10010", "11111", "00010", "00010"),
    "5": ("11111", "10000", "11110", "00001", "00001", "10001", "01110"),
    "6": ("00110", "01000", "10000", "11110", "10001", "10001", "01110"),
    "7": ("11111", "00001", "00010", "00100", "01000", "01000", "01000"),
    "8": ("01110", "10001", "10001", "01110", "10001", "10001", "01110"),
    "9": ("01110", "10001", "10001", "01111", "00001", "00010", "01100"),
    ".": ("00000", "00000", "00000", "00000", "00000", "01100", "01100"),
    " ": ("00000",) * 7,
    "m": ("00000", "00000", "11010", "10101", "10101", "10001", "10001"),
    "V": ("10001", "10001", "10001", "10001", "10001", "01010", "00100"),
    "D": ("11100", "10010", "10001", "10001", "10001", "10010", "11100"),
    "S": ("01111", "10000", "10000", "01110", "00001", "00001", "11110"),
}

# dark blue through green and yellow to red
ANCHORS = ((0.0, (40, 30, 110)), (0.25, (40, 110, 230)), (0.5, (40, 200, 150)), (0.75, (245, 205, 40)),
           (1.0, (190, 25, 15)))
BACKGROUND = (235, 235, 235)
OUTLINE = (255, 255, 255)
MARK = (0, 0, 0)


def colours(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0)
    stops = [stop for stop, colour in ANCHORS]
    return numpy.stack([numpy.interp(fraction, stops, [colour[channel] for stop, colour in ANCHORS])
                        for channel in range(3)], axis=-1).astype(numpy.uint8)


def text(image, row, column, string):
    for character in string:
        glyph = GLYPHS[character]
        for line, bits in enumerate(glyph):
            for offset, bit in enumerate(bits):
                if bit == "1" and 0 <= row + line < image.shape[0] and 0 <= column + offset < image.shape[1]:
                    image[row + line, column + offset] = MARK
        column += 6
    return column


# maximum drop of the points in each pixel; empty pixels take the mean of their filled neighbours, front by
# front
def raster(width, height, points):
    grid = numpy.full((height, width), -numpy.inf)
    columns = numpy.clip(points[:, 0].astype(int), 0, width - 1)
    rows = numpy.clip(height - 1 - points[:, 1].astype(int), 0, height - 1)
    numpy.maximum.at(grid, (rows, columns), points[:, 2])
    grid[numpy.isneginf(grid)] = numpy.nan
    for _ in range(width + height):
        empty = numpy.isnan(grid)
        if not empty.any():
            break
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        neighbours = numpy.stack([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]])
        counts = numpy.sum(~numpy.isnan(neighbours), axis=0)
        sums = numpy.nansum(neighbours, axis=0)
        filled = empty & (counts > 0)
        grid[filled] = sums[filled] / counts[filled]
    return grid


def box(image, x0, y0, x1, y1, colour):
    height, width = image.shape[:2]
    x0, x1 = sorted((max(0, int(x0)), min(width - 1, int(x1))))
    y0, y1 = sorted((max(0, int(y0)), min(height - 1, int(y1))))
    image[y0, x0:x1 + 1] = colour
    image[y1, x0:x1 + 1] = colour
    image[y0:y1 + 1, x0] = colour
    image[y0:y1 + 1, x1] = colour


# A panel is one rail of one level: its size in um, drops in mV at points (x, y, mV), rectangles drawn at
# one figure (x0, y0, x1, y1, mV), outlines and bumps, all in um.
def panel(size, points, flats, outlines, marks, pixels, top_mv):
    width = int(round(size[0] * pixels))
    height = int(round(size[1] * pixels))
    scaled = numpy.array(points, dtype=float) * [pixels, pixels, 1.0]
    grid = raster(width, height, scaled)
    for x0, y0, x1, y1, value in flats:
        grid[height - int(y1 * pixels):height - int(y0 * pixels), int(x0 * pixels):int(x1 * pixels)] = value
    image = colours(grid / top_mv)
    for x0, y0, x1, y1 in outlines:
        box(image, x0 * pixels, height - 1 - y0 * pixels, x1 * pixels, height - 1 - y1 * pixels, OUTLINE)
    for x, y in marks:
        box(image, x * pixels - 2, height - 1 - y * pixels - 2, x * pixels + 2, height - 1 - y * pixels + 2, MARK)
    return image


def compose(panels, titles, top_mv, side_by_side):
    margin = 8
    title_height = 12
    if side_by_side:
        width = sum(image.shape[1] for image in panels) + margin * (len(panels) + 1)
        height = max(image.shape[0] for image in panels) + title_height + margin * 2
    else:
        width = max(image.shape[1] for image in panels) + margin * 2
        height = sum(image.shape[0] + title_height for image in panels) + margin * (len(panels) + 1)
    bar_height = 10
    canvas = numpy.full((height + bar_height + 20, width, 3), BACKGROUND, dtype=numpy.uint8)
    row, column = margin, margin
    for image, title in zip(panels, titles):
        text(canvas, row, column, title)
        canvas[row + title_height:row + title_height + image.shape[0], column:column + image.shape[1]] = image
        if side_by_side:
            column += image.shape[1] + margin
        else:
            row += image.shape[0] + title_height + margin
    bar_row = height
    bar = colours(numpy.linspace(0.0, 1.0, width - 2 * margin))
    canvas[bar_row:bar_row + bar_height, margin:width - margin] = bar[numpy.newaxis, :, :]
    text(canvas, bar_row + bar_height + 4, margin, "0")
    label = f"{top_mv:.2f} mV"
    text(canvas, bar_row + bar_height + 4, width - margin - 6 * len(label), label)
    return canvas


def write_png(path, image):
    height, width = image.shape[:2]
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))
