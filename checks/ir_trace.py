#!/usr/bin/env python3
# Where the sign-off's worst top IR drop sits

import argparse
import math
import os
import struct
import sys
import tomllib
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from top_ir import CheckError as TraceError, read_text  # noqa: E402

NETS = ("VDD", "VSS")
STRAP_LAYER = "M6"
CROSSING_LAYER = "M7"
NEAR_UM = 1.0
PIXELS_PER_UM = 2
ZOOM_PIXELS_PER_UM = 8


def read_lines(path, what):
    lines = read_text(path, what).splitlines()
    if len(lines) < 2:
        raise TraceError(f"{path} holds no data")
    return lines


def read_voltages(path, volts, net):
    """Return (instance, x, y, drop in volts) for every pin of the sign-off's voltage file."""
    lines = read_lines(path, "voltage file")
    if not lines[0].startswith("Instance,"):
        raise TraceError(f"{path} has no header line")
    pins = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            x, y, value = float(fields[3]), float(fields[4]), float(fields[5])
        except (IndexError, ValueError):
            raise TraceError(f"cannot read line {number} of {path}: {line[:80]}")
        pins.append((fields[0].replace("\\", ""), x, y, volts - value if net == "VDD" else value))
    return pins


def read_currents(path):
    """Return (layer0, x0, y0, layer1, x1, y1, amps) for every resistor of the sign-off's current file."""
    lines = read_lines(path, "current file")
    if not lines[0].startswith("Node0 Layer,"):
        raise TraceError(f"{path} has no header line")
    resistors = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            resistors.append((fields[0], float(fields[1]), float(fields[2]), fields[3], float(fields[4]),
                              float(fields[5]), abs(float(fields[6]))))
        except (IndexError, ValueError):
            raise TraceError(f"cannot read line {number} of {path}: {line[:80]}")
    return resistors


def write_png(path, width, height, rows):
    """Write 8-bit RGB rows as a PNG file."""
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


def colour(level):
    """Map 0..1 to dark blue, red, yellow and white."""
    stops = [(0.0, (10, 10, 40)), (0.4, (150, 20, 40)), (0.75, (240, 200, 30)), (1.0, (255, 255, 255))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if level <= high:
            share = (level - low) / (high - low)
            return [round(a + (b - a) * share) for a, b in zip(first, second)]
    return list(stops[-1][1])


def draw(path, resistors, window, scale, decades, marks):
    """Draw the current that the grid's M6 to M9 carries in a window, per pixel, on a log scale, with marks."""
    left, bottom, right, upper = window
    width = math.ceil((right - left) * scale)
    height = math.ceil((upper - bottom) * scale)
    grid = [[0.0] * width for _ in range(height)]
    for layer0, x0, y0, layer1, x1, y1, amps in resistors:
        if layer0 not in ("M6", "M7", "M8", "M9") or layer0 != layer1:
            continue
        steps = max(1, round(max(abs(x1 - x0), abs(y1 - y0)) * scale))
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step / steps
            y = y0 + (y1 - y0) * step / steps
            column, row = int((x - left) * scale), height - 1 - int((y - bottom) * scale)
            if 0 <= column < width and 0 <= row < height:
                grid[row][column] = max(grid[row][column], amps)
    top = max(max(row) for row in grid) or 1.0
    floor = top / 10 ** decades
    rows = []
    for row in grid:
        pixels = []
        for amps in row:
            level = 0.0 if amps <= floor else math.log10(amps / floor) / decades
            pixels += colour(level)
        rows.append(pixels)
    for x, y, size, rgb in marks:
        centre_column, centre_row = int((x - left) * scale), height - 1 - int((y - bottom) * scale)
        for offset in range(-size, size + 1):
            for column, row in ((centre_column + offset, centre_row - size), (centre_column + offset, centre_row + size),
                                (centre_column - size, centre_row + offset), (centre_column + size, centre_row + offset)):
                if 0 <= column < width and 0 <= row < height:
                    rows[row][3 * column:3 * column + 3] = rgb
    write_png(path, width, height, rows)


def trace(net, options, sources):
    print(f"{net}: reading the sign-off's files in {options.ir}")
    pins = read_voltages(os.path.join(options.ir, f"{net}.voltage.csv"), options.volts, net)
    resistors = read_currents(os.path.join(options.ir, f"{net}.current.csv"))
    report = []

    # Find the worst node, and the worst of the top's own cells
    partitions = [pin for pin in pins if pin[0] in options.partition]
    if not partitions:
        raise TraceError(f"no partition node in the {net} voltage file")
    worst = max(pins, key=lambda pin: pin[3])
    own = max((pin for pin in pins if pin[0] not in options.partition), key=lambda pin: pin[3])
    report.append(f"{net}: worst pin {worst[0]} at ({worst[1]:.3f}, {worst[2]:.3f}) um, "
                  f"{worst[3] * 1000:.1f} mV ({100 * worst[3] / options.volts:.2f}%)")
    for name, x, y, drop in sorted(partitions):
        report.append(f"{net}: partition node {name} at ({x:.3f}, {y:.3f}) um, {drop * 1000:.1f} mV")
    report.append(f"{net}: worst of the top's own cells {own[0]} at ({own[1]:.3f}, {own[2]:.3f}) um, "
                  f"{own[3] * 1000:.1f} mV ({100 * own[3] / options.volts:.2f}%)")
    name, node_x, node_y, _ = worst
    if name not in options.partition:
        raise TraceError(f"the worst {net} pin {name} is not a partition node")

    # Sum the current at each strap centre on the node's column
    centres = {}
    for layer0, x0, y0, layer1, x1, y1, amps in resistors:
        if layer0 != STRAP_LAYER or layer1 != STRAP_LAYER or abs(y0 - y1) > 1e-3:
            continue
        for x in (x0, x1):
            if abs(x - node_x) < 1e-3:
                centres[round(y0, 3)] = centres.get(round(y0, 3), 0.0) + amps
    if not centres:
        raise TraceError(f"no {STRAP_LAYER} strap of the {net} grid has a point at x = {node_x}")
    total = sum(centres.values())
    report.append(f"{net}: {total * 1000:.2f} mA enter at the centres of {len(centres)} {STRAP_LAYER} straps "
                  f"at x = {node_x:.3f} um, {min(centres.values()) * 1000:.2f} to "
                  f"{max(centres.values()) * 1000:.2f} mA each")

    # Find the crossings to the layer above beside the centres and what they carry
    crossings = {}
    for layer0, x0, y0, layer1, x1, y1, amps in resistors:
        if {layer0, layer1} != {STRAP_LAYER, CROSSING_LAYER}:
            continue
        if round(y0, 3) in centres and abs(x0 - node_x) <= NEAR_UM:
            crossings.setdefault(round(x0, 3), []).append(amps)
    beside = sum(sum(values) for values in crossings.values())
    for x, values in sorted(crossings.items()):
        report.append(f"{net}: {len(values)} {STRAP_LAYER}-{CROSSING_LAYER} vias at x = {x:.3f} um, "
                      f"{abs(x - node_x):.3f} um from the centres, carry {sum(values) * 1000:.2f} mA "
                      f"({100 * sum(values) / total:.0f}% of the centres' current), "
                      f"{max(values) * 1000:.2f} mA at most")
    far = [amps for layer0, x0, y0, layer1, x1, y1, amps in resistors
           if {layer0, layer1} == {STRAP_LAYER, CROSSING_LAYER} and round(y0, 3) in centres and abs(x0 - node_x) > NEAR_UM]
    report.append(f"{net}: the other {len(far)} vias on those straps carry {max(far, default=0.0) * 1000:.3f} mA "
                  f"at most")

    # Follow the crossing strap above
    for x in crossings:
        column = [amps for layer0, x0, y0, layer1, x1, y1, amps in resistors
                  if layer0 == CROSSING_LAYER and layer1 == CROSSING_LAYER and abs(x0 - x) < 1e-3 and abs(x1 - x) < 1e-3
                  and min(centres) - 10.0 <= y0 <= max(centres) + 10.0]
        if column:
            report.append(f"{net}: the {CROSSING_LAYER} strap at x = {x:.3f} um carries up to "
                          f"{max(column) * 1000:.2f} mA within 10 um of the straps")

    # Sum the current at each feed point
    half = options.source_size / 2
    fed = []
    for layer, x, y in sources:
        amps = sum(current for layer0, x0, y0, layer1, x1, y1, current in resistors
                   if (layer0 == layer and abs(x0 - x) <= half and abs(y0 - y) <= half) !=
                   (layer1 == layer and abs(x1 - x) <= half and abs(y1 - y) <= half))
        fed.append((amps, x, y))
    fed.sort(reverse=True)
    supplied = sum(amps for amps, *_ in fed)
    report.append(f"{net}: the {len(fed)} feed points supply {supplied * 1000:.1f} mA; the nearest to the node:")
    for amps, x, y in sorted(fed, key=lambda item: math.hypot(item[1] - node_x, item[2] - node_y))[:4]:
        report.append(f"{net}:   ({x:.1f}, {y:.1f}) um, {math.hypot(x - node_x, y - node_y):.1f} um away, "
                      f"{amps * 1000:.2f} mA")
    report.append(f"{net}: the largest feed point supplies {fed[0][0] * 1000:.2f} mA at ({fed[0][1]:.1f}, {fed[0][2]:.1f}) um")

    if options.picture and net == "VDD":
        marks = [(node_x, node_y, 6, [0, 255, 0]), (own[1], own[2], 4, [0, 255, 255])]
        marks += [(x, y, 3, [120, 200, 255]) for layer, x, y in sources]
        draw(options.picture, resistors, (0.0, 0.0, options.width, options.height), PIXELS_PER_UM, 4, marks)
        report.append(f"{net}: picture of the grid's current in {options.picture}")
        if options.zoom:
            window = tuple(float(value) for value in options.zoom.split(","))
            marks = [(node_x, y, 2, [0, 255, 0]) for y in centres] + [(own[1], own[2], 3, [0, 255, 255])]
            marks += [(x, y, 4, [120, 200, 255]) for layer, x, y in sources]
            zoomed = options.picture.replace(".png", "_zoom.png")
            draw(zoomed, resistors, window, ZOOM_PIXELS_PER_UM, 2, marks)
            report.append(f"{net}: picture of the window {options.zoom} um in {zoomed}")
    return report


def main():
    parser = argparse.ArgumentParser(description="Trace the sign-off's worst top IR drop through its own files")
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--sources", required=True, help="feed points of the supply nets")
    parser.add_argument("--source-size", type=float, default=1.6)
    parser.add_argument("--partition", action="append", required=True, help="a partition instance of the top")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--width", type=float, required=True, help="the top's width in um, for the picture")
    parser.add_argument("--height", type=float, required=True, help="the top's height in um, for the picture")
    parser.add_argument("--picture", help="PNG of the VDD grid's current")
    parser.add_argument("--zoom", help="X0,Y0,X1,Y1 in um: a second, closer picture of that window")
    parser.add_argument("--out", required=True, help="text report")
    parser.add_argument("--label", help="the run's name for the report's first line")
    options = parser.parse_args()

    try:
        sources = tomllib.loads(open(options.sources).read()).get("power", {}).get("sources", {})
        report = []
        for net in NETS:
            if not sources.get(net):
                raise TraceError(f"no feed points of {net} in {options.sources}")
            report += trace(net, options, sources[net])
    except (TraceError, OSError) as error:
        print(f"FAIL IR trace: {error}")
        return 1
    with open(options.out, "w") as output:
        output.write(f"# Generated by checks/ir_trace.py from the sign-off's IR files of {options.label or options.ir}\n")
        output.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"IR trace written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
