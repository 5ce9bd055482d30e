#!/usr/bin/env python3
# Targets that sign-off does not measure

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TOP = "tridacna_rb"
PARTITIONS = {"bank_slice": 4, "replay_ctrl": 1}

# Limits
# The planned placed cells of each level are the specification's corrected plan (the bank slice's at
# netlist freeze 89a8c14, the top's with the egress line of 4 cells)
PLACED_CELLS = {"bank_slice": 13700, "replay_ctrl": 57600, "tridacna_rb": 20400}
PLACED_CELLS_TOLERANCE = 0.10
SLVT_SHARE_MAX = 32.0
STARTING_UTILIZATION = {"bank_slice": 52.0, "replay_ctrl": 50.0}
STARTING_UTILIZATION_TOLERANCE = 2.0
CHANNEL_MAX_UM = 12.0
ASPECT_RATIO = 2.2
ASPECT_RATIO_TOLERANCE = 0.02
IR_DROP_MAX_PCT = 3.0
SUPPLY_NETS = ("VDD", "VSS")
FIRST_BOUND_CYCLES = 6
REPLAY_BOUND_CYCLES = 13

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")


class Missing(Exception):
    pass


# Class and size of each LEF macro
def read_lef(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Missing(f"missing LEF {path}")
        name = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


def read_def(path):
    if not os.path.isfile(path):
        raise Missing(f"missing DEF {path}")
    layout = {"units": None, "die": None, "rows": [], "components": []}
    component = re.compile(r"-\s+(\S+)\s+(\S+)(.*)")
    placement = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path, errors="replace") as handle:
        inside = False
        pending = ""
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
                layout["rows"].append((x, y, count_x, count_y, step_x, step_y, words[2]))
            elif words[0] == "COMPONENTS":
                inside = True
            elif inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                inside = False
            elif inside:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = component.search(pending)
                    if not match:
                        raise Missing(f"{path}: unparsed component {pending.strip()[:80]}")
                    name, master, rest = match.groups()
                    place = placement.search(rest)
                    layout["components"].append({
                        "name": name,
                        "master": master,
                        "status": place.group(1) if place else "UNPLACED",
                        "x": int(place.group(2)) if place else 0,
                        "y": int(place.group(3)) if place else 0,
                        "orient": place.group(4) if place else "N",
                    })
                    pending = ""
    if layout["units"] is None or layout["die"] is None:
        raise Missing(f"{path}: no UNITS or DIEAREA")
    if not layout["components"]:
        raise Missing(f"{path}: no components")
    return layout


# Take the box around the rows and the macros, since the rows are cut where macros stand
def core_area_um2(layout, cells, macros):
    if not layout["rows"]:
        raise Missing("the DEF has no rows")
    scale = layout["units"]
    boxes = [box(item, cells, scale) for item in macros]
    for x, y, count_x, count_y, step_x, step_y, site in layout["rows"]:
        site_width, site_height = cells.get(site, {"size": (0.054, 0.27)})["size"] or (0.054, 0.27)
        width = max(count_x * step_x / scale, site_width)
        height = max(count_y * step_y / scale, site_height)
        boxes.append((x / scale, y / scale, x / scale + width, y / scale + height))
    x_min = min(item[0] for item in boxes)
    y_min = min(item[1] for item in boxes)
    x_max = max(item[2] for item in boxes)
    y_max = max(item[3] for item in boxes)
    return (x_max - x_min) * (y_max - y_min)


# Logic cells and macros of one level
def classify(layout, cells, blocks):
    logic = []
    macros = []
    unknown = set()
    unplaced = 0
    for item in layout["components"]:
        master = item["master"]
        if master in blocks:
            continue
        info = cells.get(master)
        if info is None:
            unknown.add(master)
            continue
        if item["status"] == "UNPLACED":
            unplaced += 1
        if info["class"].startswith("BLOCK"):
            macros.append(item)
        elif not info["class"].startswith(PHYSICAL_CLASSES):
            logic.append(item)
    if unknown:
        raise Missing(f"no LEF for {len(unknown)} masters, such as {sorted(unknown)[0]}")
    return logic, macros, unplaced


def area_um2(items, cells):
    return sum(cells[item["master"]]["size"][0] * cells[item["master"]]["size"][1] for item in items)


def threshold(master):
    if master.endswith("_ASAP7_75t_SL"):
        return "SLVT"
    if master.endswith("_ASAP7_75t_L"):
        return "LVT"
    if master.endswith("_ASAP7_75t_R"):
        return "RVT"
    return "other"


def box(item, cells, scale):
    width, height = cells[item["master"]]["size"]
    if item["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = item["x"] / scale
    y = item["y"] / scale
    return x, y, x + width, y + height


# Gaps between facing partitions
def channels(layout, cells):
    scale = layout["units"]
    boxes = {item["name"]: box(item, cells, scale) for item in layout["components"] if item["master"] in PARTITIONS}
    found = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a = boxes[first]
            b = boxes[second]
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 0 and overlap_y > 0:
                found.append((first, second, -min(overlap_x, overlap_y)))
                continue
            if overlap_y > 0:
                low, high = (a, b) if a[0] < b[0] else (b, a)
                gap = high[0] - low[2]
                span = (low[2], max(low[1], high[1]), high[0], min(low[3], high[3]))
            elif overlap_x > 0:
                low, high = (a, b) if a[1] < b[1] else (b, a)
                gap = high[1] - low[3]
                span = (max(low[0], high[0]), low[3], min(low[2], high[2]), high[1])
            else:
                continue
            blocked = any(other not in (first, second)
                          and min(span[2], boxes[other][2]) > max(span[0], boxes[other][0])
                          and min(span[3], boxes[other][3]) > max(span[1], boxes[other][1])
                          for other in boxes)
            if not blocked:
                found.append((first, second, gap))
    return found


# Static drop of each supply net
def ir_drops(report_path):
    if not os.path.isfile(report_path):
        raise Missing(f"missing sign-off report {report_path}")
    with open(report_path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Missing(f"{report_path} has no IR analysis (the ir check did not run)")
    drops = {}
    for item in check.get("items", []):
        net = item.get("name", "").split("/")[-1]
        match = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        if not net or not match:
            raise Missing(f"{report_path}: unparsed IR item {item.get('name')}: {item.get('text', '')[:60]}")
        drops[net] = float(match.group(1))
    if not drops:
        raise Missing(f"{report_path}: the IR analysis lists no supply net")
    return drops


# Worst drop of each supply net that check-ir found on the top, with the partitions' current spread
def top_ir_drops(path):
    if not os.path.isfile(path):
        raise Missing(f"missing check-ir result {path} (check-ir did not run or did not solve both nets)")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("net\tdrop_pct\t"):
        raise Missing(f"{path} has no header line")
    drops = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            drops[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            raise Missing(f"cannot read line {number} of {path}: {line[:60]}")
    if not drops:
        raise Missing(f"{path} lists no supply net")
    return drops


# Latency checks and misses in the testbench logs
def bench_latency(folder):
    logs = sorted(glob.glob(os.path.join(folder, "*test=*.log")))
    if not logs:
        raise Missing(f"no testbench logs in {folder}")
    summary = re.compile(r"(\d+) cells checked against the 6-cycle bound, (\d+) replays against the 13-cycle bound")
    bound_error = re.compile(r"\b(6|13)[- ]cycles?\b|\b(6|13)-cycle\b")
    first = 0
    replay = 0
    errors = []
    for path in logs:
        run = os.path.basename(path)[:-len(".log")].removeprefix("run.")
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
        totals = [summary.search(line) for line in lines if "cycles," in line]
        totals = [match for match in totals if match]
        if not totals:
            raise Missing(f"{path} has no summary line; the run did not finish")
        first += int(totals[-1].group(1))
        replay += int(totals[-1].group(2))
        for line in lines:
            if line.startswith("ERROR") and bound_error.search(line):
                errors.append(f"{run}: {line}")
    return len(logs), first, replay, errors


def main():
    parser = argparse.ArgumentParser(description="Check the layouts and reports against the specification's targets")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="LEVEL=DEF of each level")
    parser.add_argument("--synth", action="append", default=[], help="LEVEL=synthesized netlist of a partition")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells, SRAMs and partitions")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off reports")
    parser.add_argument("--bench", default="build/signoff/tridacna_rb/bench", help="folder of the testbench logs")
    parser.add_argument("--top-ir", default="build/checks/ir/drops.tsv", help="worst drops of the top from check-ir")
    parser.add_argument("--placed-cells", action="append", default=[], help="LEVEL=planned placed cells of one level")
    arguments = parser.parse_args()

    defs = dict(item.split("=", 1) for item in arguments.defs)
    synths = dict(item.split("=", 1) for item in arguments.synth)
    planned = dict(PLACED_CELLS, **{level: int(count) for level, count in (item.split("=", 1) for item in arguments.placed_cells)})
    results = []

    def record(target, figure, limit, verdict):
        results.append((target, figure, limit, verdict))
        print(f"targets: {target}: {figure} ({limit}) {verdict}")

    try:
        cells = read_lef(arguments.lef)
    except Missing as error:
        print(f"FAIL targets: {error}")
        sys.exit(1)

    # Read each level's layout
    layouts = {}
    for level in [TOP] + list(PARTITIONS):
        path = defs.get(level)
        try:
            if path is None:
                raise Missing(f"no DEF given for {level}")
            print(f"targets: reading {path}")
            layout = read_def(path)
            logic, macros, unplaced = classify(layout, cells, PARTITIONS)
            layouts[level] = (layout, logic, macros, unplaced)
        except Missing as error:
            record(f"layout of {level}", "-", "readable", f"fail: {error}")

    # Count the placed cells of each level and of the whole design against the plan
    if len(layouts) == 1 + len(PARTITIONS):
        copies = dict(PARTITIONS, **{TOP: 1})
        counts = {level: len(layouts[level][1]) for level in layouts}
        unplaced = sum(layouts[level][3] for level in layouts)
        for level in [TOP] + list(PARTITIONS):
            low = planned[level] * (1 - PLACED_CELLS_TOLERANCE)
            high = planned[level] * (1 + PLACED_CELLS_TOLERANCE)
            verdict = "pass" if low <= counts[level] <= high else "fail"
            record(f"placed cells of {level}", f"{counts[level]:,} against {planned[level]:,}", f"{low:,.0f} to {high:,.0f}", verdict)
        total = sum(counts[level] * copies[level] for level in counts)
        whole = sum(planned[level] * copies[level] for level in copies)
        low = whole * (1 - PLACED_CELLS_TOLERANCE)
        high = whole * (1 + PLACED_CELLS_TOLERANCE)
        verdict = "pass" if low <= total <= high and unplaced == 0 else "fail"
        if unplaced:
            verdict = f"fail: {unplaced} cells unplaced"
        record("placed cells", f"{total:,} against {whole:,}", f"{low:,.0f} to {high:,.0f}", verdict)
    else:
        record("placed cells", "-", "every level's layout", "fail: a layout is missing")

    # Take the SLVT share of every level
    for level, (layout, logic, macros, unplaced) in layouts.items():
        slvt = sum(1 for item in logic if threshold(item["master"]) == "SLVT")
        share = 100.0 * slvt / len(logic) if logic else 0.0
        verdict = "pass" if logic and share <= SLVT_SHARE_MAX else "fail"
        record(f"SLVT share of {level}", f"{share:.1f}% of {len(logic):,} cells",
               f"at most {SLVT_SHARE_MAX:.0f}%", verdict)

    # Measure each partition's utilization at synthesis and placed
    for level in PARTITIONS:
        if level not in layouts:
            continue
        layout, logic, macros, unplaced = layouts[level]
        try:
            core = core_area_um2(layout, cells, macros)
            placed = 100.0 * (area_um2(logic, cells) + area_um2(macros, cells)) / core
            path = synths.get(level)
            if path is None or not os.path.isfile(path):
                raise Missing(f"missing synthesized netlist {path}")
            module = netlist.parse(path).get(level)
            if module is None:
                raise Missing(f"no module {level} in {path}")
            masters = [instance.master for instance in module.instances]
            missing = sorted({master for master in masters if master not in cells})
            if missing:
                raise Missing(f"no LEF for {missing[0]}")
            synthesized = sum(cells[master]["size"][0] * cells[master]["size"][1] for master in masters
                              if not cells[master]["class"].startswith(("BLOCK",) + PHYSICAL_CLASSES))
            starting = 100.0 * (synthesized + area_um2(macros, cells)) / core
            target = STARTING_UTILIZATION[level]
            verdict = "pass" if abs(starting - target) <= STARTING_UTILIZATION_TOLERANCE else "fail"
            record(f"starting utilization of {level}", f"{starting:.1f}% at synthesis, {placed:.1f}% placed",
                   f"{target:.0f}% +/- {STARTING_UTILIZATION_TOLERANCE:.0f} at synthesis", verdict)
        except (Missing, netlist.NetlistError) as error:
            record(f"starting utilization of {level}", "-", f"{STARTING_UTILIZATION[level]:.0f}%", f"fail: {error}")

    # Measure the channels between the top's partitions and the outline
    if TOP in layouts:
        layout = layouts[TOP][0]
        found = channels(layout, cells)
        copies = sum(1 for item in layout["components"] if item["master"] in PARTITIONS)
        if copies != sum(PARTITIONS.values()):
            record("channels", "-", "every partition placed", f"fail: {copies} partitions in the top's layout")
        elif not found:
            record("channels", "-", f"at most {CHANNEL_MAX_UM:.0f} um", "fail: no facing partitions found")
        for first, second, gap in found:
            verdict = "pass" if 0 <= gap <= CHANNEL_MAX_UM else "fail"
            if gap < 0:
                verdict = "fail: the partitions overlap"
            record(f"channel {first} to {second}", f"{gap:.3f} um", f"at most {CHANNEL_MAX_UM:.0f} um", verdict)
        x0, y0, x1, y1 = layout["die"]
        width = (x1 - x0) / layout["units"]
        height = (y1 - y0) / layout["units"]
        ratio = width / height
        verdict = "pass" if abs(ratio - ASPECT_RATIO) <= ASPECT_RATIO_TOLERANCE else "fail"
        record("outline aspect ratio", f"{ratio:.3f} ({width:.3f} x {height:.3f} um)",
               f"{ASPECT_RATIO} +/- {ASPECT_RATIO_TOLERANCE}", verdict)

    # Add the worst partition's static drop, from its sign-off, to the top's from check-ir on each rail
    try:
        top_drops = top_ir_drops(arguments.top_ir)
        partition_drops = {level: ir_drops(os.path.join(arguments.signoff, level, "report.json")) for level in PARTITIONS}
        for net in SUPPLY_NETS:
            if net not in top_drops:
                raise Missing(f"check-ir gives no drop on {net}")
            drop = top_drops[net]
            worst_level = max(PARTITIONS, key=lambda level: partition_drops[level].get(net, -1.0))
            if net not in partition_drops[worst_level]:
                raise Missing(f"no partition reports a drop on {net}")
            worst = partition_drops[worst_level][net]
            total = drop + worst
            verdict = "pass" if total <= IR_DROP_MAX_PCT else "fail"
            record(f"static IR drop on {net}", f"{total:.2f}% ({worst_level} {worst:.2f}%, top {drop:.2f}% by check-ir)",
                   f"at most {IR_DROP_MAX_PCT:.0f}%", verdict)
    except (Missing, ValueError) as error:
        record("static IR drop", "-", f"at most {IR_DROP_MAX_PCT:.0f}% per rail", f"fail: {error}")

    # Look for misses of the latency bounds in the testbench
    try:
        runs, first, replay, errors = bench_latency(arguments.bench)
        figure = f"{first:,} cells against {FIRST_BOUND_CYCLES} cycles, {replay} replays against {REPLAY_BOUND_CYCLES} in {runs} runs"
        verdict = "pass"
        if errors:
            verdict = f"fail: {len(errors)} misses, first {errors[0]}"
        elif first == 0 or replay == 0:
            verdict = "fail: a bound was never checked"
        record("latency bounds", figure, "no miss", verdict)
    except Missing as error:
        record("latency bounds", "-", "no miss", f"fail: {error}")

    failed = [target for target, figure, limit, verdict in results if verdict != "pass"]
    if failed:
        print(f"FAIL targets: {len(failed)} of {len(results)} missed: {', '.join(failed)}")
        sys.exit(1)
    print(f"PASS targets: {len(results)} of {len(results)} met")


if __name__ == "__main__":
    main()
