#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit("%s has top cells %s, expected %s" % (args.source, tops, args.top))
    if layout.cell(args.cell) is not None:
        sys.exit("%s holds a cell %s already" % (args.source, args.cell))

    # the library name and units come along as the layout's meta information
    layout.cell(args.top).name = args.cell
    layout.write(args.target)
    print("gds: top cell %s written as %s, %d cells" % (args.top, args.cell, layout.cells()))


if __name__ == "__main__":
    main()
