#!/usr/bin/env python3
"""Report of a metal-only ECO from the stage's outputs and the final DEF."""

import argparse
import json
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare\s+(\S+)\s+(\S+)\s+as\s+(\S+),\s+([\d.]+) um from its first place$")
# pins whose nets are shared with much of the design, left out of a spare's distance to its logic
SHARED_PINS = {"CLK", "SE", "SI"}


def plain(name):
    return name.replace("\\", "")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    def section(name):
        first = text.index(f"\n{name} ")
        return text[first:text.index(f"\nEND {name}", first)]

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             section("COMPONENTS"), re.M):
        name, master, x, y, orient = match.groups()
        components[plain(name)] = (master, int(x) / units, int(y) / units, orient)
    nets = {}
    for chunk in section("NETS").split("\n    - ")[1:]:
        name = plain(chunk.split(None, 1)[0])
        head = chunk.split("+", 1)[0]
        pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name] = {"pins": pins, "routed": "+ ROUTED" in chunk}
    return components, nets


def read_slacks(path):
    rows = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    for line in lines[1:]:
        words = line.split()
        if len(words) >= 4:
            rows[words[0]] = words[1:4]
    return rows


def read_clock_slacks(path):
    rows = {}
    with open(path) as handle:
        for line in handle.read().split("\n")[1:]:
            words = line.split()
            if len(words) == 4:
                rows[(words[0], words[1])] = (words[2], words[3])
    return rows


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="output folder of the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    out = args.out.rstrip("/")
    failures = []
    lines = []

    sizes = lef_sizes(args.lef)
    components, nets = read_def(f"{out}/final/pimd.def")

    def center(name):
        master, x, y, _ = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x + width / 2, y + height / 2

    with open(f"{out}/patch/patch.json") as handle:
        patch = json.load(handle)
    with open(f"{out}/eco/changes.rpt") as handle:
        changes = handle.read().split("\n")

    # spares taken
    taken = []
    for line in changes:
        match = SPARE.match(line.strip())
        if match:
            spare, master, role, _ = match.groups()
            taken.append((spare, master, plain(role)))
    if not taken:
        failures.append(f"no spare taken in {out}/eco/changes.rpt")
    pins_of = defaultdict(list)
    for net_name, net in nets.items():
        for inst, pin in net["pins"]:
            pins_of[inst].append((pin, net_name))
    rows = []
    by_group = defaultdict(lambda: defaultdict(int))
    for spare, master, role in taken:
        group = re.match(r"^spare_(\d+)_\d+$", spare)
        group = group.group(1) if group else "?"
        by_group[group][re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
        if spare not in components:
            failures.append(f"taken spare {spare} is not in the final DEF")
            rows.append((spare, group, master, role, "missing", ""))
            continue
        if components[spare][0] != master:
            failures.append(f"taken spare {spare} is {components[spare][0]} in the final DEF, not {master}")
        tied = [pin for pin, net_name in pins_of[spare] if net_name.endswith("_tie_net")]
        if tied:
            failures.append(f"taken spare {spare} still has {', '.join(tied)} on its tie net")
        spare_x, spare_y = center(spare)
        points = []
        outputs = 0
        for pin, net_name in pins_of[spare]:
            if pin in SHARED_PINS or net_name.endswith("_tie_net"):
                continue
            if pin in ("Y", "QN"):
                outputs += 1
            points.extend(center(inst) for inst, _ in nets[net_name]["pins"] if inst != spare and inst in components)
        if outputs == 0:
            failures.append(f"taken spare {spare} drives no net")
        if not points:
            failures.append(f"taken spare {spare} connects to no logic")
        middle = farthest = "none"
        if points:
            middle_x = sum(x for x, _ in points) / len(points)
            middle_y = sum(y for _, y in points) / len(points)
            middle = f"{abs(middle_x - spare_x) + abs(middle_y - spare_y):.1f}"
            farthest = f"{max(abs(x - spare_x) + abs(y - spare_y) for x, y in points):.1f}"
        rows.append((spare, group, re.sub(r"_ASAP7_75t_\w+$", "", master), role, middle, farthest))
    lines.append(f"patch: {patch.get('patch_gates', 0)} gates and {len(patch.get('new_registers', []))} "
                 f"registers, proved at {patch.get('proved_points', 0)} points")
    lines.append(f"changed registers: {', '.join(patch.get('changed_registers', [])) or 'none'}")
    lines.append(f"new registers: {', '.join(patch.get('new_registers', [])) or 'none'}")
    lines.append("")
    lines.append(f"spares taken: {len(taken)}")
    lines.extend(table(("spare", "group", "master", "as", "to its pins' middle um", "farthest pin um"), rows))
    lines.append("")
    lines.append("distances are Manhattan, between cell centres, over the data pins (clock, scan input and scan")
    lines.append("enable left out)")
    lines.append("")
    group_rows = [(group, sum(masters.values()), ", ".join(f"{name} {count}" for name, count in sorted(masters.items())))
                  for group, masters in sorted(by_group.items())]
    lines.extend(table(("group", "spares", "masters"), group_rows))
    lines.append("")

    # nets of the change
    reroute = []
    stubs = []
    with open(f"{out}/eco/nets.tsv") as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "reroute":
                reroute.append(plain(words[1]))
            elif words and words[0] == "stub":
                stubs.append((plain(words[1]), plain(words[2]), words[3]))
    stub_nets = sorted({net for net, _, _ in stubs})
    unrouted = []
    single = []
    for name in reroute + stub_nets:
        net = nets.get(name)
        if net is None:
            unrouted.append(f"{name} (not in the DEF)")
        elif len(net["pins"]) < 2:
            single.append(name)
        elif not net["routed"]:
            unrouted.append(name)
    for name, inst, pin in stubs:
        if (inst, pin) not in nets.get(name, {"pins": []})["pins"]:
            unrouted.append(f"{name} (stub to {inst}/{pin} not on the net)")
    if unrouted:
        failures.append(f"nets of the change without wiring: {', '.join(unrouted)}")
    for line in changes:
        if line.startswith(("tree ", "clock ", "scan ")):
            lines.append(line)
    lines.append("")
    lines.append(f"nets of the change: {len(reroute)} rerouted, {len(stub_nets)} with stubs ({len(stubs)} stubs), "
                 f"{len(single)} left with one pin, {len(unrouted)} without wiring")

    # routing
    route = {}
    with open(f"{out}/eco/eco_route.rpt") as handle:
        for line in handle:
            match = re.match(r"^(nets changed|held nets changed|route violations|routing markers|antennas|"
                             r"open nets|stub nets moved)\s+(\d+)", line)
            if match:
                route[match.group(1)] = int(match.group(2))
    final_markers = None
    with open(f"{out}/final/finish.log") as handle:
        for line in handle:
            match = re.match(r"^final checks: (\d+) antenna violations, (\d+) routing markers", line)
            if match:
                final_markers = (int(match.group(1)), int(match.group(2)))
    for key in ("route violations", "routing markers", "antennas", "open nets", "held nets changed", "stub nets moved"):
        if key not in route:
            failures.append(f"{out}/eco/eco_route.rpt gives no '{key}'")
        elif route[key] > 0:
            failures.append(f"routing stage: {key} {route[key]}")
    if final_markers is None:
        failures.append(f"{out}/final/finish.log gives no final checks")
    elif sum(final_markers) > 0:
        failures.append(f"final checks: {final_markers[0]} antenna violations, {final_markers[1]} routing markers")
    every = "yes" if not unrouted and route.get("open nets", 1) == 0 else "no"
    lines.append(f"routing: {route.get('nets changed', '?')} nets changed, {route.get('route violations', '?')} "
                 f"router violations, {route.get('routing markers', '?')} DRC markers, "
                 f"{route.get('antennas', '?')} antenna violations, {route.get('open nets', '?')} nets with open pins")
    if final_markers is not None:
        lines.append(f"final checks: {final_markers[1]} DRC markers, {final_markers[0]} antenna violations")
    lines.append(f"every net of the change routed: {every}")
    lines.append("")

    # timing of the patch registers
    after = read_slacks(f"{out}/eco/paths_after.rpt")
    before = read_slacks(f"{out}/eco/paths_before.rpt")
    with open(f"{out}/eco/registers.txt") as handle:
        registers = [re.findall(r"\{([^}]*)\}|(\S+)", line) for line in handle if line.strip()]
    registers = [[braced or bare for braced, bare in entry] for entry in registers]
    rows = []
    for entry in registers:
        instance, name = plain(entry[0]), plain(entry[-1])
        figures = after.get(entry[0]) or after.get(instance)
        if figures is None:
            failures.append(f"no timing of {instance} in {out}/eco/paths_after.rpt")
            continue
        old = before.get(entry[0]) or before.get(instance) or ("", "", "")
        for label, value in zip(("setup", "hold", "shift hold"), figures):
            slack = number(value)
            if slack is None:
                failures.append(f"{name}: no {label} path")
            elif slack < 0:
                failures.append(f"{name}: {label} slack {slack} ps")
        shown = name if instance == name else f"{name} ({instance})"
        rows.append((shown, old[0] or "-", figures[0], old[1] or "-", figures[1], figures[2]))
    lines.append("patch registers, slack in ps (setup at the slow corner, hold at the fast, shift hold on the scan input)")
    lines.extend(table(("register", "setup before", "setup after", "hold before", "hold after", "shift hold after"), rows))
    lines.append("")

    clocks_before = read_clock_slacks(f"{out}/eco/slack_before.rpt")
    clocks_after = read_clock_slacks(f"{out}/eco/slack_after.rpt")
    rows = []
    for key, (setup, hold) in clocks_after.items():
        old_setup, old_hold = clocks_before.get(key, ("", ""))
        rows.append((*key, old_setup, setup, old_hold, hold))
        for label, old, new in (("setup", old_setup, setup), ("hold", old_hold, hold)):
            if number(new) is not None and number(new) < 0 and (number(old) is None or number(old) >= 0):
                failures.append(f"{key[0]} {key[1]} {label} slack {new} ps after the change, {old} ps before")
    if not rows:
        failures.append(f"no clock slacks in {out}/eco/slack_after.rpt")
    lines.append("worst slack of each clock in ps")
    lines.extend(table(("clock", "corner", "setup before", "setup after", "hold before", "hold after"), rows))
    lines.append("")

    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append(f"eco report: {'FAIL' if failures else 'PASS'}, {len(taken)} spares taken, "
                 f"{len(reroute) + len(stub_nets)} nets routed, {len(failures)} failures")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
