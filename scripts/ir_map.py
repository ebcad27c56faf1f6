#!/usr/bin/env python3
"""Drop maps of every supply net from the sign-off command's pin voltage files."""
import argparse
import json
import math
import shutil
import struct
import subprocess
import sys
import tempfile
import tomllib
import zlib
from pathlib import Path

import numpy

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
LONG_SIDE = 1100
GREY = (128, 128, 128)
# colour stops from no drop to the worst drop
STOPS = numpy.array([(0, 0, 96), (0, 96, 255), (0, 200, 120), (255, 230, 0), (255, 0, 0)], dtype=float)
WHITE = (255, 255, 255)
MARK = (255, 0, 255)
TITLE_HEIGHT = 70
BAR_GAP = 30
BAR_WIDTH = 28
LABEL_WIDTH = 190
MARGIN = 20
TICKS = 5
FONT = "DejaVu-Sans"


class MapError(Exception):
    pass


def read_voltages(path):
    instances, xs, ys, volts = [], [], [], []
    with open(path, newline="") as source:
        header = source.readline()
        if not header:
            raise MapError(f"{path}: empty file")
        if header.rstrip("\r\n") != HEADER:
            raise MapError(f"{path}: header is {header.strip()!r}, expected {HEADER!r}")
        for number, line in enumerate(source, start=2):
            if not line.endswith("\n"):
                raise MapError(f"{path}:{number}: last line has no line end, the file is truncated")
            # split from the right, so an instance name with a comma stays whole
            fields = line.rstrip("\r\n").rsplit(",", 5)
            if len(fields) != 6 or not fields[0]:
                raise MapError(f"{path}:{number}: expected 6 fields, got {line.strip()!r}")
            try:
                values = [float(field) for field in fields[3:]]
            except ValueError:
                raise MapError(f"{path}:{number}: non-numeric value in {line.strip()!r}") from None
            if not all(math.isfinite(value) for value in values):
                raise MapError(f"{path}:{number}: non-finite value in {line.strip()!r}")
            instances.append(fields[0])
            xs.append(values[0])
            ys.append(values[1])
            volts.append(values[2])
    if not volts:
        raise MapError(f"{path}: no pin rows after the header")
    return instances, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_sources(path):
    try:
        with open(path, "rb") as source:
            settings = tomllib.load(source)
    except tomllib.TOMLDecodeError as error:
        raise MapError(f"{path}: {error}") from None
    sources = settings.get("power", {}).get("sources")
    if not sources:
        raise MapError(f"{path}: no [power] sources")
    points = {}
    for net, entries in sources.items():
        if not entries:
            raise MapError(f"{path}: {net} has no feed points")
        for entry in entries:
            if (len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) for value in entry[1:])):
                raise MapError(f"{path}: {net} feed point {entry!r} is not [layer, x, y]")
        points[net] = [(layer, float(x), float(y)) for layer, x, y in entries]
    return points


def read_report(path, keys):
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise MapError(f"{path}: {error}") from None
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise MapError(f"{path}: no figures")
    for key in keys:
        if not isinstance(figures.get(key), (int, float)):
            raise MapError(f"{path}: no figure {key}")
    return report


def read_power(path):
    report = read_report(path, ("power_mw", "workload_ns"))
    design = report.get("top") or report.get("name")
    if not design:
        raise MapError(f"{path}: no design name")
    return design, report["figures"]["power_mw"], report["figures"]["workload_ns"]


def colours(fraction):
    position = numpy.clip(fraction, 0, 1) * (len(STOPS) - 1)
    lower = numpy.minimum(position.astype(int), len(STOPS) - 2)
    weight = (position - lower)[..., None]
    return (STOPS[lower] * (1 - weight) + STOPS[lower + 1] * weight).round().astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = numpy.zeros((height, 1 + 3 * width), dtype=numpy.uint8)
    rows[:, 1:] = pixels.reshape(height, -1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 6)))
        target.write(chunk(b"IEND", b""))


def annotate(raw, output, texts):
    arguments = ["convert", str(raw), "-font", FONT, "-fill", "black"]
    for size, x, y, text in texts:
        arguments += ["-pointsize", str(size), "-annotate", f"+{x}+{y}", text]

    # without the time chunk and the date texts that ImageMagick adds, so a rerun writes the same bytes
    arguments += ["-define", "png:exclude-chunks=date,time", str(output)]
    result = subprocess.run(arguments, capture_output=True, text=True)
    if result.returncode != 0 or not output.is_file():
        raise MapError(f"convert failed on {output}: {result.stderr.strip()}")


def draw(path, output, supply, sources, power):
    net = path.name.removesuffix(".voltage.csv")
    instances, xs, ys, volts = read_voltages(path)
    if net not in sources:
        raise MapError(f"{path}: the power settings give no feed points for {net}")
    feeds = sources[net]

    # a net that sits nearer 0 V than the supply is a ground net and its drop is the rise above 0 V
    ground = volts.mean() < supply / 2
    drops = volts if ground else supply - volts
    reference = 0.0 if ground else supply
    # more than 1 mV past the reference means the supply given does not match the run
    if drops.min() < -0.001:
        lowest = int(drops.argmin())
        raise MapError(f"{path}: {instances[lowest]} at {volts[lowest]:g} V lies beyond the {reference:g} V reference,"
                       f" check --supply")

    # bins of 1 um, coarser when the long side would pass the pixel limit
    left, bottom = math.floor(xs.min()), math.floor(ys.min())
    span = max(xs.max() - left, ys.max() - bottom)
    size = max(1, math.ceil(span / LONG_SIDE))
    columns = int((xs.max() - left) // size) + 1
    rows = int((ys.max() - bottom) // size) + 1
    column = ((xs - left) // size).astype(int)
    row = ((ys - bottom) // size).astype(int)
    worst = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(worst, row * columns + column, drops)
    worst = worst.reshape(rows, columns)[::-1]

    peak = int(drops.argmax())
    scale = drops[peak] if drops[peak] > 0 else 1.0
    pixels = colours(worst / scale)
    pixels[numpy.isinf(worst)] = GREY
    zoom = max(1, LONG_SIDE // max(rows, columns))
    pixels = pixels.repeat(zoom, axis=0).repeat(zoom, axis=1)
    height, width, _ = pixels.shape

    # feed points as crosses, white around magenta to stand out on every colour
    arm = max(2, zoom)
    for layer, x, y in feeds:
        column_pixel = int((x - left) / size * zoom)
        row_pixel = height - 1 - int((y - bottom) / size * zoom)
        if not (0 <= column_pixel < width and 0 <= row_pixel < height):
            raise MapError(f"{net} feed point {layer} ({x:g}, {y:g}) um lies outside the pins' span")
        for colour, reach, thickness in ((WHITE, arm + 1, 1), (MARK, arm, 0)):
            top_row, bottom_row = max(0, row_pixel - reach), min(height, row_pixel + reach + 1)
            left_column, right_column = max(0, column_pixel - reach), min(width, column_pixel + reach + 1)
            pixels[max(0, row_pixel - thickness):row_pixel + thickness + 1, left_column:right_column] = colour
            pixels[top_row:bottom_row, max(0, column_pixel - thickness):column_pixel + thickness + 1] = colour

    # map, colour bar and room for the title and the bar's labels on a white sheet
    sheet_height = TITLE_HEIGHT + height + MARGIN
    sheet_width = MARGIN + width + BAR_GAP + BAR_WIDTH + LABEL_WIDTH
    sheet = numpy.full((sheet_height, sheet_width, 3), 255, dtype=numpy.uint8)
    sheet[TITLE_HEIGHT:TITLE_HEIGHT + height, MARGIN:MARGIN + width] = pixels
    bar_left = MARGIN + width + BAR_GAP
    ramp = numpy.linspace(1, 0, height)[:, None].repeat(BAR_WIDTH, axis=1)
    sheet[TITLE_HEIGHT:TITLE_HEIGHT + height, bar_left:bar_left + BAR_WIDTH] = colours(ramp)

    design, power_mw, workload_ns = power
    texts = [
        (18, MARGIN, 26, f"{design} {net}, static {'rise above 0 V' if ground else f'drop below {supply:g} V'}"),
        (14, MARGIN, 50, f"at the workload's power of {power_mw:.2f} mW ({workload_ns:g} ns), sign-off power;"
                         f" crosses mark the {len(feeds)} feed points"),
    ]
    for tick in range(TICKS):
        fraction = tick / (TICKS - 1)
        row_pixel = TITLE_HEIGHT + int(round((1 - fraction) * (height - 1)))
        sheet[row_pixel, bar_left + BAR_WIDTH:bar_left + BAR_WIDTH + 6] = (0, 0, 0)
        value = fraction * scale
        texts.append((13, bar_left + BAR_WIDTH + 10, row_pixel + 5,
                      f"{value * 1000:.2f} mV  {value / supply:.3%}"))

    with tempfile.TemporaryDirectory() as scratch:
        raw = Path(scratch) / "raw.png"
        write_png(raw, sheet)
        annotate(raw, output / f"{net}_drop.png", texts)

    top = tuple(int(value) for value in STOPS[-1])
    base = tuple(int(value) for value in STOPS[0])
    summary = [
        f"net {net}, {'rise above' if ground else 'drop below'} {reference:g} V",
        f"rows read {len(volts)}",
        f"pins span x {xs.min():.3f} to {xs.max():.3f} um, y {ys.min():.3f} to {ys.max():.3f} um",
        f"worst drop {drops[peak] * 1000:.3f} mV, {drops[peak] / supply:.2%} of {supply:g} V,"
        f" at x {xs[peak]:.3f} um, y {ys[peak]:.3f} um on {instances[peak]}",
        f"mean drop {drops.mean() * 1000:.3f} mV, {drops.mean() / supply:.2%} of {supply:g} V",
        f"map {columns} x {rows} bins of {size} um from x {left} um, y {bottom} um, {zoom} pixels a bin, north up",
        f"scale rgb{base} is 0 mV, rgb{top} is {scale * 1000:.3f} mV, empty bins rgb{GREY}",
        f"workload power {power[1]:.3f} mW over {power[2]:g} ns, from the sign-off report of {power[0]}",
        f"feed points {len(feeds)}, marked rgb{MARK}",
    ]
    (output / f"{net}_drop.txt").write_text("\n".join(summary) + "\n")
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_folder", type=Path)
    parser.add_argument("out_folder", type=Path)
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V (default 0.7)")
    parser.add_argument("--report", type=Path, required=True, help="the sign-off report.json of the same run")
    parser.add_argument("--sources", type=Path, required=True, help="power settings with the feed points of the run")
    options = parser.parse_args()
    try:
        if shutil.which("convert") is None:
            raise MapError("convert (ImageMagick) is not installed")
        power = read_power(options.report)
        sources = read_sources(options.sources)
        if not options.ir_folder.is_dir():
            raise MapError(f"{options.ir_folder}: no such folder")
        paths = sorted(options.ir_folder.glob("*.voltage.csv"))
        if not paths:
            raise MapError(f"{options.ir_folder}: no *.voltage.csv files")
        options.out_folder.mkdir(parents=True, exist_ok=True)
        for path in paths:
            print("\n".join(draw(path, options.out_folder, options.supply, sources, power)))
    except (OSError, MapError) as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
