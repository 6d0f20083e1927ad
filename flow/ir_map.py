#!/usr/bin/env python3
"""IR drop map of one supply net from sign-off's voltage table.

Usage: flow/ir_map.py NET.voltage.csv SUPPLY_V OUT.png [LAYER]
"""
import csv
import struct
import sys
import zlib

import numpy

BIN_UM = 1.0
SCALE = 4


def read_points(path, layer):
    xs, ys, volts = [], [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["Layer"] != layer:
                continue
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    if not volts:
        sys.exit(f"FAIL ir_map: no {layer} points in {path}")
    return numpy.array(xs), numpy.array(ys), numpy.array(volts)


def colour(fraction):
    # Blue for no drop through green and yellow to red at the worst drop
    stops = numpy.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 230, 0], [230, 0, 0]], dtype=float)
    position = fraction * (len(stops) - 1)
    low = numpy.clip(numpy.floor(position).astype(int), 0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    table, supply, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    layer = sys.argv[4] if len(sys.argv) == 5 else "M1"
    xs, ys, volts = read_points(table, layer)
    drops = numpy.abs(supply - volts)

    # Keep the worst drop of each bin
    columns = int(numpy.ceil(xs.max() / BIN_UM)) + 1
    rows = int(numpy.ceil(ys.max() / BIN_UM)) + 1
    grid = numpy.full((rows, columns), numpy.nan)
    for x, y, drop in zip((xs / BIN_UM).astype(int), (ys / BIN_UM).astype(int), drops):
        if numpy.isnan(grid[y, x]) or drop > grid[y, x]:
            grid[y, x] = drop

    # Colour by the fraction of the worst drop, grey where the layer has no point, north up
    worst = float(numpy.nanmax(drops))
    pixels = colour(numpy.nan_to_num(grid / worst))
    pixels[numpy.isnan(grid)] = (90, 90, 90)
    pixels = numpy.repeat(numpy.repeat(pixels[::-1], SCALE, axis=0), SCALE, axis=1)
    write_png(out, pixels)
    # A ground net's ideal voltage is 0 V, so its drop is given in mV alone
    share = f" ({100 * worst / supply:.2f}% of {supply} V)" if supply > 0 else ""
    print(f"ir_map: {len(drops)} {layer} points, worst drop {worst * 1000:.1f} mV{share}, wrote {out}")


if __name__ == "__main__":
    main()
