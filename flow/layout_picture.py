"""Placement picture: cells coloured by unit, macros grey, written as a PNG."""

import struct
import sys
import zlib

import numpy as np

UNIT_COLOURS = {
    "u_ffe": (230, 80, 60),
    "u_dfe": (250, 170, 40),
    "u_lms": (70, 130, 230),
    "u_corr": (80, 200, 90),
    "u_snr": (210, 90, 210),
    "u_ctrl": (60, 210, 210),
    "u_link": (240, 240, 90),
}
OTHER = (200, 200, 200)
MACRO = (90, 90, 90)
SCALE_UM = 3.0


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    chunks = [
        (b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
        (b"IDAT", zlib.compress(raw, 9)),
        (b"IEND", b""),
    ]
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        for tag, data in chunks:
            out.write(struct.pack(">I", len(data)) + tag + data)
            out.write(struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF))


def main(boxes_path, picture_path):
    lines = [line.split() for line in open(boxes_path)]
    x0, y0, x1, y1 = (int(v) for v in lines[0][1:5])
    dbu = 1000.0 * SCALE_UM
    width = int((x1 - x0) / dbu) + 1
    height = int((y1 - y0) / dbu) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)

    for kind, name, *box in lines[1:]:
        bx0, by0, bx1, by1 = (int(v) for v in box)
        c0 = int((bx0 - x0) / dbu)
        c1 = max(c0 + 1, int((bx1 - x0) / dbu))
        r0 = height - max(1, int((by1 - y0) / dbu))
        r1 = height - int((by0 - y0) / dbu)
        if kind == "macro":
            image[r0:r1, c0:c1] = MACRO
        else:
            unit = name.split(".")[0]
            image[r0:r1, c0:c1] = UNIT_COLOURS.get(unit, OTHER)
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (255, 255, 255)
    write_png(picture_path, image)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
