#!/usr/bin/env python3
# Static drop map of a sign-off run

import argparse
import csv
import json
import os
import re
import shutil
import struct
import subprocess
import sys
import tempfile
import zlib

import numpy

FONT = "DejaVu-Sans"
FONT_BOLD = "DejaVu-Sans-Bold"
NO_PIN = (222, 222, 222)
MAGICK = shutil.which("magick")

# The run's log gives the worst drop to three digits
LOG_TOLERANCE = 0.006


class InputError(Exception):
    pass


def say(text):
    print(f"ir_map: {text}", flush=True)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_pins(path, rail):
    text = read_text(path)
    if not text.endswith("\n"):
        raise InputError(f"{path} does not end with a whole line")
    rows = csv.reader(text.splitlines())
    header = next(rows, None)
    if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        raise InputError(f"{path} line 1: not the header of a voltage map")
    names, values = [], []
    for number, row in enumerate(rows, start=2):
        try:
            if len(row) != 6 or row[1] != rail:
                raise ValueError
            values.append((float(row[3]), float(row[4]), float(row[5])))
        except ValueError:
            raise InputError(f"{path} line {number}: cannot read {','.join(row)!r}")
        names.append(row[0].replace("\\", ""))
    if not values:
        raise InputError(f"{path} has no pins")
    return names, numpy.array(values)


def read_log(path):
    text = read_text(path)
    figures = {}
    for key, pattern in (("supply", r"Supply voltage\s*:\s*(\S+) V"), ("worst", r"Worstcase IR drop\s*:\s*(\S+) V"),
                         ("power", r"Total power\s*:\s*(\S+) W")):
        match = re.search(pattern, text)
        if not match:
            raise InputError(f"{path} has no line for the {key}")
        figures[key] = float(match.group(1))
    return figures


# Feed points as the run placed them, in its own script
def read_sources(path, units):
    for line in read_text(path).splitlines():
        if line.startswith("set ::so::sources "):
            boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)
            if not boxes:
                break
            return [((int(x1) + int(x2)) / 2.0 / units, (int(y1) + int(y2)) / 2.0 / units) for _, x1, y1, x2, y2 in boxes]
    raise InputError(f"{path} sets no feed points")


def read_def(path, masters):
    units = None
    die = None
    parts = []
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif die is None and line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                elif line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    fields = line.split()
                    if len(fields) > 2 and fields[2] in masters:
                        match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                        if not match:
                            raise InputError(f"{path}: cannot read the place of {fields[1]}")
                        parts.append((fields[1].replace("\\", ""), fields[2], int(match.group(1)), int(match.group(2)), match.group(3)))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if units is None or die is None:
        raise InputError(f"{path} has no units or die area")
    die = [value / units for value in die]
    return units, die, [(name, master, x / units, y / units, orient) for name, master, x, y, orient in parts]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", read_text(path), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_bumps(path, rail):
    lines = [line for line in read_text(path).splitlines() if not line.startswith("#")]
    try:
        rows = list(csv.DictReader(lines))
        return [(row["bump"], float(row["x_um"]), float(row["y_um"]), float(row["pad_um"])) for row in rows if row["net"] == rail]
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path} is not a bump assignment")


def read_report(path):
    try:
        with open(path) as handle:
            checks = json.load(handle)["checks"]
        power_mw = float(checks["power"]["figures"]["power_mw"]["value"])
        notes = " ".join(checks["ir"]["notes"])
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path} gives no power or IR notes ({error})")
    feeds = {rail: int(count) for rail, count in re.findall(r"(\w+) at the (\d+) points", notes)}
    return power_mw, feeds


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


def hex_colour(rgb):
    return "#%02x%02x%02x" % tuple(int(round(value)) for value in rgb)


def quoted(text):
    return "'" + text.replace("\\", "\\\\").replace("'", "\\'") + "'"


class Drawing:
    def __init__(self, width, height):
        self.lines = [f"viewbox 0 0 {width} {height}", "fill white", f"rectangle 0 0 {width} {height}"]

    def text(self, x, y, text, size=13, anchor="start", bold=False, colour="black"):
        self.lines += ["push graphic-context", "stroke none", f"fill {colour}", f"font '{FONT_BOLD if bold else FONT}'",
                       f"font-size {size}", f"text-anchor {anchor}", f"text {x:.1f},{y:.1f} {quoted(text)}",
                       "pop graphic-context"]

    def label(self, x, y, text, size=12, anchor="start"):
        width = 0.56 * size * len(text) + 8
        left = {"start": x - 3, "middle": x - width / 2, "end": x - width + 3}[anchor]
        self.rectangle(left, y - size - 1, left + width, y + 4, fill="white", stroke="black", opacity=0.85)
        self.text(x, y, text, size, anchor)

    def rectangle(self, x1, y1, x2, y2, fill="none", stroke="black", width=1.0, opacity=1.0):
        # Give an opacity only to a real fill: on "none" it makes the fill opaque black
        self.lines += ["push graphic-context", f"fill {fill}", f"stroke {stroke}", f"stroke-width {width}"]
        if fill != "none" and opacity < 1.0:
            self.lines.append(f"fill-opacity {opacity}")
        self.lines += [f"rectangle {x1:.1f},{y1:.1f} {x2:.1f},{y2:.1f}", "pop graphic-context"]

    def line(self, x1, y1, x2, y2, stroke="black", width=1.0):
        self.lines += ["push graphic-context", f"stroke {stroke}", f"stroke-width {width}",
                       f"line {x1:.1f},{y1:.1f} {x2:.1f},{y2:.1f}", "pop graphic-context"]

    def circles(self, points, radius, fill, stroke="none", width=1.0):
        self.lines += ["push graphic-context", f"fill {fill}", f"stroke {stroke}", f"stroke-width {width}"]
        self.lines += [f"circle {x:.1f},{y:.1f} {x + radius:.1f},{y:.1f}" for x, y in points]
        self.lines += ["pop graphic-context"]

    def image(self, x, y, width, height, path):
        self.lines.append(f"image over {x},{y} {width},{height} {quoted(path)}")

    def render(self, mvg_path, png_path):
        with open(mvg_path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        result = subprocess.run([MAGICK, f"mvg:{mvg_path}", "-depth", "8", "-strip", f"png24:{png_path}"],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(png_path):
            raise InputError(f"ImageMagick could not draw {png_path}: {result.stderr.strip()}")


def main():
    parser = argparse.ArgumentParser(description="Draw a level's static drop from its sign-off run, with a colour scale, "
                                                 "the feed points and the worst point.")
    parser.add_argument("run_dir", help="the run's output folder (ir/, layout/final.def, report.json)")
    parser.add_argument("output")
    parser.add_argument("--rail", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--run", required=True, help="record name of the run, for the title")
    parser.add_argument("--level", choices=["top", "slice"], required=True)
    parser.add_argument("--scale", type=float, default=1.25, help="power multiple to scale the drop to")
    parser.add_argument("--full-scale-pct", type=float, required=True)
    parser.add_argument("--tick-pct", type=float, required=True)
    parser.add_argument("--axis-tick-um", type=float, required=True)
    parser.add_argument("--bin-um", type=float, required=True, help="side of the square in which the worst drop is kept")
    parser.add_argument("--zoom", type=int, default=1, help="picture pixels across each bin")
    parser.add_argument("--lef", nargs="+", default=[], help="views of the blocks to outline (slices, macros)")
    parser.add_argument("--bumps", help="bump assignment CSV, whose pads of the rail are outlined")
    parser.add_argument("--slice-report", help="the slice's sign-off report.json, whose power the top's run gave each slice")
    arguments = parser.parse_args()

    try:
        draw_map(arguments)
    except InputError as error:
        say(f"FAIL, {error}")
        return 1
    return 0


def draw_map(arguments):
    if MAGICK is None:
        raise InputError("ImageMagick (magick) is not installed")
    rail = arguments.rail
    ir_dir = os.path.join(arguments.run_dir, "ir")

    # Read the run's pins, log, feed points and layout
    names, pins = read_pins(os.path.join(ir_dir, f"{rail}.voltage.csv"), rail)
    log = read_log(os.path.join(ir_dir, f"{rail}.log"))
    supply = read_log(os.path.join(ir_dir, "VDD.log"))["supply"]
    power_mw, feeds = read_report(os.path.join(arguments.run_dir, "report.json"))
    sizes = read_sizes(arguments.lef)
    if not sizes:
        raise InputError("no block views given to outline")
    units, die, blocks = read_def(os.path.join(arguments.run_dir, "layout", "final.def"), set(sizes))
    sources = read_sources(os.path.join(ir_dir, f"{rail}.tcl"), units)
    if len(sources) != feeds.get(rail):
        raise InputError(f"{len(sources)} feed points in the run's script, but its report states {feeds.get(rail)}")
    bumps = read_bumps(arguments.bumps, rail) if arguments.bumps else []
    say(f"{rail}: {len(pins)} pins, {len(sources)} feed points, {len(blocks)} blocks, supply {supply:.3f} V")

    # Turn voltages into drops at the asked power, and hold the worst to the run's log
    drop_v = supply - pins[:, 2] if rail == "VDD" else pins[:, 2]
    worst_index = int(numpy.argmax(drop_v))
    if abs(drop_v[worst_index] - log["worst"]) > LOG_TOLERANCE * log["worst"]:
        raise InputError(f"worst drop {drop_v[worst_index] * 1000:.2f} mV differs from the run log's {log['worst'] * 1000:.2f} mV")
    percent = drop_v / supply * 100.0 * arguments.scale
    millivolts_per_pct = supply * 10.0
    block_names = {block[0] for block in blocks}
    is_block = numpy.array([name in block_names for name in names])
    unfed = sorted(block_names - set(names))
    if unfed:
        raise InputError(f"the map has no pin of {', '.join(unfed)}")

    # Keep the worst drop of each bin, and fill single empty bins from their neighbours
    x1, y1, x2, y2 = die
    bins_across = int(numpy.ceil((x2 - x1) / arguments.bin_um))
    bins_down = int(numpy.ceil((y2 - y1) / arguments.bin_um))
    worst = numpy.full((bins_down, bins_across), -1.0)
    cells = ~is_block
    columns = numpy.clip(((pins[cells, 0] - x1) / arguments.bin_um).astype(int), 0, bins_across - 1)
    rows = numpy.clip(bins_down - 1 - ((pins[cells, 1] - y1) / arguments.bin_um).astype(int), 0, bins_down - 1)
    numpy.maximum.at(worst, (rows, columns), percent[cells])
    padded = numpy.pad(worst, 1, constant_values=-1.0)
    neighbours = numpy.max([padded[1 + dy:1 + dy + bins_down, 1 + dx:1 + dx + bins_across]
                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    worst = numpy.where(worst < 0, neighbours, worst)
    heat = colour(worst / arguments.full_scale_pct)
    heat[worst < 0] = NO_PIN
    heat = numpy.repeat(numpy.repeat(heat, arguments.zoom, axis=0), arguments.zoom, axis=1)
    height, width, _ = heat.shape
    um_per_pixel = arguments.bin_um / arguments.zoom

    # Lay out the picture
    left, top, bar_gap, bar_width = 70, 64, 28, 22
    right = left + width + bar_gap + bar_width + 130
    bottom = top + height + 96
    drawing = Drawing(right, bottom)

    def to_pixel(x, y):
        return left + (x - x1) / um_per_pixel, top + (y2 - y) / um_per_pixel

    work = tempfile.mkdtemp(prefix="ir_map_")
    try:
        heat_path = os.path.join(work, "heat.png")
        write_png(heat_path, heat)
        drawing.image(left, top, width, height, heat_path)

        # Outline the blocks: slices on the top, macros in the slice
        for name, master, bx, by, orient in blocks:
            bw, bh = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                bw, bh = bh, bw
            px1, py1 = to_pixel(bx, by + bh)
            px2, py2 = to_pixel(bx + bw, by)
            drawing.rectangle(px1, py1, px2, py2, stroke="#404040", width=1.0)
            if arguments.level == "top":
                drawing.text(px1 + 5, py1 + 15, name, size=12, colour="#303030")

        # Draw each block's own pin, where sign-off puts its current, in the colour of its drop
        for index in numpy.flatnonzero(is_block):
            px, py = to_pixel(pins[index, 0], pins[index, 1])
            fill = hex_colour(colour(percent[index] / arguments.full_scale_pct))
            drawing.circles([(px, py)], 5 if arguments.level == "top" else 3.5, fill, stroke="black", width=1.0)
            if arguments.level == "top":
                drawing.label(px, py + 22, f"{percent[index]:.3f}% {percent[index] * millivolts_per_pct:.1f} mV", size=11,
                              anchor="middle")

        # Draw the pads and the feed points
        for _, bx, by, pad in bumps:
            px1, py1 = to_pixel(bx - pad / 2, by + pad / 2)
            px2, py2 = to_pixel(bx + pad / 2, by - pad / 2)
            drawing.rectangle(px1, py1, px2, py2, stroke="#202020", width=1.0)
        drawing.circles([to_pixel(x, y) for x, y in sources], 1.2 if arguments.level == "top" else 0.7, "black")

        # Mark the worst point with its value
        wx, wy = to_pixel(pins[worst_index, 0], pins[worst_index, 1])
        drawing.circles([(wx, wy)], 9, "none", stroke="magenta", width=2.5)
        drawing.line(wx - 14, wy, wx - 5, wy, stroke="magenta", width=2.0)
        drawing.line(wx + 5, wy, wx + 14, wy, stroke="magenta", width=2.0)
        worst_pct = percent[worst_index]
        worst_text = (f"worst {worst_pct:.3f}% ({worst_pct * millivolts_per_pct:.2f} mV) at {names[worst_index]} "
                      f"({pins[worst_index, 0]:.1f}, {pins[worst_index, 1]:.1f})")
        half_label = (0.56 * 12 * len(worst_text) + 8) / 2
        label_x = min(max(wx, left + half_label), left + width - half_label)
        label_y = wy - 16 if wy - top > 40 else wy + 30
        drawing.label(label_x, label_y, worst_text, size=12, anchor="middle")

        # Frame the map and give it axes in um
        drawing.rectangle(left - 0.5, top - 0.5, left + width + 0.5, top + height + 0.5)
        step = arguments.axis_tick_um
        for index in range(int(numpy.floor((x2 - x1) / step)) + 1):
            px, _ = to_pixel(x1 + index * step, y1)
            drawing.line(px, top + height, px, top + height + 5)
            drawing.text(px, top + height + 18, f"{index * step:g}", size=11, anchor="middle")
        for index in range(int(numpy.floor((y2 - y1) / step)) + 1):
            _, py = to_pixel(x1, y1 + index * step)
            drawing.line(left - 5, py, left, py)
            drawing.text(left - 8, py + 4, f"{index * step:g}", size=11, anchor="end")
        drawing.text(left + width / 2, top + height + 36, "x (um)", size=12, anchor="middle")
        drawing.text(left - 8, top - 8, "y (um)", size=12, anchor="end")

        # Draw the colour scale in percent of the supply and in mV
        bar_left = left + width + bar_gap
        ramp = colour(numpy.linspace(1.0, 0.0, height))[:, None, :].repeat(bar_width, axis=1)
        bar_path = os.path.join(work, "bar.png")
        write_png(bar_path, ramp)
        drawing.image(bar_left, top, bar_width, height, bar_path)
        drawing.rectangle(bar_left - 0.5, top - 0.5, bar_left + bar_width + 0.5, top + height + 0.5)
        ticks = int(round(arguments.full_scale_pct / arguments.tick_pct))
        for index in range(ticks + 1):
            value = index * arguments.tick_pct
            py = top + height - value / arguments.full_scale_pct * height
            drawing.line(bar_left + bar_width, py, bar_left + bar_width + 5, py)
            drawing.text(bar_left + bar_width + 8, py + 4, f"{value:.2f}%  {value * millivolts_per_pct:.2f} mV", size=11)
        drawing.text(bar_left, top - 22, "drop", size=11)
        drawing.text(bar_left, top - 8, f"% of {supply:.2f} V, mV", size=11)

        # Title and caption
        level_name = "fsr_top" if arguments.level == "top" else "fsr_slice"
        drawing.text(left, 24, f"{level_name} {rail} static drop at {arguments.scale:.2f} times peak power, "
                               f"run {arguments.run}", size=16, bold=True)
        if arguments.level == "top":
            if not arguments.slice_report:
                raise InputError("the top's map needs --slice-report")
            slice_mw = read_report(arguments.slice_report)[0]
            basis = (f"Sign-off map at 1.00 times peak ({power_mw:.1f} mW, each slice {slice_mw:.2f} mW) "
                     f"scaled by {arguments.scale:.2f}, because static drop is linear in the current.")
            notes = [f"Each slice's current enters at its centre (circles), as sign-off places it, so the drop inside "
                     f"a slice is its own map's. Grey: no cell of the top.",
                     f"Dots: the {len(sources)} feed points of {rail}, under its {len(bumps)} bump pads (squares of {bumps[0][3]:g} um)."]
        else:
            basis = (f"Sign-off map at 1.00 times peak ({power_mw:.2f} mW) scaled by {arguments.scale:.2f}, "
                     f"because static drop is linear in the current.")
            notes = [f"Dots: the {len(sources)} feed points of {rail}, where the top's M7 straps land on the slice's M6 "
                     f"straps. Squares: SRAMs, each fed at one pin (circles). Grey: no cell pin."]
        drawing.text(left, 46, basis, size=12)
        for index, note in enumerate(notes):
            drawing.text(left, top + height + 60 + 18 * index, note, size=12)
        drawing.render(os.path.join(work, "map.mvg"), arguments.output)
    finally:
        shutil.rmtree(work, ignore_errors=True)
    say(f"{rail}: worst {worst_pct:.3f}% ({worst_pct * millivolts_per_pct:.2f} mV) at {arguments.scale:.2f} times at "
        f"{names[worst_index]}, colour scale 0 to {arguments.full_scale_pct}%, wrote {arguments.output} "
        f"({os.path.getsize(arguments.output) // 1024} kB)")


if __name__ == "__main__":
    sys.exit(main())
