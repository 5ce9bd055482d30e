#!/usr/bin/env python3
# Hold buffers that no timing needs

import argparse
import os
import sys

COPIES = {"bank_slice": ["u_slice0", "u_slice1", "u_slice2", "u_slice3"], "replay_ctrl": ["u_ctrl"], "tridacna_rb": [""]}
CORNERS = ("fast", "slow")
MODES = ("func", "shift", "capture")


class Missing(Exception):
    pass


def read_slacks(path):
    if not os.path.isfile(path):
        raise Missing(f"missing hold report {path}")
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                raise Missing(f"{path}:{number}: unparsed line")
            slacks[fields[0]] = (float(fields[1]), float(fields[2]))
    if not slacks:
        raise Missing(f"{path} lists no hold buffer")
    return slacks


# Each hold buffer's driver among the hold buffers, from the final cell list
def read_chains(path):
    if not os.path.isfile(path):
        raise Missing(f"missing cell list {path}; run make size-breakdown first")
    parent = {}
    areas = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            name = fields[1].replace("\\", "")
            if len(fields) > 5 and name.startswith("hold"):
                driver = fields[5].partition(":")[0].rsplit("/", 1)[0].replace("\\", "")
                parent[name] = driver if driver.startswith("hold") else None
                areas[name] = float(fields[4])
    return parent, areas


def recoverable(level, parent, checks, margin):
    """Take out buffers from the driver's end of each chain while every timing keeps the margin."""
    removed_delay = {}
    removed = []

    def upstream(name):
        total = 0.0
        seen = 0
        node = parent.get(name)
        while node is not None and seen < 500:
            total += removed_delay.get(node, 0.0)
            node = parent.get(node)
            seen += 1
        return total

    def depth(name):
        count = 0
        node = parent.get(name)
        while node is not None and count < 500:
            count += 1
            node = parent.get(node)
        return count

    for name in sorted(parent, key=depth):
        worst = None
        delay = 0.0
        for slacks, prefixes in checks:
            for prefix in prefixes:
                key = f"{prefix}/{name}" if prefix else name
                if key not in slacks:
                    raise Missing(f"{level}: no hold figure for {key}")
                slack, own = slacks[key]
                room = slack - upstream(name) - own
                worst = room if worst is None else min(worst, room)
                delay = max(delay, own)
        if worst is not None and worst >= margin:
            removed_delay[name] = delay
            removed.append(name)
    return removed


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers that neither a level's own timing nor the flat timing needs")
    parser.add_argument("--build", default="build/checks", help="folder of the hold reports and the cell lists")
    parser.add_argument("--margin", type=float, action="append", help="hold slack in ps to keep (repeatable)")
    arguments = parser.parse_args()
    margins = arguments.margin or [0.0, 5.0]

    try:
        for level, prefixes in COPIES.items():
            parent, areas = read_chains(os.path.join(arguments.build, "size", level, "final.tsv"))
            checks = []
            for mode in MODES:
                for corner in CORNERS:
                    checks.append((read_slacks(os.path.join(arguments.build, "hold", f"{level}_{mode}_{corner}.txt")), [""]))
                    checks.append((read_slacks(os.path.join(arguments.build, "hold", f"flat_{mode}_{corner}.txt")), prefixes))
            spare_own = sorted(min(check[0][name][0] for check in checks[0::2]) for name in parent)
            spare_flat = sorted(min(check[0][f"{prefix}/{name}" if prefix else name][0] for check in checks[1::2] for prefix in prefixes)
                                for name in parent)
            median = len(spare_own) // 2
            print(f"hold: {level}: {len(parent):,} hold buffers, median hold slack behind them {spare_own[median]:.1f} ps alone "
                  f"and {spare_flat[median]:.1f} ps flat, worst of every mode and corner")
            for margin in margins:
                removed = recoverable(level, parent, checks, margin)
                area = sum(areas[name] for name in removed)
                print(f"hold: {level}: {len(removed):,} of {len(parent):,} ({area:,.1f} of {sum(areas.values()):,.1f} um2) could go "
                      f"while every timing keeps {margin:.0f} ps (alone and flat, 3 modes, FF and SS)")
    except Missing as error:
        print(f"FAIL hold: {error}")
        sys.exit(1)
    print("PASS hold: every hold buffer has its figures")


if __name__ == "__main__":
    main()
