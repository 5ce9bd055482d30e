#!/usr/bin/env python3
# Instances touched by the B0 ECO

import argparse
import os
import re
import sys

STANDARD_CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>R|L|SL)$")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
COMPONENT = re.compile(
    r"^-\s+(?P<name>\S+)\s+(?P<master>\S+)(?P<rest>.*)$", re.S)
PLACEMENT = re.compile(
    r"\+\s+(?P<status>PLACED|FIXED|COVER)\s+\(\s*(?P<x>-?\d+)\s+(?P<y>-?\d+)\s*\)\s+(?P<orient>\S+)")
ACTIONS = ("resized", "swapped", "added", "moved", "removed")


class LayoutError(Exception):
    pass


def read_components(path):
    """Read a DEF's components as name: (master, x, y, orient), with its units per micron"""
    if not os.path.isfile(path):
        raise LayoutError(f"no layout {path}")
    with open(path) as channel:
        text = channel.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise LayoutError(f"{path}: no units or no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        placement = PLACEMENT.search(statement)
        if not match or not placement:
            raise LayoutError(f"{path}: unread component '{statement[:80]}'")
        components[match["name"]] = (match["master"], int(placement["x"]), int(placement["y"]),
                                     placement["orient"])
    if len(components) != int(section.group(1)):
        raise LayoutError(f"{path}: {len(components)} components read, the section declares {section.group(1)}")
    return components, int(units.group(1))


def kind_of(master):
    if master.startswith(PHYSICAL_PREFIXES):
        return "physical"
    if STANDARD_CELL.match(master):
        return "logic"
    return "macro"


def compare(before, after, units):
    """Touched logic cells as name: (actions, old master, new master, distance in um), and the
    macros that changed"""
    touched = {}
    macros = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name)
        new = after.get(name)
        kinds = {kind_of(state[0]) for state in (old, new) if state}
        if "macro" in kinds:
            if old != new:
                macros.append(name)
            continue
        if kinds == {"physical"}:
            continue
        if "physical" in kinds:
            raise LayoutError(f"instance {name} is a physical cell on one side only")
        if old is None:
            touched[name] = (["added"], "", new[0], 0.0)
            continue
        if new is None:
            touched[name] = (["removed"], old[0], "", 0.0)
            continue
        actions = []
        if old[0] != new[0]:
            old_base = STANDARD_CELL.match(old[0])["base"]
            new_base = STANDARD_CELL.match(new[0])["base"]
            actions.append("swapped" if old_base == new_base else "resized")
        if old[1:] != new[1:]:
            actions.append("moved")
        if actions:
            distance = (abs(new[1] - old[1]) + abs(new[2] - old[2])) / units
            touched[name] = (actions, old[0], new[0], distance)
    return touched, macros


def write_list(path, touched):
    with open(path, "w") as channel:
        channel.write("instance\tactions\tmaster_before\tmaster_after\tmoved_um\n")
        for name, (actions, old, new, distance) in sorted(touched.items()):
            channel.write(f"{name}\t{','.join(actions)}\t{old}\t{new}\t{distance:.3f}\n")


def summary(touched):
    counts = {action: 0 for action in ACTIONS}
    for actions, *_ in touched.values():
        for action in actions:
            counts[action] += 1
    return ", ".join(f"{action} {counts[action]}" for action in ACTIONS)


def main():
    parser = argparse.ArgumentParser(description="Count the instances that each ECO round touched against a limit")
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="DEF of the database at netlist freeze")
    parser.add_argument("--step", action="append", default=[], metavar="NAME=DEF",
                        help="DEF after each round, in order; the final stage counts as a step too")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the instances at netlist freeze")
    parser.add_argument("--out", required=True, help="folder for the lists of touched instances")
    arguments = parser.parse_args()

    verdict = f"touched instances {arguments.level}"
    try:
        if not arguments.step:
            raise LayoutError("no rounds given")
        print(f"Reading {arguments.start}")
        start, units = read_components(arguments.start)
        basis = sum(1 for master, *_ in start.values() if kind_of(master) == "logic")
        if basis == 0:
            raise LayoutError(f"{arguments.start} holds no logic cells")
        os.makedirs(arguments.out, exist_ok=True)

        previous = start
        total = 0
        macros = []
        for step in arguments.step:
            name, _, path = step.partition("=")
            if not path:
                raise LayoutError(f"step '{step}' is not NAME=DEF")
            print(f"Reading {path}")
            current, step_units = read_components(path)
            if step_units != units:
                raise LayoutError(f"{path} has {step_units} units per micron, the start {units}")
            touched, changed_macros = compare(previous, current, units)
            write_list(os.path.join(arguments.out, f"{name}.tsv"), touched)
            total += len(touched)
            macros += [f"{name}:{macro}" for macro in changed_macros]
            print(f"{name}: {len(touched)} instances touched ({summary(touched)})")
            previous = current

        net, _ = compare(start, previous, units)
        write_list(os.path.join(arguments.out, "net.tsv"), net)
        print(f"against netlist freeze: {len(net)} instances differ ({summary(net)})")
    except LayoutError as error:
        print(f"Error: {error}")
        print(f"FAIL {verdict}: cannot count")
        return 1

    share = 100.0 * total / basis
    line = (f"{total:,} over {len(arguments.step)} steps, {share:.2f}% of {basis:,} logic cells "
            f"at netlist freeze (limit {arguments.limit:g}%)")
    if macros:
        print(f"Macros changed: {' '.join(macros)}")
        print(f"FAIL {verdict}: {line}, {len(macros)} macros moved or changed")
        return 1
    if share > arguments.limit:
        print(f"FAIL {verdict}: {line}")
        return 1
    print(f"PASS {verdict}: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
