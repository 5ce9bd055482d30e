#!/usr/bin/env python3
# Small layouts and reports for the target check

import argparse
import json
import os

SCALE = 1000
CELL = (2.16, 2.7)
SRAM = (20.0, 40.0)
SLICE = (54.0, 84.0)
CONTROLLER = (104.0, 50.0)
MARGIN = 2.0


def lef(path):
    with open(path, "w") as handle:
        for vt in ("R", "L", "SL"):
            handle.write(f"MACRO CELL_ASAP7_75t_{vt}\n  CLASS CORE ;\n  SIZE {CELL[0]} BY {CELL[1]} ;\nEND CELL_ASAP7_75t_{vt}\n\n")
        handle.write("MACRO TAPCELL_ASAP7_75t_R\n  CLASS CORE WELLTAP ;\n  SIZE 0.108 BY 0.27 ;\nEND TAPCELL_ASAP7_75t_R\n\n")
        handle.write(f"MACRO sram\n  CLASS BLOCK ;\n  SIZE {SRAM[0]} BY {SRAM[1]} ;\nEND sram\n\n")
        handle.write(f"MACRO bank_slice\n  CLASS BLOCK ;\n  SIZE {SLICE[0]} BY {SLICE[1]} ;\nEND bank_slice\n\n")
        handle.write(f"MACRO replay_ctrl\n  CLASS BLOCK ;\n  SIZE {CONTROLLER[0]} BY {CONTROLLER[1]} ;\nEND replay_ctrl\n")


def units(value):
    return int(round(value * SCALE))


def write_def(path, name, die, components):
    width, height = die
    rows = int((height - 2 * MARGIN) / 0.27)
    sites = int((width - 2 * MARGIN) / 0.054)
    with open(path, "w") as handle:
        handle.write(f"VERSION 5.8 ;\nDESIGN {name} ;\nUNITS DISTANCE MICRONS {SCALE} ;\n")
        handle.write(f"DIEAREA ( 0 0 ) ( {units(width)} {units(height)} ) ;\n")
        for row in range(rows):
            handle.write(f"ROW ROW_{row} asap7sc7p5t {units(MARGIN)} {units(MARGIN + 0.27 * row)} N DO {sites} BY 1 STEP 54 0 ;\n")
        handle.write(f"COMPONENTS {len(components)} ;\n")
        for instance, master, x, y in components:
            handle.write(f"    - {instance} {master} + PLACED ( {units(x)} {units(y)} ) N ;\n")
        handle.write("END COMPONENTS\nEND DESIGN\n")


def logic(prefix, count, slvt_share):
    slvt = int(round(count * slvt_share))
    return [(f"{prefix}{index}", f"CELL_ASAP7_75t_{'SL' if index < slvt else 'R'}", MARGIN + 1, MARGIN + 50)
            for index in range(count)]


def synth(path, name, count):
    with open(path, "w") as handle:
        handle.write(f"module {name} (clk);\n  input clk;\n")
        for index in range(count):
            handle.write(f"  CELL_ASAP7_75t_R cell{index} (.A(clk));\n")
        handle.write("  sram memory (.clk(clk));\nendmodule\n")


def report(folder, level, drops):
    os.makedirs(os.path.join(folder, level), exist_ok=True)
    items = [{"name": net, "status": "pass", "text": f"{drop:.2f}% drop"} for net, drop in drops.items()]
    data = {"name": level, "checks": {"ir": {"status": "pass", "items": items, "figures": {}, "notes": []}}}
    with open(os.path.join(folder, level, "report.json"), "w") as handle:
        json.dump(data, handle, indent=1)


def main():
    parser = argparse.ArgumentParser(description="Write a small design for the target check, with one fault or none")
    parser.add_argument("folder")
    parser.add_argument("--fault", default="none",
                        choices=["none", "cells", "slvt", "utilization", "channel", "aspect", "ir_vdd", "ir_vss",
                                 "no_ir", "no_top_ir", "latency"])
    arguments = parser.parse_args()
    fault = arguments.fault
    folder = arguments.folder
    os.makedirs(folder, exist_ok=True)
    lef(os.path.join(folder, "cells.lef"))

    # Write the partitions
    slice_die = SLICE
    slice_components = logic("slice_cell", 240, 0.40 if fault == "slvt" else 0.20)
    slice_components.append(("memory", "sram", MARGIN, MARGIN))
    write_def(os.path.join(folder, "bank_slice.def"), "bank_slice", slice_die, slice_components)
    synth(os.path.join(folder, "bank_slice.v"), "bank_slice", 300 if fault == "utilization" else 220)
    controller_components = logic("control_cell", 240, 0.20)
    controller_components.append(("memory", "sram", MARGIN, MARGIN))
    write_def(os.path.join(folder, "replay_ctrl.def"), "replay_ctrl", CONTROLLER, controller_components)
    synth(os.path.join(folder, "replay_ctrl.v"), "replay_ctrl", 256)

    # Place four slices in a row and the controller above them
    gap = 13.0 if fault == "channel" else 5.4
    top_components = logic("top_cell", 250 if fault == "cells" else 50, 0.0)
    for index in range(4):
        top_components.append((f"u_slice{index}", "bank_slice", 10 + index * (SLICE[0] + gap), 10))
    top_components.append(("u_ctrl", "replay_ctrl", 10, 10 + SLICE[1] + 10.8))
    height = 160.0
    width = height * (2.5 if fault == "aspect" else 2.2)
    write_def(os.path.join(folder, "tridacna_rb.def"), "tridacna_rb", (width, height), top_components)

    # Write the sign-off reports and a testbench log
    reports = os.path.join(folder, "signoff")
    if fault != "no_ir":
        # The top's own report carries the sign-off's lumped figure, which the targets do not read
        report(reports, "tridacna_rb", {"VDD": 5.0, "VSS": 3.8})
        report(reports, "bank_slice", {"VDD": 0.8, "VSS": 0.7})
        report(reports, "replay_ctrl", {"VDD": 1.0, "VSS": 0.6})

    # Write check-ir's result: within the top's share of 2%, or over it on one net
    if fault != "no_top_ir":
        os.makedirs(os.path.join(folder, "ir"), exist_ok=True)
        with open(os.path.join(folder, "ir", "drops.tsv"), "w") as handle:
            handle.write("net\tdrop_pct\tdrop_mv\tinstance\tx_um\ty_um\n")
            handle.write(f"VDD\t{2.1 if fault == 'ir_vdd' else 1.6:.4f}\t11.20\ttap_1\t20.000\t140.000\n")
            handle.write(f"VSS\t{2.5 if fault == 'ir_vss' else 1.7:.4f}\t11.90\ttap_2\t30.000\t140.000\n")
    bench = os.path.join(folder, "bench")
    os.makedirs(bench, exist_ok=True)
    with open(os.path.join(bench, "run.test=latency,seed=10.log"), "w") as handle:
        if fault == "latency":
            handle.write("ERROR cycle 700: class 1 seq 4 (NACK into an idle egress) did not start by cycle 700, "
                         "13 cycles after cycle 687\n")
        handle.write("1626 cycles, 254 cells in, 630 cells out, 1 frames cut, 188 cells checked against the "
                     "6-cycle bound, 9 replays against the 13-cycle bound\nBENCH PASS\n")


if __name__ == "__main__":
    main()
