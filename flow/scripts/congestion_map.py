#!/usr/bin/env python3
# Congestion map from global route guides
#
# congestion_map.py GUIDES OUT.png DIE_WIDTH_UM DIE_HEIGHT_UM

import struct
import sys
import zlib

# Track pitch in um and direction of each routing layer, and the share of
# tracks that the router's layer adjustment (0.25) leaves
LAYERS = {"M2": (0.036, "H"), "M3": (0.036, "V"), "M4": (0.048, "H"),
          "M5": (0.048, "V"), "M6": (0.064, "H"), "M7": (0.064, "V")}
KEEP = 0.75
DBU = 1000
BIN = 4
SCALE = 3


def read_guides(path):
    usage = {}
    gcell = None
    net_cells = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields in ([], ["("]):
                continue
            if fields == [")"]:
                for key in net_cells:
                    usage[key] = usage.get(key, 0) + 1
                net_cells = set()
                continue
            if len(fields) != 5:
                continue
            x0, y0, x1, y1 = (int(v) for v in fields[:4])
            layer = fields[4]
            if layer not in LAYERS:
                continue
            size = min(x1 - x0, y1 - y0)
            gcell = size if gcell is None else min(gcell, size)
            for gx in range(x0 // gcell, (x1 - 1) // gcell + 1):
                for gy in range(y0 // gcell, (y1 - 1) // gcell + 1):
                    net_cells.add((layer, gx, gy))
    return usage, gcell


def colour(ratio):
    # Blue at no use, green at half, yellow at 80%, red at full and over
    stops = [(0.0, (30, 40, 160)), (0.5, (40, 170, 60)), (0.8, (230, 210, 40)), (1.0, (220, 30, 30))]
    ratio = max(0.0, min(ratio, 1.0))
    for (low, c0), (high, c1) in zip(stops, stops[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    guides, out = sys.argv[1], sys.argv[2]
    die_width, die_height = float(sys.argv[3]), float(sys.argv[4])
    usage, gcell = read_guides(guides)
    print(f"congestion_map: {len(usage)} layer gcells used, gcell {gcell / DBU} um", flush=True)

    # Sum use per bin of BIN x BIN gcells, horizontal and vertical apart
    side = gcell / DBU
    used = {}
    for (layer, gx, gy), count in usage.items():
        key = (gx // BIN, gy // BIN, LAYERS[layer][1])
        used[key] = used.get(key, 0) + count
    capacity = {d: sum(BIN * side / pitch * KEEP for pitch, way in LAYERS.values() if way == d) * BIN
                for d in "HV"}

    # Colour each bin by its busier direction
    ratios = {}
    for (bx, by, direction), count in used.items():
        ratios[(bx, by)] = max(ratios.get((bx, by), 0.0), count / capacity[direction])
    width = int(die_width / (BIN * side)) + 1
    height = int(die_height / (BIN * side)) + 1
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for (bx, by), ratio in ratios.items():
        pixels[height - 1 - by][bx] = colour(ratio)
    pixels = [[rgb for rgb in row for _ in range(SCALE)] for row in pixels for _ in range(SCALE)]
    width, height = width * SCALE, height * SCALE
    worst = max(ratios.values())
    write_png(out, pixels, width, height)
    print(f"congestion_map: worst bin {100 * worst:.0f}% of its tracks, wrote {out} ({width} x {height})",
          flush=True)


main()
