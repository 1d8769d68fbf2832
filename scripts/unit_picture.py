#!/usr/bin/env python3
"""Picture of a laid-out block with each unit's cells in a colour of its own, over the macros."""

import argparse
import collections
import re
import sys

import numpy

from eco_picture import read_placement, read_sizes, write_png

# cells on larger nets (clocks, resets, scan enable) say nothing of the unit that they serve
LARGEST_NET = 64


def read_nets(path):
    nets = []
    section = False
    pending = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                section = True
                continue
            if not section:
                continue
            if line.startswith("END NETS"):
                break
            # a net's connections end where its first option or its semicolon begins
            if re.match(r"^\s*- ", line):
                pending = []
            if pending is not None:
                head = re.split(r"\s\+\s|;", line, maxsplit=1)
                pending.extend(re.findall(r"\( (\S+) \S+ \)", head[0]))
                if len(head) > 1:
                    nets.append([name.replace("\\", "") for name in pending if name != "PIN"])
                    pending = None
    if not nets:
        raise SystemExit(f"no NETS in {path}")
    return nets


def label_cells(cells, nets, units):
    label = {}
    for name in cells:
        for unit, (pattern, _) in units.items():
            if pattern.match(name):
                label[name] = unit
                break
    neighbours = collections.defaultdict(list)
    for net in nets:
        if 1 < len(net) <= LARGEST_NET:
            for name in net:
                neighbours[name].append(net)

    # a cell of no unit takes the unit that most of its neighbours have, spreading out from the registers
    rounds = 0
    while True:
        rounds += 1
        found = {}
        for name in cells:
            if name in label or name not in neighbours:
                continue
            votes = collections.Counter(label[other] for net in neighbours[name] for other in net
                                        if other != name and other in label)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        label.update(found)
    return label, rounds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--unit", nargs=3, action="append", required=True, metavar=("NAME", "PATTERN", "COLOUR"),
                        help="a unit, the pattern of its register names and its colour (rrggbb)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--table", help="cells and area of each unit, tab-separated")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    units = {}
    for name, pattern, colour in args.unit:
        if not re.fullmatch(r"[0-9a-fA-F]{6}", colour):
            raise SystemExit(f"colour {colour} of {name} is not rrggbb")
        units[name] = (re.compile(pattern), numpy.array([int(colour[k:k + 2], 16) for k in (0, 2, 4)], float))
    sizes = read_sizes(args.lef)
    die, placed = read_placement(args.def_file, sizes)
    cells = {name: (master, x, y, width, height) for name, master, x, y, width, height in placed}
    nets = read_nets(args.def_file)

    logic = {name: cell for name, cell in cells.items()
             if not cell[0].startswith(("FILLER", "TAPCELL", "DECAP")) and not (cell[3] > 5 and cell[4] > 5)}
    macros = [cell for cell in cells.values() if cell[3] > 5 and cell[4] > 5]
    label, rounds = label_cells(logic, nets, units)

    scale = args.width / (die[2] - die[0])
    columns = args.width
    rows = int(round((die[3] - die[1]) * scale))
    layers = {unit: numpy.zeros((rows, columns)) for unit in list(units) + ["other"]}
    area = collections.Counter()
    count = collections.Counter()
    for name, (master, x, y, width, height) in logic.items():
        unit = label.get(name, "other")
        column = min(columns - 1, int((x + width / 2 - die[0]) * scale))
        row = min(rows - 1, int((die[3] - y - height / 2) * scale))
        layers[unit][row, column] += width * height
        area[unit] += width * height
        count[unit] += 1
    for unit in units:
        if count[unit] == 0:
            raise SystemExit(f"no cell of unit {unit} in {args.def_file}")

    # each unit's cell area over a window of 9 by 9 pixels
    window = 9

    def smooth(density):
        padded = numpy.pad(density, window // 2)
        summed = numpy.pad(padded.cumsum(0).cumsum(1), ((1, 0), (1, 0)))
        return (summed[window:, window:] - summed[:-window, window:] - summed[window:, :-window]
                + summed[:-window, :-window]) * scale * scale / (window * window)

    shares = {unit: smooth(density) for unit, density in layers.items()}
    total = sum(shares.values())
    mixed = numpy.zeros((rows, columns, 3))
    colours = dict((unit, colour) for unit, (_, colour) in units.items())
    colours["other"] = numpy.array([110.0, 110.0, 110.0])
    for unit, share in shares.items():
        mixed += share[:, :, None] * colours[unit]
    with numpy.errstate(invalid="ignore", divide="ignore"):
        mixed = numpy.where(total[:, :, None] > 0, mixed / total[:, :, None], 255.0)
    strength = numpy.where(total > 0, 0.3 + 0.7 * numpy.clip(total, 0.0, 1.0), 0.0)[:, :, None]
    pixels = (255.0 * (1 - strength) + mixed * strength).astype(numpy.uint8)

    for _, x, y, width, height in macros:
        left, right = int((x - die[0]) * scale), int((x + width - die[0]) * scale)
        top, bottom = int((die[3] - y - height) * scale), int((die[3] - y) * scale)
        pixels[max(top, 0):bottom, max(left, 0):right] = (200, 205, 215)
        pixels[max(top, 0):bottom, [max(left, 0), right - 1]] = (90, 95, 110)
        pixels[[max(top, 0), bottom - 1], max(left, 0):right] = (90, 95, 110)
    write_png(args.png, pixels)

    lines = ["unit\tcells\tarea_um2"] + [f"{unit}\t{count[unit]}\t{area[unit]:.1f}" for unit in list(units) + ["other"]]
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"picture: {len(logic)} cells in {len(units)} units after {rounds} rounds, {len(macros)} macros, {args.png}")


if __name__ == "__main__":
    sys.exit(main())
