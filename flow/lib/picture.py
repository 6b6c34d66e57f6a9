# ===========================================================================
# picture.py  Placement picture of one level as a small PNG
# ===========================================================================

import struct
import sys
import zlib

shapes_file, png_file = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 640

# ---- Shapes ---------------------------------------------------------------
shapes = []
with open(shapes_file) as handle:
    for line in handle:
        kind, *numbers = line.split()
        shapes.append((kind, *map(int, numbers)))
die = next(shape for shape in shapes if shape[0] == "die")
scale = width / (die[3] - die[1])
height = int((die[4] - die[2]) * scale + 0.5)

# ---- Raster ---------------------------------------------------------------
# Colours are (red, green, blue, opacity). Cells are smaller than a pixel, so
# their coverage is accumulated and shown as density.
colours = {
    "core":     (236, 236, 236, 1.0),
    "macro":    (150, 150, 160, 1.0),
    "blockage": (60, 170, 90, 0.25),
    "pin":      (200, 30, 30, 1.0),
}
image = [[(255, 255, 255)] * width for _ in range(height)]
coverage = [[0.0] * width for _ in range(height)]


def pixels(x0, y0, x1, y1):
    left = max(0, int((x0 - die[1]) * scale))
    right = min(width, max(left + 1, int((x1 - die[1]) * scale + 0.5)))
    top = max(0, int((die[4] - y1) * scale))
    bottom = min(height, max(top + 1, int((die[4] - y0) * scale + 0.5)))
    return left, right, top, bottom


def paint(kind, box):
    red, green, blue, opacity = colours[kind]
    left, right, top, bottom = pixels(*box)
    for row in range(top, bottom):
        line = image[row]
        for column in range(left, right):
            old = line[column]
            line[column] = tuple(int(o + opacity * (n - o)) for o, n in zip(old, (red, green, blue)))


for kind in ("core", "macro"):
    for shape in shapes:
        if shape[0] == kind:
            paint(kind, shape[1:])

for shape in shapes:
    if shape[0] == "cell":
        x0, y0, x1, y1 = shape[1:]
        left, right, top, bottom = pixels(x0, y0, x1, y1)
        area = (x1 - x0) * (y1 - y0) * scale * scale
        share = area / max(1, (right - left) * (bottom - top))
        for row in range(top, bottom):
            for column in range(left, right):
                coverage[row][column] += share

for row in range(height):
    for column in range(width):
        density = min(1.0, coverage[row][column])
        if density > 0:
            old = image[row][column]
            image[row][column] = tuple(int(o + density * (n - o)) for o, n in zip(old, (40, 80, 200)))

for kind in ("blockage", "pin"):
    for shape in shapes:
        if shape[0] == kind:
            paint(kind, shape[1:])

for shape in shapes:
    if shape[0] == "macro":
        left, right, top, bottom = pixels(*shape[1:])
        for column in range(left, right):
            image[top][column] = image[bottom - 1][column] = (60, 60, 60)
        for row in range(top, bottom):
            image[row][left] = image[row][right - 1] = (60, 60, 60)

# ---- PNG ------------------------------------------------------------------
def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)
with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"{png_file}: {width} x {height}")
