#!/usr/bin/env python3
# ==============================================================================
# ir_map.py  --  static drop map from the sign-off voltages
# ==============================================================================

import argparse
import csv
import struct
import sys
import zlib

import numpy


def read_points(path):
    xs, ys, volts = [], [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    if not xs:
        raise ValueError(f"{path}: no voltage rows")
    return numpy.array(xs), numpy.array(ys), numpy.array(volts)


# Blue through green and yellow to red
def colour(fraction):
    stops = numpy.array([[0, 0, 160], [0, 170, 255], [0, 200, 0], [255, 230, 0], [230, 0, 0]], float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the worst drop per bin of one rail.")
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off ir check")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--supply", type=float, required=True, help="nominal rail voltage in V (0 for ground)")
    parser.add_argument("--full-scale", type=float, required=True, help="drop in percent of 0.7 V drawn red")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    arguments = parser.parse_args()

    xs, ys, volts = read_points(arguments.voltages)
    drop = numpy.abs(volts - arguments.supply) / 0.7 * 100.0
    width = int(numpy.ceil(xs.max() / arguments.bin)) + 1
    height = int(numpy.ceil(ys.max() / arguments.bin)) + 1
    worst = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst, ((ys / arguments.bin).astype(int), (xs / arguments.bin).astype(int)), drop)

    pixels = colour(worst / arguments.full_scale)
    pixels[worst < 0] = 255
    write_png(arguments.output, pixels[::-1].copy())
    peak = numpy.unravel_index(numpy.argmax(drop), drop.shape)
    print(f"ir_map: {len(drop)} points, worst {drop.max():.3f} % at ({xs[peak]:.2f}, {ys[peak]:.2f}), "
          f"full scale {arguments.full_scale} %, {width} x {height} bins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
