#!/usr/bin/env python3
"""Draws scripts/eco_picture.tcl's geometry: ECO cells in red over the rest."""
import struct
import sys
import zlib

SCALE = 3  # pixels per micron
COLORS = {"core": (200, 200, 200), "cell": (205, 212, 225), "macro": (40, 60, 140), "eco": (220, 20, 20)}


def main(data_path, png_path):
    shapes = [line.split() for line in open(data_path)]
    die = [float(value) for value in shapes[0][1:5]]
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    image = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

    def fill(box, color, grow=0):
        x0, y0, x1, y1 = box
        left = max(0, int(x0 * SCALE) - grow)
        right = min(width - 1, int(x1 * SCALE) + grow)
        top = max(0, height - 1 - int(y1 * SCALE) - grow)
        bottom = min(height - 1, height - 1 - int(y0 * SCALE) + grow)
        for row in range(top, bottom + 1):
            image[row][3 * left:3 * (right + 1)] = bytes(color) * (right - left + 1)

    # ECO cells last and one pixel larger, so that each stays visible
    for order in ("core", "macro", "cell", "eco"):
        for kind, *values in shapes:
            if kind != order:
                continue
            box = [float(value) for value in values[:4]]
            if kind == "core":
                x0, y0, x1, y1 = box
                for edge in ((x0, y0, x1, y0), (x0, y1, x1, y1), (x0, y0, x0, y1), (x1, y0, x1, y1)):
                    fill(edge, COLORS["core"])
            else:
                fill(box, COLORS[kind], grow=1 if kind == "eco" else 0)

    raw = b"".join(b"\x00" + bytes(row) for row in image)
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(png_path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        for tag, body in chunks:
            png.write(struct.pack(">I", len(body)) + tag + body)
            png.write(struct.pack(">I", zlib.crc32(tag + body) & 0xFFFFFFFF))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
