#!/usr/bin/env python3
# Placed cells by cause

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LEVELS = {"bank_slice": 4, "replay_ctrl": 1, "tridacna_rb": 1}
PARTITIONS = ("bank_slice", "replay_ctrl")
STAGES = ("4_scan_stitch", "5_place", "6_cts", "7_global_route", "8_detail_route", "9_eco", "final")
STAGE_NAMES = {
    "4_scan_stitch": "global placement",
    "5_place": "placement",
    "6_cts": "clock tree",
    "7_global_route": "global routing",
    "8_detail_route": "detailed routing",
    "9_eco": "ECO",
    "final": "fill",
}
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")

# Causes, found from the names that each step gives the cells that it adds
CAUSES = (
    ("port buffers", r"(input|output)\d+|input_(scan_en|test_mode)\d*"),
    ("SRAM clock buffers", r"clkbuf_sram.*"),
    ("late-capture clock buffers", r"clkbuf_late.*"),
    ("clock tree", r"clkbuf.*|clkload.*"),
    ("hold mends", r"hold_mend.*"),
    ("hold repair", r"hold\d+"),
    ("slew, load and length repair", r"(load_slew|max_length|max_cap|fanout|wire)\d*"),
    ("setup repair", r"(rebuffer|split|clone|remap|gate_clone)\d*"),
)
SINK_ORDER = ("SRAM input", "partition pin", "output port", "register", "other logic")


class Missing(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def cause_of(name, master="", synth=()):
    leaf = name.rsplit("/", 1)[-1]
    for cause, pattern in CAUSES:
        if re.fullmatch(pattern, leaf):
            return cause
    if master.startswith("TIE"):
        return "tie cells"

    # Setup repair names a copy of a cell after it
    copy = re.fullmatch(r"(.+)_\d+", name)
    if copy and copy.group(1) in synth:
        return "setup repair"
    return "other"


# Run the router on the cell lister for one database, unless its list is newer
def list_cells(database, output, layout):
    if os.path.isfile(output) and os.path.getmtime(output) >= os.path.getmtime(database):
        return
    os.makedirs(os.path.dirname(output), exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "list_cells.tcl")
    environment = dict(os.environ, LAYOUT_DB=os.path.abspath(database), CELLS_OUT=os.path.abspath(output) + ".new")
    log = output + ".log"
    with open(log, "w") as handle:
        status = subprocess.run(layout + [script], stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0 or not os.path.isfile(output + ".new"):
        raise Missing(f"the cell list of {database} failed (log {log})")
    os.replace(output + ".new", output)


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5 or fields[0] != "cell":
                raise Missing(f"{path}:{number}: unparsed line")
            cells[plain(fields[1])] = {
                "master": fields[2],
                "type": fields[3],
                "area": float(fields[4]),
                "input": fields[5] if len(fields) > 5 else "",
                "loads": fields[6].split(",") if len(fields) > 6 and fields[6] not in ("", "-") else [],
            }
    if not cells:
        raise Missing(f"{path} lists no cells")
    return cells


def is_logic(cell):
    return cell["type"] not in PHYSICAL_TYPES and not cell["type"].startswith(("BLOCK", "ENDCAP"))


def synthesized(path, level):
    if not os.path.isfile(path):
        raise Missing(f"missing synthesized netlist {path}")
    modules = netlist.parse(path)
    if level not in modules:
        raise Missing(f"no module {level} in {path}")

    # Take the cells of the submodules, such as the synchronizers, under their instance's name
    def expand(module, prefix, depth):
        cells = {}
        for instance in modules[module].instances:
            name = prefix + plain(instance.name)
            if instance.master in modules and depth < 20:
                cells.update(expand(instance.master, name + "/", depth + 1))
            else:
                cells[name] = instance.master
        return cells

    return expand(level, "", 0)


# Where a hold buffer's chain ends, and where it starts
def end_kind(end, cells):
    if end.startswith("port:"):
        return "output port"
    name, _, master = end.partition(":")
    name = plain(name.rsplit("/", 1)[0])
    if master.startswith("fakeram"):
        return "SRAM input"
    if master in LEVELS:
        return "partition pin"
    if re.search(r"DFF|SDF|DHL|DLL|ICG", master):
        return "register"
    return "other logic"


def hold_sinks(name, cells, seen=None):
    seen = seen if seen is not None else set()
    kinds = set()
    for load in cells[name]["loads"]:
        target = plain(load.partition(":")[0].rsplit("/", 1)[0]) if not load.startswith("port:") else None
        if target and target in cells and cause_of(target) in ("hold repair", "hold mends") and target not in seen:
            seen.add(target)
            kinds |= hold_sinks(target, cells, seen)
        elif target and cause_of(target) == "port buffers":
            kinds.add("output port")
        else:
            kinds.add(end_kind(load, cells))
    return kinds


def hold_source(name, cells):
    for _ in range(200):
        driver = cells[name]["input"]
        if driver.startswith("port:"):
            return "input port"
        target = plain(driver.partition(":")[0].rsplit("/", 1)[0])
        if target in cells and cause_of(target) in ("hold repair", "hold mends"):
            name = target
            continue
        if cause_of(target) == "port buffers":
            return "input port"
        kind = end_kind(driver, cells)
        return {"SRAM input": "SRAM output", "partition pin": "partition pin"}.get(kind, kind)
    return "other logic"


def breakdown(level, folder, synth_path, listing, layout):
    print(f"size: {level}: reading the synthesized netlist")
    synth = synthesized(synth_path, level)
    synth_logic = {name for name, master in synth.items() if not master.startswith("fakeram") and master not in LEVELS}

    # List each stage's database that is older than the next one; a stage rebuilt after its
    # successor belongs to another run and is left out
    stages = []
    newest = None
    for stage in reversed(STAGES):
        database = os.path.join(folder, f"{stage}.odb")
        if not os.path.isfile(database):
            if stage == "final":
                raise Missing(f"missing {database}")
            print(f"size: {level}: no {stage}.odb, its steps join the next stage")
            continue
        mtime = os.path.getmtime(database)
        if newest is not None and mtime > newest:
            print(f"size: {level}: {stage}.odb is newer than the stage after it, so another run made it; left out")
            continue
        newest = mtime
        stages.insert(0, stage)
    # Name each stage read by the steps since the one before it
    labels = {}
    for index, stage in enumerate(stages):
        first = STAGES[STAGES.index(stages[index - 1]) + 1] if index else stage
        labels[stage] = STAGE_NAMES[stage] if first == stage else f"{STAGE_NAMES[first]} to {STAGE_NAMES[stage]}"

    cells_by_stage = {}
    for stage in stages:
        output = os.path.join(listing, level, f"{stage}.tsv")
        print(f"size: {level}: listing {stage}")
        list_cells(os.path.join(folder, f"{stage}.odb"), output, layout)
        cells_by_stage[stage] = read_cells(output)

    final = cells_by_stage["final"]
    logic = {name: cell for name, cell in final.items() if is_logic(cell)}
    kept = synth_logic & set(logic)
    removed = len(synth_logic - set(logic))
    unknown_masters = sorted({cell["master"] for name, cell in logic.items()
                              if name not in synth_logic and cause_of(name, cell["master"], synth_logic) == "other"})

    # Stage at which each added cell first appears
    first_stage = {}
    for stage in stages:
        for name, cell in cells_by_stage[stage].items():
            if is_logic(cell) and name not in synth_logic and name not in first_stage:
                first_stage[name] = stage

    rows = {}
    for name, cell in logic.items():
        if name in synth_logic:
            continue
        cause = cause_of(name, cell["master"], synth_logic)
        stage = first_stage.get(name, "final")
        row = rows.setdefault(cause, {"cells": 0, "area": 0.0, "stages": {}})
        row["cells"] += 1
        row["area"] += cell["area"]
        row["stages"][stage] = row["stages"].get(stage, 0) + 1

    # Hold buffers by where their chains end and start
    sinks = {}
    sources = {}
    for name, cell in logic.items():
        if cause_of(name) not in ("hold repair", "hold mends"):
            continue
        kinds = hold_sinks(name, final)
        kind = next((item for item in SINK_ORDER if item in kinds), "other logic")
        entry = sinks.setdefault(kind, [0, 0.0])
        entry[0] += 1
        entry[1] += cell["area"]
        source = hold_source(name, final)
        sources[source] = sources.get(source, 0) + 1

    physical = {"taps and end caps": 0, "fill": 0}
    for cell in final.values():
        if cell["type"] == "CORE_SPACER":
            physical["fill"] += 1
        elif cell["type"] in PHYSICAL_TYPES or cell["type"].startswith("ENDCAP"):
            physical["taps and end caps"] += 1

    return {
        "level": level,
        "stages": stages,
        "labels": labels,
        "synthesized": len(synth_logic),
        "synthesized_area": sum(final[name]["area"] for name in kept),
        "removed": removed,
        "rows": rows,
        "placed": len(logic),
        "placed_area": sum(cell["area"] for cell in logic.values()),
        "sinks": sinks,
        "sources": sources,
        "physical": physical,
        "unknown": unknown_masters,
    }


def write_report(results, path):
    lines = []
    causes = [cause for cause, _ in CAUSES] + ["tie cells", "other"]
    header = ["cause"] + [result["level"] for result in results] + ["whole design"]
    lines.append("\t".join(header))

    def whole(values):
        return sum(value * LEVELS[result["level"]] for value, result in zip(values, results))

    values = [result["synthesized"] for result in results]
    lines.append("\t".join(["synthesized logic cells"] + [f"{value:,}" for value in values] + [f"{whole(values):,}"]))
    values = [-result["removed"] for result in results]
    lines.append("\t".join(["synthesized cells removed by repair"] + [f"{value:,}" for value in values] + [f"{whole(values):,}"]))
    for cause in causes:
        values = [result["rows"].get(cause, {}).get("cells", 0) for result in results]
        if not any(values):
            continue
        lines.append("\t".join([cause] + [f"+{value:,}" for value in values] + [f"+{whole(values):,}"]))
    values = [result["placed"] for result in results]
    lines.append("\t".join(["placed and routed logic cells"] + [f"{value:,}" for value in values] + [f"{whole(values):,}"]))
    lines.append("")

    lines.append("\t".join(["area (um2)"] + [result["level"] for result in results] + ["whole design"]))
    for cause in causes:
        values = [result["rows"].get(cause, {}).get("area", 0.0) for result in results]
        if not any(values):
            continue
        lines.append("\t".join([cause] + [f"{value:,.1f}" for value in values] + [f"{whole(values):,.1f}"]))
    values = [result["placed_area"] for result in results]
    lines.append("\t".join(["placed and routed logic"] + [f"{value:,.1f}" for value in values] + [f"{whole(values):,.1f}"]))
    lines.append("")

    for result in results:
        lines.append(f"{result['level']}: stages read: {', '.join(result['stages'])}")
        for cause in causes:
            row = result["rows"].get(cause)
            if row:
                spread = ", ".join(f"{result['labels'][stage]} {count:,}" for stage, count in sorted(row["stages"].items(), key=lambda item: STAGES.index(item[0])))
                lines.append(f"{result['level']}: {cause}: first seen at {spread}")
        for kind in SINK_ORDER:
            if kind in result["sinks"]:
                count, area = result["sinks"][kind]
                lines.append(f"{result['level']}: hold buffers ending at {kind}: {count:,} ({area:,.1f} um2)")
        for kind, count in sorted(result["sources"].items()):
            lines.append(f"{result['level']}: hold buffers starting from {kind}: {count:,}")
        lines.append(f"{result['level']}: left out: {result['physical']['taps and end caps']:,} taps and end caps, {result['physical']['fill']:,} fill cells")
        if result["unknown"]:
            lines.append(f"{result['level']}: added cells of no known cause, such as masters {', '.join(result['unknown'][:5])}")
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Break each level's growth from synthesis to the routed layout down by cause")
    parser.add_argument("--flow", default="build/flow", help="folder of the levels' layout databases")
    parser.add_argument("--build", default="build/checks/size", help="folder for the cell lists and the report")
    arguments = parser.parse_args()

    layout = shlex.split(os.environ.get("LAYOUT", ""))
    if not layout:
        print("FAIL size: no router given (LAYOUT is empty)")
        sys.exit(1)
    os.makedirs(arguments.build, exist_ok=True)
    results = []
    try:
        for level in LEVELS:
            folder = os.path.join(arguments.flow, level)
            synth_path = os.path.join(folder, "synth", f"{level}.v")
            results.append(breakdown(level, folder, synth_path, arguments.build, layout))
    except (Missing, netlist.NetlistError) as error:
        print(f"FAIL size: {error}")
        sys.exit(1)

    report = os.path.join(arguments.build, "breakdown.txt")
    print(write_report(results, report), end="")
    unknown = [result["level"] for result in results if result["unknown"] or result["rows"].get("other")]
    total = sum(result["placed"] * LEVELS[result["level"]] for result in results)
    if unknown:
        print(f"FAIL size: cells of no known cause at {', '.join(unknown)}; {total:,} placed cells in {report}")
        sys.exit(1)
    print(f"PASS size: {total:,} placed cells, each with its cause, in {report}")


if __name__ == "__main__":
    main()
