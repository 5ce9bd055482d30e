#!/usr/bin/env python3
# Spread static drop of the top

import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
import tomllib

NETS = ("VDD", "VSS")
# Worst drop of each net, which the targets check reads
DROPS_FILE = "drops.tsv"
STRAP_LAYER = "M6"
BIN_WIDTH = 10.8
TAP_WIDTH = 0.144
PIECE_WIDTH = 5.4
PIECE_HEIGHT = 2.7
POWER_TOLERANCE = 0.005


class CheckError(Exception):
    pass


def read_text(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"no {what}: {path}")
    with open(path) as handle:
        return handle.read()


def keyed(options, what):
    table = {}
    for option in options:
        name, separator, path = option.partition("=")
        if not separator or not name or not path:
            raise CheckError(f"{what} '{option}' is not NAME=PATH")
        table[name] = path
    return table


def read_sizes(paths):
    """Return the size in microns of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        text = read_text(path, "LEF file")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_straps(path, master):
    """Return the size of a partition's abstract and its supply straps on the strap layer."""
    text = read_text(path, "partition abstract")
    block = re.search(rf"^MACRO {master}\b(.*?)^END {master}\b", text, re.S | re.M)
    if not block:
        raise CheckError(f"no macro {master} in {path}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block.group(1))
    if not size:
        raise CheckError(f"no size of {master} in {path}")
    straps = {}
    for net in NETS:
        pin = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", block.group(1), re.S | re.M)
        if not pin:
            raise CheckError(f"no {net} pin on {master} in {path}")
        boxes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin.group(1), re.S):
            if layer != STRAP_LAYER:
                continue
            for x1, y1, x2, y2 in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects):
                x1, y1, x2, y2 = map(float, (x1, y1, x2, y2))
                if x2 - x1 < y2 - y1:
                    raise CheckError(f"{net} strap of {master} at x {x1:.3f} runs vertically")
                boxes.append((x1, y1, x2, y2))
        if not boxes:
            raise CheckError(f"no {STRAP_LAYER} {net} straps on {master} in {path}")
        straps[net] = sorted(boxes, key=lambda box: box[1])
    return (float(size.group(1)), float(size.group(2))), straps


def read_components(path, wanted=None):
    """Return name, master, x, y and orientation of each placed component of a DEF."""
    text = read_text(path, "DEF")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise CheckError(f"no units or no components in {path}")
    scale = float(units.group(1))
    components = []
    entries = re.findall(r"^\s*- (\S+) (\S+)(.*?);\s*$", section.group(2), re.M)
    if len(entries) != int(section.group(1)):
        raise CheckError(f"read {len(entries)} of the {section.group(1)} components of {path}")
    for name, master, rest in entries:
        if wanted is not None and master not in wanted:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            raise CheckError(f"{name} in {path} is not placed")
        components.append((name.replace("\\", ""), master, int(place.group(1)) / scale,
                           int(place.group(2)) / scale, place.group(3)))
    return components


def read_power(path):
    """Return the total power in watts of each instance of a power report."""
    text = read_text(path, "power report")
    lines = text.splitlines()
    if not lines or lines[0].split("\t")[0] != "instance":
        raise CheckError(f"{path} has no header line")
    header = lines[0].split("\t")
    if "total_w" not in header:
        raise CheckError(f"{path} has no total_w column")
    column = header.index("total_w")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[0]] = float(fields[column])
        except (IndexError, ValueError):
            raise CheckError(f"cannot read line {number} of {path}: {line[:80]}")
    return power


def to_top(point, size, origin, orientation):
    """Map a point of a partition to the top for its placement."""
    x, y = point
    width, height = size
    if orientation == "N":
        return origin[0] + x, origin[1] + y
    if orientation == "FN":
        return origin[0] + width - x, origin[1] + y
    if orientation == "FS":
        return origin[0] + x, origin[1] + height - y
    if orientation == "S":
        return origin[0] + width - x, origin[1] + height - y
    raise CheckError(f"orientation {orientation} of a partition is not handled")


def spread_partition(name, files, sizes):
    """Return the taps of one partition in its own coordinates and its power in watts."""
    size, straps = read_straps(files["abstract"], name)
    power = read_power(files["power"])
    limits = tomllib.loads(read_text(files["limits"], "partition limits"))
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    report = json.loads(read_text(files["report"], "partition sign-off report"))
    expected = report.get("figures", {}).get("power_mw")
    if not isinstance(expected, (int, float)):
        raise CheckError(f"no power_mw in {files['report']}")

    # Find each cell's centre and power
    cells = read_components(files["def"])
    placed = set()
    taps = {net: {} for net in NETS}
    total = 0.0
    for cell, master, x, y, orientation in cells:
        watts = power.get(cell, 0.0) + macro_mw.get(master, 0.0) / 1000.0
        placed.add(cell)
        if watts <= 0.0:
            continue
        if master not in sizes:
            raise CheckError(f"no size of cell {master} ({cell}) in the LEF files")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        total += watts

        # Split a large cell, an SRAM above all, into pieces of even power, since it draws its
        # current over the supply pins that cross the whole of it
        columns = max(1, math.ceil(width / PIECE_WIDTH))
        rows = max(1, math.ceil(height / PIECE_HEIGHT))
        share = watts / (columns * rows)
        for column in range(columns):
            centre_x = x + (column + 0.5) * width / columns
            for row in range(rows):
                centre_y = y + (row + 0.5) * height / rows

                # Give the current to the nearest strap of each net, binned along the strap
                for net in NETS:
                    strap = min(range(len(straps[net])), key=lambda index: abs(
                        (straps[net][index][1] + straps[net][index][3]) / 2 - centre_y))
                    x1, y1, x2, y2 = straps[net][strap]
                    along = min(max(centre_x, x1), x2)
                    key = (strap, int((along - x1) // BIN_WIDTH))
                    bin_power, bin_moment = taps[net].get(key, (0.0, 0.0))
                    taps[net][key] = (bin_power + share, bin_moment + share * along)

    missing = [cell for cell, watts in power.items() if watts > 0.0 and cell not in placed]
    if missing:
        raise CheckError(f"{len(missing)} cells of {files['power']} are not in {files['def']}, e.g. {missing[0]}")
    if abs(total * 1000.0 - expected) > POWER_TOLERANCE * expected:
        raise CheckError(f"{name}: the cells draw {total * 1000.0:.3f} mW, its sign-off run {expected:.3f} mW")

    result = {}
    for net in NETS:
        result[net] = []
        for (strap, _), (watts, moment) in sorted(taps[net].items()):
            x1, y1, x2, y2 = straps[net][strap]
            result[net].append((moment / watts, (y1 + y2) / 2, y2 - y1, watts))
    print(f"{name}: {total * 1000.0:.2f} mW over {len(cells)} cells, "
          f"{len(result['VDD'])} VDD and {len(result['VSS'])} VSS taps")
    return size, straps, result, total


def strap_currents(path):
    """Sum the current of the sign-off's strap segments at each M6 point of its solution."""
    lines = read_text(path, "sign-off current file").splitlines()
    if not lines or not lines[0].startswith("Node0 Layer,"):
        raise CheckError(f"{path} has no header line")
    found = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 7:
            raise CheckError(f"cannot read line {number} of {path}: {line[:80]}")
        if fields[0] != STRAP_LAYER or fields[3] != STRAP_LAYER:
            continue
        try:
            amps = abs(float(fields[6]))
            ends = [(round(float(fields[1]), 3), round(float(fields[2]), 3)),
                    (round(float(fields[4]), 3), round(float(fields[5]), 3))]
        except ValueError:
            raise CheckError(f"cannot read line {number} of {path}: {line[:80]}")
        for end in ends:
            found[end] = found.get(end, 0.0) + amps
    return found


def prepare(options):
    """Write the taps, the other cells' powers and the feed points for the router."""
    partitions = {}
    for field in ("def", "power", "abstract", "limits", "report"):
        for name, path in keyed(getattr(options, "partition_" + field), "partition " + field).items():
            partitions.setdefault(name, {})[field] = path
    for name, files in partitions.items():
        for field in ("def", "power", "abstract", "limits", "report"):
            if field not in files:
                raise CheckError(f"partition {name} has no {field} file")
    if not partitions:
        raise CheckError("no partitions given")

    sizes = read_sizes(options.lef)
    spread = {name: spread_partition(name, files, sizes) for name, files in partitions.items()}

    # Place each partition's taps for each of its instances
    instances = read_components(options.layout, set(partitions))
    if not instances:
        raise CheckError(f"no instance of {', '.join(partitions)} in {options.layout}")
    os.makedirs(options.build, exist_ok=True)
    lumped = {net: strap_currents(os.path.join(options.lumped, f"{net}.current.csv")) for net in NETS} \
        if options.lumped else None
    heights = {net: set() for net in NETS}
    total = 0.0
    with open(os.path.join(options.build, "taps.tsv"), "w") as output, \
            open(os.path.join(options.build, "straps.tsv"), "w") as strap_output:
        for instance, master, x, y, orientation in instances:
            size, straps, taps, watts = spread[master]
            total += watts
            for net in NETS:
                for x1, y1, x2, y2 in straps[net]:
                    corner1 = to_top((x1, y1), size, (x, y), orientation)
                    corner2 = to_top((x2, y2), size, (x, y), orientation)
                    strap_output.write(f"{net}\t{STRAP_LAYER}\t{min(corner1[0], corner2[0]):.4f}\t"
                                       f"{min(corner1[1], corner2[1]):.4f}\t{max(corner1[0], corner2[0]):.4f}\t"
                                       f"{max(corner1[1], corner2[1]):.4f}\n")
            for net in NETS:
                for number, (tap_x, tap_y, height, tap_watts) in enumerate(taps[net]):
                    top_x, top_y = to_top((tap_x, tap_y), size, (x, y), orientation)
                    heights[net].add(round(height, 4))
                    if not options.lumped:
                        output.write(f"{net}\t{instance}\t{number}\t{top_x:.4f}\t{top_y:.4f}\t{tap_watts:.6e}\n")
                centres = []
                if options.lumped:
                    # The sign-off command's model: the current that its own solution sends into the
                    # centre of each strap, and nowhere else
                    for number, (x1, y1, x2, y2) in enumerate(straps[net]):
                        corner1 = to_top((x1, y1), size, (x, y), orientation)
                        corner2 = to_top((x2, y2), size, (x, y), orientation)
                        centre = ((corner1[0] + corner2[0]) / 2, (corner1[1] + corner2[1]) / 2)
                        amps = lumped[net].get((round(centre[0], 3), round(centre[1], 3)))
                        if amps is None:
                            raise CheckError(f"no current at the centre {centre} of a {net} strap of {instance} "
                                             f"in the sign-off's current file")
                        output.write(f"{net}\t{instance}\t{number}\t{centre[0]:.4f}\t{centre[1]:.4f}\t"
                                     f"{amps * options.volts:.6e}\n")
                        centres.append(amps)
                    print(f"{instance} {net}: {sum(centres) * 1000.0:.3f} mA at the centres of {len(centres)} "
                          f"straps in the sign-off's solution, {watts * 1000.0 / options.volts:.3f} mA "
                          f"from its power")
    for net in NETS:
        if len(heights[net]) != 1:
            raise CheckError(f"the {net} straps of the partitions differ in width: {sorted(heights[net])}")
    with open(os.path.join(options.build, "taps.lef"), "w") as output:
        output.write("# Generated by checks/top_ir.py: a tap cell for each supply net\n")
        output.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n')
        for net in NETS:
            height = heights[net].pop()
            use = "POWER" if net == "VDD" else "GROUND"
            output.write(f"MACRO ir_tap_{net}\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n"
                         f"  SIZE {TAP_WIDTH:.3f} BY {height:.3f} ;\n"
                         f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n"
                         f"      LAYER {STRAP_LAYER} ;\n        RECT 0 0 {TAP_WIDTH:.3f} {height:.3f} ;\n"
                         f"    END\n  END {net}\nEND ir_tap_{net}\n")
        output.write("END LIBRARY\n")
    with open(os.path.join(options.build, "partitions.txt"), "w") as output:
        output.write("\n".join(instance for instance, *_ in instances) + "\n")

    # Keep the top's own cells at their sign-off power
    top_power = read_power(options.top_power)
    names = {instance for instance, *_ in instances}
    own = 0.0
    with open(os.path.join(options.build, "cells.tsv"), "w") as output:
        for cell, watts in top_power.items():
            if watts > 0.0 and cell not in names:
                output.write(f"{cell}\t{watts:.6e}\n")
                own += watts

    # Write the feed points, a file for each net
    sources = tomllib.loads(read_text(options.sources, "feed points")).get("power", {}).get("sources", {})
    for net in NETS:
        points = sources.get(net)
        if not points:
            raise CheckError(f"no feed points of {net} in {options.sources}")
        volts = options.volts if net == "VDD" else 0.0
        with open(os.path.join(options.build, f"{net}.vsrc"), "w") as output:
            for layer, x, y in points:
                output.write(f"{x},{y},{options.source_size},{volts}\n")
        print(f"{net}: {len(points)} feed points on {points[0][0]}")
    print(f"top: {own * 1000.0:.2f} mW in its own cells, {total * 1000.0:.2f} mW in {len(instances)} partitions")


def judge(options):
    """Find the worst pin of each net and compare its drop with the limit."""
    limits = tomllib.loads(read_text(options.limits, "limits"))
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit, (int, float)):
        raise CheckError(f"no ir_drop_pct in {options.limits}")
    if options.limit is not None:
        limit = options.limit
    verdicts = []
    worsts = []
    for net in NETS:
        path = os.path.join(options.build, f"{net}.voltage.csv")
        lines = read_text(path, f"voltage file of {net}").splitlines()
        if len(lines) < 2 or not lines[0].startswith("Instance,"):
            raise CheckError(f"{path} has no voltages")
        worst = None
        for number, line in enumerate(lines[1:], 2):
            fields = line.split(",")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                raise CheckError(f"cannot read line {number} of {path}: {line[:80]}")
            if not math.isfinite(volts):
                raise CheckError(f"line {number} of {path} has no voltage")
            drop = options.volts - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, fields[0], x, y)
        drop, instance, x, y = worst
        percent = 100.0 * drop / options.volts
        verdicts.append((net, percent))
        worsts.append(f"{net}\t{percent:.4f}\t{drop * 1000.0:.2f}\t{instance}\t{x:.3f}\t{y:.3f}\n")
        print(f"{net}: worst drop {drop * 1000.0:.1f} mV ({percent:.2f}%) at {instance} ({x:.1f}, {y:.1f}) um")

    figures = ", ".join(f"{net} {percent:.2f}%" for net, percent in verdicts)
    if options.lumped:
        print(f"top IR drop with each partition's power at its strap centres: {figures}; no verdict")
        return 0

    # Leave each net's worst drop for the targets check, whatever the verdict
    with open(os.path.join(options.build, DROPS_FILE), "w") as output:
        output.write("net\tdrop_pct\tdrop_mv\tinstance\tx_um\ty_um\n")
        output.writelines(worsts)
    failed = [f"{net} {percent:.2f}%" for net, percent in verdicts if percent > limit]
    if failed:
        print(f"FAIL top IR drop: {', '.join(failed)} over the limit of {limit}%")
        return 1
    print(f"PASS top IR drop: {figures}, limit {limit}%")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top with the partitions' current spread")
    parser.add_argument("--layout", required=True, help="the top's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, the technology's first")
    parser.add_argument("--top-power", required=True, help="power of each instance of the top")
    parser.add_argument("--partition-def", action="append", default=[], metavar="NAME=PATH")
    parser.add_argument("--partition-power", action="append", default=[], metavar="NAME=PATH")
    parser.add_argument("--partition-abstract", action="append", default=[], metavar="NAME=PATH")
    parser.add_argument("--partition-limits", action="append", default=[], metavar="NAME=PATH")
    parser.add_argument("--partition-report", action="append", default=[], metavar="NAME=PATH")
    parser.add_argument("--sources", required=True, help="feed points of the supply nets")
    parser.add_argument("--source-size", type=float, default=1.6, help="side of a feed point in um")
    parser.add_argument("--limits", required=True, help="the top's limits")
    parser.add_argument("--limit", type=float, help="drop limit in percent in place of the limits file's")
    parser.add_argument("--volts", type=float, required=True, help="supply voltage")
    parser.add_argument("--resistances", required=True, help="the kit's layer resistances (setRC.tcl)")
    parser.add_argument("--lumped", metavar="DIR",
                        help="the sign-off's IR folder: put at the centre of each partition strap the current that its "
                             "solution sends there, in place of the spread taps, and report the drop without a verdict")
    parser.add_argument("--script", default="checks/top_ir.tcl")
    parser.add_argument("--build", required=True)
    options = parser.parse_args()

    try:
        print("top IR drop: spreading the partitions' current")
        for stale in [f"{net}.voltage.csv" for net in NETS] + [DROPS_FILE]:
            stale = os.path.join(options.build, stale)
            if os.path.exists(stale):
                os.remove(stale)
        prepare(options)

        # Solve both nets in the router
        command = shlex.split(os.environ.get("LAYOUT", ""))
        if not command:
            raise CheckError("no router given (LAYOUT is empty)")
        log = os.path.join(options.build, "top_ir.log")
        read_text(options.resistances, "layer resistances")
        environment = dict(os.environ, IR_BUILD=os.path.abspath(options.build),
                           IR_RESISTANCES=os.path.abspath(options.resistances), IR_VOLTS=str(options.volts),
                           IR_LAYOUT=os.path.abspath(options.layout),
                           IR_LEFS=" ".join(os.path.abspath(path) for path in options.lef))
        print(f"top IR drop: solving the grid, log in {log}")
        with open(log, "w") as output:
            status = subprocess.run(command + [os.path.abspath(options.script)], stdout=output,
                                    stderr=subprocess.STDOUT, env=environment).returncode
        if status != 0:
            raise CheckError(f"the router ended with status {status}, see {log}")
        if "IR SOLVED" not in read_text(log, "router log"):
            raise CheckError(f"the router did not finish both nets, see {log}")
        return judge(options)
    except CheckError as error:
        print(f"FAIL top IR drop: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
