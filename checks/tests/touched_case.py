#!/usr/bin/env python3
# Small start and ECO layouts for the touched-instance count

import argparse
import os

SCALE = 1000
CELLS = 200
FAULTS = ("none", "over", "macro", "unread")


def write_def(path, components, declared=None):
    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN small ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        handle.write("DIEAREA ( 0 0 ) ( 100000 100000 ) ;\n")
        handle.write(f"COMPONENTS {len(components) if declared is None else declared} ;\n")
        for instance, master, x, y in components:
            handle.write(f"    - {instance} {master} + SOURCE DIST + PLACED ( {x} {y} ) N ;\n")
        handle.write("END COMPONENTS\nEND DESIGN\n")


def start():
    components = [(f"cell{index}", "NAND2x1_ASAP7_75t_R", 1000 + 54 * index, 2000) for index in range(CELLS)]
    components += [(f"TAP_{index}", "TAPCELL_ASAP7_75t_R", 500, 2000 + 270 * index) for index in range(20)]
    components += [(f"FILLER_{index}", "FILLER_ASAP7_75t_R", 30000 + 54 * index, 4000) for index in range(50)]
    components.append(("u_memory", "fakeram_256x64", 50000, 50000))
    return components


def main():
    parser = argparse.ArgumentParser(description="Write a start layout and two ECO rounds, with one fault")
    parser.add_argument("folder")
    parser.add_argument("--fault", choices=FAULTS, default="none")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)

    # Round 1: two threshold swaps, one resize and two moved cells; the fill is placed anew
    first = start()
    first[0] = ("cell0", "NAND2x1_ASAP7_75t_SL", *first[0][2:])
    first[1] = ("cell1", "NAND2x1_ASAP7_75t_SL", *first[1][2:])
    first[2] = ("cell2", "NAND2x2_ASAP7_75t_R", *first[2][2:])
    first[3] = ("cell3", first[3][1], first[3][2] + 54, first[3][3])
    first[4] = ("cell4", first[4][1], first[4][2], first[4][3] + 270)
    first = [component for component in first if not component[0].startswith("FILLER_")]
    first += [(f"FILLER_new_{index}", "FILLER_ASAP7_75t_R", 60000 + 54 * index, 4000) for index in range(40)]

    # Round 2: one buffer added; 6 touched of 200 is exactly the 3% limit, and one more goes over it
    second = list(first)
    second.append(("hold_buffer0", "BUFx2_ASAP7_75t_R", 20000, 2000))
    if arguments.fault == "over":
        second.append(("hold_buffer1", "BUFx2_ASAP7_75t_R", 20054, 2000))
    if arguments.fault == "macro":
        second = [("u_memory", "fakeram_256x64", 50054, 50000) if name == "u_memory" else (name, master, x, y)
                  for name, master, x, y in second]

    write_def(os.path.join(arguments.folder, "start.def"), start())
    write_def(os.path.join(arguments.folder, "round_1.def"), first)
    declared = len(second) + 1 if arguments.fault == "unread" else None
    write_def(os.path.join(arguments.folder, "round_2.def"), second, declared)


if __name__ == "__main__":
    main()
