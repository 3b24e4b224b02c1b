#!/usr/bin/env python3
"""Marks the spare-cell clusters of a DEF on its layout picture.

The picture is the one that flow/picture.tcl saves of the same DEF: the die
at RESOLUTION um a pixel, centred in the image. Each cluster (the mean of
its spare cells) gets a white square outline. Reads and writes 8-bit RGBA
PNG only, and fails on anything else or on a DEF without spares.

    mark_spares.py PNG DEF RESOLUTION
"""

import collections
import re
import struct
import sys
import zlib

SIZE_PX = 12
LINE_PX = 2
COLOUR = (255, 255, 255, 255)


def fail(message):
    print(f"mark_spares: FAIL, {message}")
    sys.exit(1)


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is not a PNG")
    pos, idat, header = 8, b"", None
    while pos < len(data):
        length, kind = struct.unpack(">I4s", data[pos:pos + 8])
        body = data[pos + 8:pos + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        pos += 12 + length
    if not header or header[2:5] != (8, 6, 0) or header[6] != 0:
        fail(f"{path} is not 8-bit RGBA without interlace")
    width, height = header[:2]
    raw = zlib.decompress(idat)
    stride = width * 4
    rows, previous = [], bytearray(stride)
    for y in range(height):
        kind = raw[y * (stride + 1)]
        line = bytearray(raw[y * (stride + 1) + 1:(y + 1) * (stride + 1)])
        for i in range(stride):
            left = line[i - 4] if i >= 4 else 0
            up = previous[i]
            corner = previous[i - 4] if i >= 4 else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                p = left + up - corner
                pa, pb, pc = abs(p - left), abs(p - up), abs(p - corner)
                line[i] = (line[i] + (left if pa <= pb and pa <= pc else up if pb <= pc else corner)) & 255
            elif kind != 0:
                fail(f"unknown PNG filter {kind}")
        rows.append(line)
        previous = line
    return width, height, rows


def write_png(path, width, height, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_clusters(path):
    unit, die, sums = 1000.0, None, collections.defaultdict(lambda: [0.0, 0.0, 0])
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            unit = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            v = [float(x) / unit for x in re.findall(r"-?\d+", line)]
            die = (v[0], v[1], v[2], v[3])
        else:
            m = re.match(r"\s*- (spare_c\d+)_\S+ \S+ .*?\( (-?\d+) (-?\d+) \)", line)
            if m:
                entry = sums[m.group(1)]
                entry[0] += float(m.group(2)) / unit
                entry[1] += float(m.group(3)) / unit
                entry[2] += 1
        if line.startswith("END COMPONENTS"):
            break
    if die is None or not sums:
        fail(f"no die or no spare cluster in {path}")
    return die, {name: (x / n, y / n) for name, (x, y, n) in sums.items()}


def main():
    if len(sys.argv) != 4:
        fail("usage: mark_spares.py PNG DEF RESOLUTION")
    png, def_file, resolution = sys.argv[1], sys.argv[2], float(sys.argv[3])
    width, height, rows = read_png(png)
    die, clusters = read_clusters(def_file)
    margin_x = (width - (die[2] - die[0]) / resolution) / 2
    margin_y = (height - (die[3] - die[1]) / resolution) / 2
    if margin_x < 0 or margin_y < 0:
        fail("the picture is smaller than the die at this resolution")
    for x, y in clusters.values():
        cx = int(round(margin_x + (x - die[0]) / resolution))
        cy = int(round(height - margin_y - (y - die[1]) / resolution))
        half = SIZE_PX // 2
        for py in range(cy - half, cy + half + 1):
            for px in range(cx - half, cx + half + 1):
                edge = min(py - (cy - half), (cy + half) - py, px - (cx - half), (cx + half) - px) < LINE_PX
                if edge and 0 <= px < width and 0 <= py < height:
                    rows[py][px * 4:px * 4 + 4] = bytes(COLOUR)
    write_png(png, width, height, rows)
    print(f"mark_spares: {len(clusters)} clusters marked on {png}")


if __name__ == "__main__":
    main()
