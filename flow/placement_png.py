#!/usr/bin/env python3
"""Draw the placement dump of a routed run as a small PNG, one colour per unit."""
import argparse
import csv
import struct
import zlib

COLOURS = [
    ("g_copy[0]", (230, 25, 75)),
    ("g_copy[1]", (60, 180, 75)),
    ("g_copy[2]", (0, 130, 200)),
    ("u_link", (245, 130, 48)),
    ("u_vote", (145, 30, 180)),
    ("u_hist", (70, 240, 240)),
    ("u_seg", (240, 50, 230)),
    ("u_corr", (210, 245, 60)),
    ("u_framer", (250, 190, 212)),
    ("u_ctrl", (0, 128, 128)),
    ("u_spy", (170, 110, 40)),
    ("u_peak", (255, 225, 25)),
    ("u_assoc", (0, 0, 128)),
    ("u_lane", (128, 0, 0)),
]
OTHER = (128, 128, 128)
SCALE = 4


def colour(name):
    for key, rgb in COLOURS:
        if key in name:
            return rgb
    return OTHER


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placement")
    parser.add_argument("png")
    args = parser.parse_args()

    cells = []
    with open(args.placement) as handle:
        for x, y, kind, name in csv.reader(handle):
            cells.append((int(x), int(y), kind, name))

    width = (max(c[0] for c in cells) + 2) * SCALE
    height = (max(c[1] for c in cells) + 2) * SCALE
    rows = [[255] * (3 * width) for _ in range(height)]
    for x, y, kind, name in cells:
        rgb = colour(name)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = 3 * (x * SCALE + dx)
                rows[y * SCALE + dy][offset:offset + 3] = rgb
    write_png(args.png, width, height, rows)
    print(f"{len(cells)} placed cells drawn to {args.png} ({width} x {height})")


if __name__ == "__main__":
    main()
