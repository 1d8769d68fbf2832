#!/usr/bin/env python3
"""Writes the die area and the pins of a block's DEF as a table, one row per pin shape."""

import argparse
import gzip
import hashlib
import os
import sys

# supply straps of these layers are part of the supply pins of the block abstract
STRAP_LAYERS = "M8,M9"
COLUMNS = ["name", "direction", "use", "layer", "x1", "y1", "x2", "y2", "status", "source"]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def transform(rect, origin, orientation):
    x1, y1, x2, y2 = rect
    points = [(x1, y1), (x2, y2)]
    turns = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }
    if orientation not in turns:
        fail(f"unknown orientation {orientation}")
    moved = [turns[orientation](x, y) for x, y in points]
    xs = [x + origin[0] for x, _ in moved]
    ys = [y + origin[1] for _, y in moved]
    return min(xs), min(ys), max(xs), max(ys)


def statements(handle, path, section):
    words = []
    for line in handle:
        parts = line.split()
        if not parts:
            continue
        if not words and parts[0] == "END":
            if parts[1:2] != [section]:
                fail(f"{path}: unexpected '{line.strip()}' in {section}")
            return
        words.extend(parts)
        if words[-1] == ";":
            yield words
            words = []
    fail(f"{path}: {section} has no END")


def point(words, index, path):
    if words[index] != "(" or words[index + 3] != ")":
        fail(f"{path}: unparsed point in {' '.join(words[:12])}")
    return int(words[index + 1]), int(words[index + 2])


def read_pin(words, path):
    if words[0] != "-":
        fail(f"{path}: unparsed pin statement {' '.join(words[:8])}")
    name = words[1].replace("\\", "")
    pin = {"name": name, "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            fail(f"{path}: pin {name}: unparsed text '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = words[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            first = point(words, index, path)
            second = point(words, index + 4, path)
            port["shapes"].append((layer, first + second))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                fail(f"{path}: pin {name} is placed before it has a shape")
            port["placement"] = (keyword, point(words, index, path), words[index + 4])
            index += 5
        else:
            fail(f"{path}: pin {name}: keyword {keyword} is not read")
    for port in pin["ports"]:
        if port["shapes"] and port["placement"] is None:
            fail(f"{path}: pin {name} has shapes but no placement")
    return pin


def read_straps(words, layers, path):
    name = words[1].replace("\\", "")
    rects = []
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1

    def segment(index):
        layer, width = words[index], int(words[index + 1])
        index += 2
        while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        previous = None
        while words[index] not in ("NEW", "+", ";"):
            if words[index] == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3):
                    fail(f"{path}: special net {name}: unparsed point {' '.join(values)}")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else 0
                if previous is not None and layer in layers:
                    half = width // 2
                    (x1, y1), (x2, y2) = sorted([previous[:2], (x, y)])
                    if y1 == y2:
                        rects.append((layer, (x1 - previous[2], y1 - half, x2 + extension, y1 + half)))
                    elif x1 == x2:
                        rects.append((layer, (x1 - half, y1 - previous[2], x1 + half, y2 + extension)))
                    else:
                        fail(f"{path}: special net {name}: diagonal wire on {layer}")
                previous = (x, y, extension)
                index = close + 1
            elif words[index] == "DO":
                index += 7
            else:
                index += 1
        return index

    while index < len(words) and words[index] != ";":
        if words[index] == "NEW":
            index = segment(index + 1)
        elif words[index] != "+":
            fail(f"{path}: special net {name}: unparsed text '{words[index]}'")
        elif words[index + 1] in ("ROUTED", "FIXED", "COVER"):
            index = segment(index + 2)
        elif words[index + 1] == "SHIELD":
            index = segment(index + 3)
        elif words[index + 1] in ("RECT", "POLYGON") and words[index + 2] in layers:
            fail(f"{path}: special net {name}: {words[index + 1]} shapes on {words[index + 2]} are not read")
        else:
            index += 2
            while words[index] not in ("+", ";"):
                index += 1
    return name, rects


def read_def(path, strap_layers):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    units = die = None
    pins = []
    straps = {}
    with opener(path, "rt") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    fail(f"{path}: the die area is not a rectangle: {line.strip()}")
                die = numbers
            elif words[0] == "PINS":
                pins = [read_pin(statement, path) for statement in statements(handle, path, "PINS")]
            elif words[0] == "SPECIALNETS":
                for statement in statements(handle, path, "SPECIALNETS"):
                    name, rects = read_straps(statement, strap_layers, path)
                    straps[name] = rects
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if not pins:
        fail(f"{path}: no pins")
    return units, die, pins, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--strap-layers", default=STRAP_LAYERS)
    parser.add_argument("--source", help="how the header names the DEF (default: its path)")
    arguments = parser.parse_args()

    strap_layers = [layer for layer in arguments.strap_layers.split(",") if layer]
    units, die, pins, straps = read_def(arguments.def_file, strap_layers)

    def micron(value):
        return f"{value / units:.4f}"

    rows = []
    for pin in pins:
        for port in pin["ports"]:
            status, origin, orientation = port["placement"]
            for layer, rect in port["shapes"]:
                box = transform(rect, origin, orientation)
                rows.append([pin["name"], pin["direction"], pin["use"], layer, *map(micron, box), status, "pin"])
        if pin["use"] in ("POWER", "GROUND"):
            if pin["name"] not in straps:
                fail(f"{arguments.def_file}: supply pin {pin['name']} has no special net")
            for layer, box in straps[pin["name"]]:
                rows.append([pin["name"], pin["direction"], pin["use"], layer, *map(micron, box), "ROUTED", "strap"])
    rows.sort(key=lambda row: (row[0], row[9], row[3], *map(float, row[4:8])))

    with open(arguments.def_file, "rb") as handle:
        digest = hashlib.sha256()
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    with open(arguments.output, "w") as handle:
        handle.write(f"# generated by scripts/pin_table.py from {arguments.source or arguments.def_file} "
                     f"(sha256 {digest.hexdigest()[:16]}); do not edit\n")
        handle.write(f"# die {' '.join(micron(value) for value in die)}\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"pin table: {len(pins)} pins, {len(rows)} shapes, written to {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"pin table: error: {error}", file=sys.stderr)
        sys.exit(1)
