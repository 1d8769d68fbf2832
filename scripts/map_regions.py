#!/usr/bin/env python3
"""Sums a density and a routing-demand map, as written by flow/maps.tcl, over the floorplan's regions."""

import argparse
import csv
import os
import re
import sys


def load(path):
    with open(path) as handle:
        return [tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1", "value (%)")) for row in csv.DictReader(handle)]


def macro_sizes(lef_dir):
    sizes = {}
    for name in ("fakeram_256x64", "fakeregfile_128x64"):
        with open(os.path.join(lef_dir, name + ".lef")) as handle:
            match = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", handle.read())
        sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_floorplan(path, sizes):
    core = None
    macros = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["core"]:
                width, height = float(words[1]), float(words[3])
            match = re.match(r"^u_(?:capture\\/)?u_(cap_tx|cap_orx|gram)\\\[(\d)\\\]\S*\s+\S+\s+(\S+)\s+(\S+)", line)
            if match:
                kind, index, x, y = match.group(1), int(match.group(2)), float(match.group(3)), float(match.group(4))
                master = "fakeregfile_128x64" if kind == "gram" else "fakeram_256x64"
                macros[(kind, index)] = (x, y, x + sizes[master][0], y + sizes[master][1])
    left = bottom = macros[("cap_orx", 0)][0]
    core = (left, bottom, left + width, bottom + height)
    return core, macros


def regions(core, macros):
    left, bottom, right, top = core
    tx_first, tx_last = macros[("cap_tx", 0)], macros[("cap_tx", 7)]
    orx_west, orx_east = macros[("cap_orx", 3)], macros[("cap_orx", 4)]
    middle_bottom, middle_top = orx_west[3], tx_first[1]
    third = (right - left) / 3
    return [
        ("north band", (left, tx_first[3], right, top)),
        ("east of the transmit capture row", (tx_last[2], tx_first[1], right, tx_first[3])),
        ("coefficient gap west of the transmit capture row", (left, tx_first[1], tx_first[0], tx_first[3])),
        ("middle band, west third", (left, middle_bottom, left + third, middle_top)),
        ("middle band, centre third", (left + third, middle_bottom, left + 2 * third, middle_top)),
        ("middle band, east third", (left + 2 * third, middle_bottom, right, middle_top)),
        ("between the observation capture pairs", (orx_west[2], bottom, orx_east[0], orx_west[3])),
        ("whole core", core),
    ]


def summary(data, box, skip_full=False):
    x0, y0, x1, y1 = box
    values = sorted(value for a, b, c, d, value in data
                    if x0 <= (a + c) / 2 < x1 and y0 <= (b + d) / 2 < y1 and not (skip_full and value >= 99.99))
    if not values:
        return "no bins"
    return "%3.0f%% mean, %3.0f%% p90" % (sum(values) / len(values), values[int(0.9 * (len(values) - 1))])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("density")
    parser.add_argument("routing")
    parser.add_argument("floorplan", help="floorplan.rpt of the floorplan stage")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    arguments = parser.parse_args()
    core, macros = read_floorplan(arguments.floorplan, macro_sizes(arguments.lef_dir))
    density, routing = load(arguments.density), load(arguments.routing)
    print("%-50s %-22s %-22s %s" % ("region (bins under macros left out of the density)", "cell density", "routing demand", "box (um)"))
    for name, box in regions(core, macros):
        print("%-50s %-22s %-22s %s" % (name, summary(density, box, True), summary(routing, box),
                                        " ".join("%.1f" % value for value in box)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
