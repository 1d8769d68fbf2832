#!/usr/bin/env python3
"""Checks that the design file and the constraints by mode carry the clocks of the locked limits.

The bench takes its period from the design file's first clock, and that period sets the activity for
power, so each clock of the design file must have the limits' period. The functional constraints must
give each limited clock its period (a generated clock by its edge list), its setup and hold
uncertainty, and the crossing bound as every set_max_delay. Prints SETTINGS PASS or SETTINGS FAIL."""

import argparse
import json
import re
import sys
import tomllib

TOLERANCE_PS = 0.05


def read_limits(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    clocks = {}
    for clock in limits["timing"]["clock"]:
        if "func" in clock["modes"]:
            clocks[clock["name"]] = (clock["period_ns"] * 1000.0,
                                     [value * 1000.0 for value in clock["uncertainty_ns"]])
    return clocks, limits["timing"]["max_delay_ns"] * 1000.0


def sdc_lines(path):
    # joins continued lines and drops comments
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def clock_names(text):
    # clock names of a [get_clocks ...] argument
    match = re.search(r"\[get_clocks\s+(\{[^}]*\}|\S+?)\]", text)
    if match is None:
        return None
    return match.group(1).strip("{}").split()


def read_sdc(path, misses):
    periods, setup, hold, bounds = {}, {}, {}, []
    all_clocks = []
    for number, line in sdc_lines(path):
        where = f"{path}:{number}"
        words = line.split()
        if words[0] == "create_clock":
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+(\S+)", line)
            if name is None or period is None:
                misses.append(f"{where}: unparsed create_clock")
                continue
            periods[name.group(1)] = float(period.group(1))
            all_clocks.append(name.group(1))
        elif words[0] == "create_generated_clock":
            name = re.search(r"-name\s+(\S+)", line)
            source = re.search(r"-source\s+\[get_ports\s+(\S+)\]", line)
            edges = re.search(r"-edges\s+\{([^}]*)\}", line)
            if name is None or source is None or edges is None:
                misses.append(f"{where}: unparsed create_generated_clock")
                continue
            edge = [int(value) for value in edges.group(1).split()]
            if len(edge) != 3 or source.group(1) not in periods:
                misses.append(f"{where}: generated clock {name.group(1)} without a known source and three edges")
                continue
            # edges count half periods of the source
            periods[name.group(1)] = periods[source.group(1)] * (edge[2] - edge[0]) / 2.0
            all_clocks.append(name.group(1))
        elif words[0] == "set_clock_uncertainty":
            value = re.search(r"\s(-?\d+(?:\.\d+)?)\s+\[", line)
            names = all_clocks if "[all_clocks]" in line else clock_names(line)
            if value is None or names is None:
                misses.append(f"{where}: unparsed set_clock_uncertainty")
                continue
            for name in names:
                if "-setup" in words:
                    setup[name] = float(value.group(1))
                if "-hold" in words:
                    hold[name] = float(value.group(1))
                if "-setup" not in words and "-hold" not in words:
                    setup[name] = hold[name] = float(value.group(1))
        elif words[0] == "set_max_delay":
            value = re.search(r"set_max_delay\s+(-?\d+(?:\.\d+)?)", line)
            if value is None:
                misses.append(f"{where}: unparsed set_max_delay")
                continue
            bounds.append((where, float(value.group(1))))
    return periods, setup, hold, bounds


def close(a, b):
    return abs(a - b) <= TOLERANCE_PS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", default="signoff/pimd.limits.toml")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sdc", default="constraints/pimd.func.sdc")
    args = parser.parse_args()

    misses = []
    clocks, bound = read_limits(args.limits)
    with open(args.design) as handle:
        design = json.load(handle)
    design_clocks = design.get("clocks", [])
    if not design_clocks:
        misses.append(f"{args.design}: no clocks")
    for clock in design_clocks:
        name = clock.get("port")
        if name not in clocks:
            misses.append(f"{args.design}: clock {name} is not among the limits' functional clocks")
            continue
        for key in ("period_ns", "target_ns"):
            value = clock.get(key)
            if value is None or not close(value * 1000.0, clocks[name][0]):
                misses.append(f"{args.design}: {name} {key} {value}, the limits give {clocks[name][0] / 1000.0:g}")
            else:
                print(f"FIGURE design {name} {key} {value}")

    periods, setup, hold, bounds = read_sdc(args.sdc, misses)
    for name, (period, (hold_limit, setup_limit)) in sorted(clocks.items()):
        if name not in periods:
            misses.append(f"{args.sdc}: no clock {name}")
            continue
        checks = [("period", periods[name], period), ("setup uncertainty", setup.get(name), setup_limit),
                  ("hold uncertainty", hold.get(name), hold_limit)]
        for what, value, limit in checks:
            if value is None or not close(value, limit):
                misses.append(f"{args.sdc}: {name} {what} {value} ps, the limits give {limit:g} ps")
            else:
                print(f"FIGURE sdc {name} {what} {value:g} ps")
    if not bounds:
        misses.append(f"{args.sdc}: no set_max_delay for the crossing bound")
    for where, value in bounds:
        if not close(value, bound):
            misses.append(f"{where}: set_max_delay {value:g} ps, the limits' crossing bound is {bound:g} ps")
    if bounds and all(close(value, bound) for _, value in bounds):
        print(f"FIGURE sdc crossing bound {bound:g} ps on {len(bounds)} paths")

    for miss in misses:
        print(f"miss: {miss}")
    print("SETTINGS FAIL" if misses else "SETTINGS PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
