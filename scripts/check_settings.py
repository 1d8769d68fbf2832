#!/usr/bin/env python3
"""Checks that the design file and the constraints by mode carry the clocks of the locked limits.

The bench takes its period from the design file's first clock, and that period sets the activity for
power, so each clock of the design file must have the limits' period. The functional constraints must
give each limited clock its period (a generated clock by its edge list), its setup and hold
uncertainty, the crossing bound as every set_max_delay, and each port its budget; they may hold no command
beyond those of release 1.4's constraints, and a false path only for hold. Prints SETTINGS PASS or
SETTINGS FAIL."""

import argparse
import fnmatch
import json
import re
import sys
import tomllib

TOLERANCE_PS = 0.05
# commands of release 1.4's functional constraints; anything else is an added exception or setting
ALLOWED = {"create_clock", "create_generated_clock", "set_clock_uncertainty", "set_case_analysis",
           "set_disable_timing", "set_timing_derate", "set_driving_cell", "set_load", "source", "set",
           "set_input_delay", "set_output_delay", "set_max_delay", "set_false_path"}
# port lists that the constraints keep in variables
PORT_VARIABLES = {"$axi_inputs": ("input", ["s_axi_*"]), "$axi_outputs": ("output", ["s_axi_*"])}


def read_ports(paths):
    # functional port budgets, in ps, by name pattern and direction; later files add to earlier ones
    budgets = []
    for path in paths:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        for port in config.get("timing", {}).get("port", []):
            if "func" not in port.get("modes", []):
                continue
            for key, direction in (("input_ns", "input"), ("output_ns", "output")):
                if key in port:
                    budgets.append((port["name"], direction, port[key][1] * 1000.0))
    return budgets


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
    # whole commands: continued lines and open braces or brackets joined, comments dropped
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    command, start = "", 0
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not command and (not line or line.startswith("#")):
            continue
        if not command:
            start = number
        command = f"{command} {line}".strip()
        if command.count("{") == command.count("}") and command.count("[") == command.count("]"):
            yield start, command
            command = ""
    if command:
        yield start, command


def clock_names(text):
    # clock names of a [get_clocks ...] argument
    match = re.search(r"\[get_clocks\s+(\{[^}]*\}|\S+?)\]", text)
    if match is None:
        return None
    return match.group(1).strip("{}").split()


def port_names(line):
    # the port patterns and their direction of a set_input_delay or set_output_delay line
    direction = "input" if line.startswith("set_input_delay") else "output"
    names = []
    for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", line):
        names += [(name, direction) for name in group.strip("{}").split()]
    for variable, (kind, patterns) in PORT_VARIABLES.items():
        if variable in line:
            names += [(name, kind) for name in patterns]
    return names


def read_sdc(path, misses):
    periods, setup, hold, bounds, delays = {}, {}, {}, [], []
    all_clocks = []
    for number, line in sdc_lines(path):
        where = f"{path}:{number}"
        words = line.split()
        if words[0] not in ALLOWED:
            misses.append(f"{where}: {words[0]} is not among the commands of release 1.4's constraints")
            continue
        if words[0] == "set_false_path" and "-hold" not in words:
            misses.append(f"{where}: a false path for setup")
            continue
        if words[0] in ("set_input_delay", "set_output_delay") and "-max" in words:
            value = re.search(r"-max\s+(-?\d+(?:\.\d+)?)", line)
            names = port_names(line)
            if value is None or not names:
                misses.append(f"{where}: unparsed {words[0]}")
                continue
            delays += [(where, name, direction, float(value.group(1))) for name, direction in names]
            continue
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
    return periods, setup, hold, bounds, delays


def close(a, b):
    return abs(a - b) <= TOLERANCE_PS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", default="signoff/pimd.limits.toml")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sdc", default="constraints/pimd.func.sdc")
    parser.add_argument("--config", default="signoff/pimd.toml", help="sign-off configuration with its own port budgets")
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

    periods, setup, hold, bounds, delays = read_sdc(args.sdc, misses)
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

    budgets = read_ports([args.limits, args.config])
    for where, name, direction, value in delays:
        found = [budget for pattern, kind, budget in budgets
                 if kind == direction and (fnmatch.fnmatchcase(name, pattern) or
                                           fnmatch.fnmatchcase(pattern, name))]
        if not found:
            misses.append(f"{where}: {direction} {name} has no budget in the limits")
        elif not close(value, found[-1]):
            misses.append(f"{where}: {direction} {name} {value:g} ps, the limits give {found[-1]:g} ps")
    print(f"FIGURE sdc port budgets, {len(delays)} port patterns checked")

    for miss in misses:
        print(f"miss: {miss}")
    print("SETTINGS FAIL" if misses else "SETTINGS PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
