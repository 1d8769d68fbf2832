#!/usr/bin/env python3
"""Threshold-voltage share of each layout stage, and the cells that each stage swapped or sized.

Reads the synthesized netlist and each stage's DEF, counts the standard cells by flavour (fill, tap and
decap cells left out), and compares every instance that two stages have in common: a swap changes only
the flavour, a resize the drive or function. Each stage's repair lines from its log (RSZ-0051) are
listed beside it as the cause. A missing stage is an error."""

import argparse
import os
import re
import sys

STAGES = ["place", "cts", "route", "eco", "final"]
CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>SL|L|R)$")
SKIP = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def netlist_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z0-9_]+_ASAP7_75t_(?:SL|L|R))\s+(\S+)\s*\(", line)
            if match:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def def_cells(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                cells[words[1].replace("\\", "")] = words[2]
    return cells


def census(cells):
    counts = {"L": 0, "R": 0, "SL": 0}
    for master in cells.values():
        match = CELL.match(master)
        if match and not SKIP.match(master):
            counts[match.group("vt")] += 1
    return counts


def repair_lines(log):
    if not os.path.isfile(log):
        return []
    with open(log, errors="replace") as handle:
        return [line.strip() for line in handle if "RSZ-0051" in line]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/pimd")
    args = parser.parse_args()

    netlist = os.path.join(args.build, "synth", "pimd.v")
    if not os.path.isfile(netlist):
        print(f"error: missing {netlist}")
        return 1
    stages = [("synth", netlist_cells(netlist), [])]
    for stage in STAGES:
        path = os.path.join(args.build, stage, "pimd.def")
        if not os.path.isfile(path):
            print(f"error: missing {path}")
            return 1
        log = os.path.join(args.build, stage, ("finish" if stage == "final" else stage) + ".log")
        stages.append((stage, def_cells(path), repair_lines(log)))

    print(f"{'stage':<7} {'cells':>7} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'SLVT %':>7} {'to SLVT':>8} "
          f"{'from SLVT':>9} {'other Vt':>8} {'resized':>8}")
    previous = None
    for name, cells, lines in stages:
        counts = census(cells)
        total = sum(counts.values())
        to_slvt = from_slvt = other = resized = 0
        if previous is not None:
            for inst, master in cells.items():
                old = previous.get(inst)
                if old is None or old == master:
                    continue
                new_match, old_match = CELL.match(master), CELL.match(old)
                if not new_match or not old_match:
                    continue
                if new_match.group("base") != old_match.group("base"):
                    resized += 1
                elif new_match.group("vt") == "SL":
                    to_slvt += 1
                elif old_match.group("vt") == "SL":
                    from_slvt += 1
                else:
                    other += 1
        share = 100.0 * counts["SL"] / total if total else 0.0
        print(f"{name:<7} {total:>7} {counts['L']:>7} {counts['R']:>7} {counts['SL']:>7} {share:>7.1f} "
              f"{to_slvt:>8} {from_slvt:>9} {other:>8} {resized:>8}")
        for line in lines:
            print(f"        {line}")
        previous = cells
    return 0


if __name__ == "__main__":
    sys.exit(main())
