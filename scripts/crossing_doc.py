#!/usr/bin/env python3

import argparse
import os
import re
import sys
import textwrap

CLOCKS = {
    "func": ["core_clk", "train_clk", "solve_clk", "aclk", "orx_clk"],
    "shift": ["scan_clk"],
}
CROSSINGS = {
    "func": [
        ("core_clk", "train_clk"), ("train_clk", "core_clk"),
        ("core_clk", "solve_clk"), ("solve_clk", "core_clk"),
        ("train_clk", "solve_clk"),
        ("core_clk", "aclk"), ("aclk", "core_clk"),
        ("orx_clk", "train_clk"), ("train_clk", "orx_clk"),
        ("core_clk", "orx_clk"),
    ],
    "shift": [],
}
SYNCHRONOUS = [
    ("core_clk", "train_clk"), ("train_clk", "core_clk"),
    ("core_clk", "solve_clk"), ("solve_clk", "core_clk"),
    ("core_clk", "aclk"), ("aclk", "core_clk"),
]
CORNERS = ["slow", "fast"]
EXCEPTIONS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups"}
MODE_TITLES = {"func": "Functional mode", "shift": "Scan shift"}
GENERATOR = "``scripts/crossing_doc.tcl`` and ``scripts/crossing_doc.py``"
WIDTH = 110


class Failure(Exception):
    pass


def bracket_depth(line):
    depth = 0
    escaped = False
    for char in line:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
    return depth


# commands of a constraints file as (first line, last line, text)
def sdc_commands(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    commands = []
    index = 0
    while index < len(lines):
        stripped = lines[index].strip()
        if not stripped or stripped.startswith("#"):
            index += 1
            continue
        first = index
        text = lines[index]
        depth = bracket_depth(lines[index])
        while (depth > 0 or lines[index].rstrip().endswith("\\")) and index + 1 < len(lines):
            index += 1
            text += "\n" + lines[index]
            depth += bracket_depth(lines[index])
        if depth != 0 or lines[index].rstrip().endswith("\\"):
            raise Failure(f"{path}:{first + 1}: command is not closed")
        commands.append((first + 1, index + 1, text))
        index += 1
    return lines, commands


# The reason is the comment block right above an exception. Only the lines that set up its objects
# (set NAME ...) may stand between, so that a comment is never borrowed from the command above.
def exception_reasons(path):
    lines, commands = sdc_commands(path)
    by_last_line = {last: (first, text) for first, last, text in commands}
    reasons = {}
    for first, last, text in commands:
        command = text.split()[0]
        if command not in EXCEPTIONS:
            continue
        line = first - 1
        comment = []
        while line >= 1:
            stripped = lines[line - 1].strip()
            if stripped.startswith("#"):
                comment.insert(0, stripped.lstrip("#").strip())
                line -= 1
                continue
            if comment or not stripped:
                break
            above = by_last_line.get(line)
            if above is None or above[1].split()[0] != "set":
                break
            line = above[0] - 1
        reason = " ".join(part for part in comment if part)
        if not reason:
            raise Failure(f"{path}:{first}: {command} has no reason in a comment above it")
        reasons[first] = (command, reason)
    return reasons


def read_table(path, mode, corner):
    if not os.path.exists(path):
        raise Failure(f"no table {path}")
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or rows[-1] != ["end"]:
        raise Failure(f"{path} is incomplete")
    if rows[0][:3] != ["session", mode, corner]:
        raise Failure(f"{path} is not the {mode} {corner} session")
    table = {"layout": rows[0][3], "clocks": [], "exceptions": {}, "pairs": {}, "holds": {}}
    for row in rows[1:-1]:
        kind = row[0]
        if kind == "clock":
            table["clocks"].append((row[1], row[2]))
        elif kind == "exception":
            line, command, options, pairs = int(row[1]), row[2], row[3], row[4]
            table["exceptions"][line] = (command, options, [tuple(pair.split(">")) for pair in pairs.split()])
        elif kind == "pair":
            launch, capture = row[1], row[2]
            table["pairs"][(launch, capture)] = {
                "setup_ends": int(row[3]), "setup": row[4], "bounded": int(row[5]),
                "hold_ends": int(row[6]), "hold": row[7],
            }
        elif kind == "hold":
            table["holds"][(row[1], row[2])] = row[3:]
        else:
            raise Failure(f"{path}: unknown record {kind}")
    return table


def literal(text):
    return f"``{text}``"


def plain(text):
    return re.sub(r"([*`|\\])", r"\\\1", text)


# Spaces inside literals are held while wrapping, so that no literal is split across lines.
def wrap(text, bullet=False):
    held = re.sub(r"``[^`]*``", lambda match: match.group(0).replace(" ", "\0"), text)
    lines = textwrap.wrap(held, WIDTH, initial_indent="- " if bullet else "",
                          subsequent_indent="  " if bullet else "", break_long_words=False, break_on_hyphens=False)
    return [line.replace("\0", " ") for line in lines] + ([] if bullet else [""])


def signed(value):
    return value if value == "none" else f"{float(value):+.1f}"


def exception_phrase(command, options):
    words = options.split()
    if command == "set_max_delay":
        return f"max delay {words[0]} ps"
    if command == "set_min_delay":
        return f"min delay {words[0]} ps"
    if command == "set_false_path":
        return "hold false path" if "-hold" in words else "setup false path" if "-setup" in words else "false path"
    if command == "set_multicycle_path":
        return f"multicycle {options}"
    return "clock groups"


def list_table(header, rows, widths=None):
    out = [".. list-table::", "   :header-rows: 1"]
    if widths:
        out.append("   :widths: " + " ".join(str(width) for width in widths))
    out.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            out.append(("   * - " if column == 0 else "     - ") + cell)
    out.append("")
    return out


def merge(args):
    modes = dict(pair.split("=", 1) for pair in args.sdc)
    listed = []
    numbers = {}
    tables = {}
    for mode, sdc in modes.items():
        if mode not in CLOCKS:
            raise Failure(f"unknown mode {mode}")
        reasons = exception_reasons(sdc)
        slow, fast = (read_table(os.path.join(args.tables, f"{mode}_{corner}.tsv"), mode, corner)
                      for corner in CORNERS)
        tables[mode] = {"slow": slow, "fast": fast}

        # clocks and exceptions as the timer saw them
        for corner, table in tables[mode].items():
            names = [clock for clock, _ in table["clocks"]]
            unknown = [clock for clock in names if clock not in CLOCKS[mode]]
            if unknown:
                raise Failure(f"{mode} {corner}: clock {' '.join(unknown)} is not known to the report")
            absent = [clock for clock in CLOCKS[mode] if clock not in names]
            if absent:
                raise Failure(f"{mode} {corner}: no clock {' '.join(absent)} in the timer")
            if set(table["exceptions"]) != set(reasons):
                raise Failure(f"{mode} {corner}: the timer applied exceptions on lines "
                              f"{sorted(table['exceptions'])}, the constraints hold them on {sorted(reasons)}")
        for line, (command, options, pairs) in sorted(slow["exceptions"].items()):
            listed.append((mode, sdc, line, command, options, pairs, reasons[line][1]))
            numbers[(mode, line)] = len(numbers) + 1

        # every pair with paths gets a row
        known = [(clock, clock) for clock in CLOCKS[mode]] + CROSSINGS[mode]
        for corner, table in tables[mode].items():
            for pair in table["pairs"]:
                if pair not in known:
                    raise Failure(f"{mode} {corner}: paths from {pair[0]} to {pair[1]} have no row in the report")
        for pair in SYNCHRONOUS:
            if mode == "func" and pair not in fast["pairs"]:
                raise Failure(f"{mode}: no paths from {pair[0]} to {pair[1]}")
            if pair not in fast["holds"]:
                raise Failure(f"{mode} fast: no hold path record from {pair[0]} to {pair[1]}")

    lines = []
    title = "Clock crossings"
    lines += ["=" * len(title), title, "=" * len(title), ""]
    period = {clock: f"{float(value):g} ps"
              for mode in modes for clock, value in tables[mode]["slow"]["clocks"]}
    lines += wrap(
        f"pimd runs five clocks in the functional mode: core_clk ({period['core_clk']}), train_clk and solve_clk "
        f"divided from it by 2 and by 4, aclk ({period['aclk']}, rising with core_clk) and orx_clk "
        f"({period['orx_clk']}, with no fixed phase to the others). Scan shift runs every register on scan_clk "
        f"({period['scan_clk']}). The tables give, for each launch "
        "and capture clock with paths between them, the worst slack in ps on the routed database with "
        "extracted wires and propagated clocks, each corner timed in a session of its own, and the timing "
        "exception that applies.")
    provenance = f"run {args.run}" if args.run else "a run that was not named"
    tree = " (uncommitted changes present)" if args.dirty else ""
    lines += wrap(
        f"This page is generated by {GENERATOR} (``make crossing_doc``) and must not be edited by hand. It was "
        f"made from {literal(slow['layout'])} of {provenance}, with the sources at commit {args.commit}{tree}.")

    used = set()
    for mode in modes:
        slow, fast = tables[mode]["slow"], tables[mode]["fast"]
        lines += [MODE_TITLES[mode], "-" * len(MODE_TITLES[mode]), ""]
        rows = []
        known = [(clock, clock) for clock in CLOCKS[mode]] + CROSSINGS[mode]
        order = [(launch, capture) for launch in CLOCKS[mode] for capture in CLOCKS[mode]
                 if (launch, capture) in known]
        for pair in order:
            if pair not in slow["pairs"] and pair not in fast["pairs"]:
                print(f"note: {mode}: no paths from {pair[0]} to {pair[1]}")
                continue
            if pair not in slow["pairs"] or pair not in fast["pairs"]:
                raise Failure(f"{mode}: paths from {pair[0]} to {pair[1]} at one corner only")
            low, high = slow["pairs"][pair], fast["pairs"][pair]
            if low["setup_ends"] != high["setup_ends"] or low["hold_ends"] != high["hold_ends"]:
                raise Failure(f"{mode}: endpoints from {pair[0]} to {pair[1]} differ between the corners")
            applied = [(line, command, options) for line, (command, options, pairs)
                       in sorted(slow["exceptions"].items()) if pair in pairs]
            if applied:
                used.update((mode, line) for line, _, _ in applied)
                phrases = " and ".join(exception_phrase(command, options) for _, command, options in applied)
                marks = ", ".join(f"E{numbers[(mode, line)]}" for line, _, _ in applied)
                exception = f"{phrases} ({marks})"
                if any(command == "set_max_delay" for _, command, _ in applied) and \
                        low["bounded"] != low["setup_ends"]:
                    exception += f", on {low['bounded']} of {low['setup_ends']} endpoints"
            else:
                exception = "none"
            endpoints = str(low["setup_ends"])
            if low["hold_ends"] not in (0, low["setup_ends"]):
                endpoints += f" ({low['hold_ends']} for hold)"
            holds = [signed(table["hold"]) if table["hold_ends"] else "not timed" for table in (low, high)]
            rows.append([pair[0], pair[1], endpoints, signed(low["setup"]), signed(high["setup"]),
                         holds[0], holds[1], exception])
        header = ["launch", "capture", "endpoints", "setup SS", "setup FF", "hold SS", "hold FF", "exception"]
        lines += list_table(header, rows, [12, 12, 10, 9, 9, 9, 9, 30])

        rendered = {(row[0], row[1]) for row in rows}
        for corner in CORNERS:
            missing = set(tables[mode][corner]["pairs"]) - rendered
            if missing:
                raise Failure(f"{mode} {corner}: pairs without a row: {sorted(missing)}")

    title = "Hold between synchronous clocks"
    lines += [title, "-" * len(title), ""]
    lines += wrap(
        "Each synchronous pair is given with its worst register-to-register hold path at FF. In scan shift "
        "the pairs are the registers of the functional domains, all clocked by scan_clk. The arrivals are "
        "the early launch and late capture clock arrivals at the two registers in ps from the clock edge, "
        "before the reconvergence credit, and the gap is capture less launch.")
    rows = []
    for mode in modes:
        for pair in SYNCHRONOUS:
            record = tables[mode]["fast"]["holds"][pair]
            if record == ["none"]:
                rows.append([mode, pair[0], pair[1], "no path", "", "", "", "", ""])
                continue
            start, end, slack, launch, capture = record[:5]
            gap = float(capture) - float(launch)
            rows.append([mode, pair[0], pair[1], literal(start), literal(end), signed(slack),
                         f"{float(launch):.1f}", f"{float(capture):.1f}", f"{gap:+.1f}"])
    header = ["mode", "launch", "capture", "startpoint", "endpoint", "slack", "launch arrival",
              "capture arrival", "gap"]
    lines += list_table(header, rows, [6, 9, 9, 24, 24, 7, 8, 8, 7])

    title = "Exceptions"
    lines += [title, "-" * len(title), ""]
    if listed:
        lines += wrap("The reasons are the comments above each exception in the constraints.")
        for mode, sdc, line, command, options, pairs, reason in listed:
            if (mode, line) not in used:
                raise Failure(f"{sdc}:{line}: {command} applies to no pair with paths")
            clocks = ", ".join(f"{launch} to {capture}" for launch, capture in pairs)
            lines += wrap(f"E{numbers[(mode, line)]}, {literal((command + ' ' + options).strip())} on line "
                          f"{line} of {literal(os.path.basename(sdc))}, from {clocks}. Reason: "
                          f"\"{plain(reason.rstrip('.'))}\".", bullet=True)
        lines.append("")
    else:
        lines += wrap("The constraints hold no exceptions.")

    text = "\n".join(lines).rstrip("\n") + "\n"
    temporary = args.output + ".new"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.output)
    print(f"wrote {args.output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["reasons", "write"])
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--tables")
    parser.add_argument("--run", default="")
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--dirty", action="store_true")
    parser.add_argument("--output")
    args = parser.parse_args()
    try:
        if args.step == "reasons":
            count = 0
            for item in args.sdc:
                mode, sdc = item.split("=", 1)
                for line, (command, reason) in sorted(exception_reasons(sdc).items()):
                    print(f"{sdc}:{line}: {command}: {reason}")
                    count += 1
            print(f"reasons: {count} exceptions, each with its reason")
        else:
            if not args.tables or not args.output:
                raise Failure("write needs --tables and --output")
            merge(args)
    except (Failure, OSError, ValueError, IndexError, KeyError) as error:
        print(f"error: {error}")
        print("CROSSING_DOC FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
