#!/usr/bin/env python3
"""Picture of a placed block: cell density in grey, macros darker, and marked cells in colour: the cells
that an ECO added, or cells chosen by master or by name."""

import argparse
import re
import struct
import zlib

import numpy


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_placement(path, sizes):
    units = 1000
    die = None
    cells = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                break
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) / units for value in match.groups()]
            match = re.match(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master = match.group(1).replace("\\", ""), match.group(2)
                if master not in sizes:
                    raise SystemExit(f"no size for {master}")
                width, height = sizes[master]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cells.append((name, master, int(match.group(3)) / units, int(match.group(4)) / units, width, height))
    if die is None:
        raise SystemExit(f"no DIEAREA in {path}")
    return die, cells


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changes", help="the ECO's list of changes; its added cells and taken spares are marked "
                        "in red")
    parser.add_argument("--mark", nargs=3, action="append", default=[], metavar=("FIELD", "PATTERN", "COLOUR"),
                        help="marks cells whose master or name (FIELD) matches PATTERN, in COLOUR (rrggbb)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    added = set()
    renamed = {}
    if args.changes:
        with open(args.changes) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0] == "added":
                    added.add(fields[1].replace("\\", ""))
                # a taken spare keeps its own name, or takes the register's name
                if fields and fields[0] == "spare":
                    spare, register = fields[1], fields[4].rstrip(",").replace("\\", "")
                    added.add(spare)
                    if fields[2].startswith("SDF"):
                        renamed[register] = spare
        if not added:
            raise SystemExit(f"no added cells or taken spares in {args.changes}")
    rules = []
    for field, pattern, colour in args.mark:
        if field not in ("master", "name") or not re.fullmatch(r"[0-9a-fA-F]{6}", colour):
            raise SystemExit(f"--mark takes master or name, a pattern and a colour rrggbb, not {field} {colour}")
        rules.append((field, re.compile(pattern), tuple(int(colour[k:k + 2], 16) for k in (0, 2, 4))))
    if not added and not rules:
        raise SystemExit("nothing to mark: give --changes or --mark")
    sizes = read_sizes(args.lef)

    die, placed = read_placement(args.def_file, sizes)
    cells = [(renamed.get(name, name), master, x, y, width, height) for name, master, x, y, width, height in placed]
    scale = args.width / (die[2] - die[0])
    columns = args.width
    rows = int(round((die[3] - die[1]) * scale))
    density = numpy.zeros((rows, columns))
    pixels = numpy.full((rows, columns, 3), 255, dtype=numpy.uint8)
    macros = []
    marks = []
    found = 0
    counts = [0] * len(rules)
    for name, master, x, y, width, height in cells:
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if width > 5 and height > 5:
            macros.append((x, y, width, height))
            continue
        column = min(columns - 1, int((x + width / 2 - die[0]) * scale))
        row = min(rows - 1, int((die[3] - y - height / 2) * scale))
        density[row, column] += width * height
        if name in added:
            marks.append((row, column, (210, 20, 20)))
            found += 1
        for index, (field, pattern, colour) in enumerate(rules):
            if pattern.search(master if field == "master" else name):
                marks.append((row, column, colour))
                counts[index] += 1
    if found != len(added):
        raise SystemExit(f"{len(added)} added cells listed, {found} found in {args.def_file}")
    for (field, pattern, colour), count in zip(rules, counts):
        if count == 0:
            raise SystemExit(f"no cell's {field} matches {pattern.pattern} in {args.def_file}")

    # grey for the cell area over a window of 9 by 9 pixels
    window = 9
    padded = numpy.pad(density, window // 2)
    summed = padded.cumsum(0).cumsum(1)
    summed = numpy.pad(summed, ((1, 0), (1, 0)))
    local = (summed[window:, window:] - summed[:-window, window:] - summed[window:, :-window]
             + summed[:-window, :-window])
    share = numpy.clip(local * scale * scale / (window * window), 0.0, 1.0)
    grey = (235 - 150 * share).astype(numpy.uint8)
    pixels[:, :, 0] = grey
    pixels[:, :, 1] = grey
    pixels[:, :, 2] = grey
    for x, y, width, height in macros:
        left = int((x - die[0]) * scale)
        right = int((x + width - die[0]) * scale)
        top = int((die[3] - y - height) * scale)
        bottom = int((die[3] - y) * scale)
        pixels[max(top, 0):bottom, max(left, 0):right] = (120, 140, 170)
    for row, column, colour in marks:
        pixels[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = colour
    write_png(args.png, pixels)
    marked = ", ".join(f"{count} by {field} {pattern.pattern}" for (field, pattern, _), count in zip(rules, counts))
    print(f"picture: {found} added cells or taken spares marked{', ' + marked if marked else ''}, {len(macros)} macros, {args.png}")


if __name__ == "__main__":
    main()
