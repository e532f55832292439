#!/usr/bin/env python3
# Static drop map as a picture

import argparse
import csv
import struct
import sys
import zlib

import numpy


def say(text):
    print(f"ir_map: {text}", flush=True)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    rows = b"".join(b"\x00" + rgb[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


# Blue at no drop, through green and yellow, to red at the top of the scale
def colour(fraction):
    stops = numpy.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 230, 0], [230, 0, 0]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(stops) - 1)
    weight = (position - low)[..., None]
    return stops[low] * (1.0 - weight) + stops[high] * weight


def main():
    parser = argparse.ArgumentParser(description="Draw the worst static drop in each bin of a die.")
    parser.add_argument("voltages", help="NET.voltage.csv of a sign-off IR run")
    parser.add_argument("output")
    parser.add_argument("--rail", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.25, help="power multiple to scale the drop to")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--full-scale-pct", type=float, default=3.0)
    parser.add_argument("--pixel-um", type=float, default=1.0)
    parser.add_argument("--mark", default="", help="instances, by name prefix, drawn as squares (a hardened block is one point)")
    parser.add_argument("--mark-um", type=float, default=8.0)
    parser.add_argument("--zoom", type=int, default=1, help="pixels of the picture for each bin, across and down")
    arguments = parser.parse_args()

    # Read every pin's voltage and turn it into a drop in percent at the asked power
    points = []
    marks = []
    with open(arguments.voltages, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = arguments.supply - voltage if arguments.rail == "VDD" else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
            if arguments.mark and row["Instance"].startswith(arguments.mark):
                marks.append(len(points) - 1)
    if not points:
        say(f"FAIL, {arguments.voltages} has no rows")
        return 1
    data = numpy.array(points)
    percent = data[:, 2] / arguments.supply * 100.0 * arguments.scale

    # Keep the worst drop of each bin; bins with no pin stay black
    width = int(numpy.ceil(arguments.die[0] / arguments.pixel_um))
    height = int(numpy.ceil(arguments.die[1] / arguments.pixel_um))
    worst = numpy.full((height, width), -1.0)
    columns = numpy.clip((data[:, 0] / arguments.pixel_um).astype(int), 0, width - 1)
    rows = numpy.clip(height - 1 - (data[:, 1] / arguments.pixel_um).astype(int), 0, height - 1)
    numpy.maximum.at(worst, (rows, columns), percent)
    reach = int(arguments.mark_um / arguments.pixel_um)
    for index in marks:
        row, column = rows[index], columns[index]
        block = worst[max(row - reach, 0):row + reach + 1, max(column - reach, 0):column + reach + 1]
        numpy.maximum(block, percent[index], out=block)
    image = colour(worst / arguments.full_scale_pct)
    image[worst < 0] = 0
    image = numpy.repeat(numpy.repeat(image, arguments.zoom, axis=0), arguments.zoom, axis=1)
    write_png(arguments.output, image)
    say(f"{arguments.rail}: {len(points)} pins, worst {percent.max():.3f}% at {arguments.scale:.2f} times, "
        f"colour scale 0 to {arguments.full_scale_pct}%, {width * arguments.zoom} x {height * arguments.zoom} pixels, wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
