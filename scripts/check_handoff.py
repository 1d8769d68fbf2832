#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import Counter

import klayout.db as db

# the SRAM and register file abstracts have no layout in the kit
NO_LAYOUT = {"fakeram_256x64", "fakeregfile_128x64"}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
MODULE = re.compile(r"^module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def netlist_masters(path):
    counts = Counter()
    modules = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                modules.append(MODULE.match(line).group(1))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
    if len(modules) != 1 or not counts:
        raise ValueError("%s: %d modules, %d instances" % (path, len(modules), sum(counts.values())))
    return modules[0], counts


def physical_masters(lef_dir):
    found = set()
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "CLASS" and " ".join(words[1:3]).rstrip(" ;") in PHYSICAL_CLASSES:
                    found.add(macro)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--supply-netlist", required=True)
    parser.add_argument("--kit-lef", required=True)
    parser.add_argument("--cell", required=True)
    args = parser.parse_args()

    failures = []
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print("FIGURE gds_top %s" % ",".join(tops))
    if tops != [args.cell]:
        raise ValueError("%s has top cells %s, expected %s" % (args.gds, tops, args.cell))
    top = layout.cell(args.cell)
    placed = Counter()
    for inst in top.each_inst():
        placed[layout.cell(inst.cell_index).name] += inst.size()
    print("FIGURE gds_cells %d" % (layout.cells() - 1))
    print("FIGURE gds_instances %d" % sum(count for name, count in placed.items() if not name.startswith("VIA_")))

    supply_module, supplied = netlist_masters(args.supply_netlist)
    plain_module, plain = netlist_masters(args.netlist)
    print("FIGURE netlist_module %s" % plain_module)
    print("FIGURE supply_netlist_module %s" % supply_module)
    print("FIGURE netlist_instances %d" % sum(plain.values()))
    print("FIGURE supply_netlist_instances %d" % sum(supplied.values()))
    for path, module in ((args.netlist, plain_module), (args.supply_netlist, supply_module)):
        if module != args.cell:
            failures.append("%s holds module %s, expected %s" % (path, module, args.cell))

    # every master of the netlist has a layout, and as many instances
    for name, count in sorted(supplied.items()):
        cell = layout.cell(name)
        if name in NO_LAYOUT:
            print("note: %s without layout, %d instances" % (name, count))
        elif cell is None:
            failures.append("%s has no cell in the GDS" % name)
            continue
        elif cell.is_empty():
            failures.append("%s is empty in the GDS" % name)
        if placed[name] != count:
            failures.append("%s: %d instances in the netlist, %d in the GDS" % (name, count, placed[name]))
    for name, count in sorted(placed.items()):
        if name not in supplied and not name.startswith("VIA_"):
            failures.append("%s: %d instances in the GDS, none in the netlist" % (name, count))

    # the netlist without supplies leaves out fill and taps only
    physical = physical_masters(args.kit_lef)
    for name, count in sorted(supplied.items()):
        if name in physical:
            if plain[name]:
                failures.append("%s is fill or a tap, yet in %s" % (name, args.netlist))
        elif plain[name] != count:
            failures.append("%s: %d instances in %s, %d in %s" % (name, plain[name], args.netlist, count, args.supply_netlist))
    for name in sorted(set(plain) - set(supplied)):
        failures.append("%s is in %s only" % (name, args.netlist))

    for failure in failures:
        print("miss: %s" % failure)
    print("HANDOFF_GDS %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("error: %s" % error)
        print("HANDOFF_GDS FAIL")
        sys.exit(1)
