#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

VERILATOR_QUIET = ["-Wno-fatal", "-Wno-lint", "-Wno-style"]
PROBE_PREFIX = "gate_activity:"
PROBE_LINE = re.compile(r"gate_activity: (\S+) (\S+) (\d+) (\d+) (\d+) (\d+)$")


class Failure(Exception):
    pass


# The simulator's build runs make with its own -j, so the caller's make flags are kept from it: an
# --eval or a jobserver of the calling make would reach the inner make and break or stall it.
def run(command, log_path, timeout):
    env = {name: value for name, value in os.environ.items()
           if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEFILES", "MAKEOVERRIDES")}
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s, log {log_path}")
    return result.returncode


def tail(path, count):
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()[-count:]


# elaborated tree of the design alone, as the simulator reads it
def elaborate(args):
    tree_path = os.path.join(args.out, "elab", "tree.json")
    log_path = os.path.join(args.out, "elab.log")
    os.makedirs(os.path.dirname(tree_path), exist_ok=True)
    command = ["verilator", "--json-only", "--top-module", args.top, *VERILATOR_QUIET,
               *(f"-D{define}" for define in args.define),
               "-Mdir", os.path.dirname(tree_path), "--json-only-output", tree_path, *args.design]
    if run(command, log_path, args.timeout) != 0 or not os.path.isfile(tree_path):
        raise Failure("elaboration failed:\n  " + "\n  ".join(tail(log_path, 15)))
    with open(tree_path) as handle:
        return json.load(handle)


def const_value(node):
    match = re.fullmatch(r"\d*'s?([hdbo])([0-9a-fA-F_]+)", node.get("name", ""))
    if node.get("type") != "CONST" or not match:
        raise Failure(f"instance range {node.get('name')!r} is not a constant")
    base = {"h": 16, "d": 10, "b": 2, "o": 8}[match.group(1)]
    return int(match.group(2).replace("_", ""), base)


def instance_names(cell):
    if not cell.get("rangep"):
        return [cell["name"]]
    bounds = cell["rangep"][0]
    left = const_value(bounds["leftp"][0])
    right = const_value(bounds["rightp"][0])
    step = 1 if right >= left else -1
    return [f"{cell['name']}[{index}]" for index in range(left, right + step, step)]


class Design:
    def __init__(self, tree, top, gate_module):
        self.modules = {module["addr"]: module for module in tree["modulesp"]}
        self.variables = {}
        for module in tree["modulesp"]:
            self.index_variables(module)
        tops = [module for module in tree["modulesp"] if module["name"] == top]
        if len(tops) != 1:
            raise Failure(f"top module {top} not found in the elaborated tree")
        self.top = tops[0]
        self.gate_module = gate_module
        self.gates = []
        self.visit(self.top, [], "")

    def index_variables(self, node):
        for value in node.values():
            if isinstance(value, list):
                for child in value:
                    if isinstance(child, dict):
                        if child.get("type") == "VAR":
                            self.variables[child["addr"]] = child
                        elif child.get("type") in ("GENBLOCK", "MODULE"):
                            self.index_variables(child)

    # cells of a module body, with the generate scopes that hold them
    def cells(self, node, scope):
        for value in node.values():
            if not isinstance(value, list):
                continue
            for child in value:
                if not isinstance(child, dict):
                    continue
                if child.get("type") == "CELL":
                    yield scope, child
                elif child.get("type") == "GENBLOCK":
                    name = child.get("name", "")
                    yield from self.cells(child, f"{scope}{name}." if name else scope)

    # frames: (module, cell, instance path) from the top down to the module being visited
    def visit(self, module, frames, path):
        for scope, cell in self.cells(module, ""):
            child = self.modules.get(cell.get("modp"))
            if child is None:
                raise Failure(f"instance {path}{scope}{cell['name']} has no module in the tree")
            for name in instance_names(cell):
                instance = f"{path}{scope}{name}"
                inner = frames + [(module, cell, path)]
                if child.get("origName", child["name"]) == self.gate_module:
                    self.gates.append((instance, self.trace_clock(inner, instance)))
                else:
                    self.visit(child, inner, instance + ".")

    # follows the gate's clk pin up through input ports to the net that feeds it
    def trace_clock(self, frames, instance):
        pin_name = "clk"
        for level in range(len(frames) - 1, -1, -1):
            module, cell, path = frames[level]
            pins = [pin for pin in cell.get("pinsp", []) if pin.get("name") == pin_name]
            if len(pins) != 1 or len(pins[0].get("exprp", [])) != 1:
                return f"{instance}.clk"
            expression = pins[0]["exprp"][0]
            if expression.get("type") != "VARREF":
                return f"{path}{cell['name']}.{pin_name}"
            variable = self.variables.get(expression.get("varp"), {})
            if variable.get("direction") != "INPUT" or level == 0:
                return f"{path}{expression['name']}"
            pin_name = expression["name"]
        return f"{instance}.clk"


def write_probe(path, gates, bench_top, instance, clock, reset):
    root = f"{bench_top}.{instance}"
    lines = [
        "module pimd_gate_probe;",
        "  bit counting = 1'b0;",
        "",
        f"  always @(posedge {root}.{clock})",
        f"    if ({root}.{reset}) counting <= 1'b1;",
    ]
    for number, (gate, _) in enumerate(gates):
        name = f"{root}.{gate}"
        lines += [
            "",
            f"  longint edges_{number} = 0;",
            f"  longint closed_{number} = 0;",
            f"  longint passed_{number} = 0;",
            f"  longint streak_{number} = 0;",
            f"  longint held_{number} = 0;",
            f"  always @(posedge {name}.clk)",
            "    if (counting) begin",
            f"      edges_{number}++;",
            f"      if ({name}.en === 1'b0 && {name}.test_en === 1'b0) begin",
            f"        closed_{number}++;",
            f"        streak_{number}++;",
            "      end else begin",
            f"        if (streak_{number} > held_{number}) held_{number} = streak_{number};",
            f"        streak_{number} = 0;",
            "      end",
            "    end",
            f"  always @(posedge {name}.gclk)",
            f"    if (counting) passed_{number}++;",
        ]
    lines += ["", "  final begin"]
    for number, (gate, gate_clock) in enumerate(gates):
        lines.append(f'    $display("{PROBE_PREFIX} {gate} {gate_clock} %0d %0d %0d %0d", '
                     f"edges_{number}, closed_{number}, passed_{number}, held_{number});")
    lines += ["  end", "endmodule", "", f"bind {bench_top} pimd_gate_probe u_gate_probe ();", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def build_and_run(args, probe):
    build_dir = os.path.join(args.out, "verilator")
    build_log = os.path.join(args.out, "build.log")
    command = ["verilator", "--binary", "--timing", *VERILATOR_QUIET, "--timescale", "1ns/1ps",
               "--top-module", args.bench_top, "-Mdir", build_dir, "-j", str(args.jobs),
               *(f"-D{define}" for define in args.define),
               *args.bench, probe, *args.design]
    if run(command, build_log, args.timeout) != 0:
        raise Failure("bench build failed:\n  " + "\n  ".join(tail(build_log, 15)))

    results = []
    for test in args.test:
        run_log = os.path.join(args.out, f"{test}.log")
        binary = os.path.join(build_dir, f"V{args.bench_top}")
        status = run([binary, f"+test={test}", f"+period_ns={args.period_ns}"], run_log, args.timeout)
        with open(run_log, errors="replace") as handle:
            results.append((status, run_log, handle.read().splitlines()))
    return results


# the bench's own verdict, then one probe line for every gate found in the design
def read_run(status, run_log, lines, gates):
    problems = []
    bench_lines = [line for line in lines if not line.startswith(PROBE_PREFIX) and not line.startswith("- ")]
    if status != 0:
        problems.append(f"the run exited with status {status}, log {run_log}")
    if any("BENCH FAIL" in line for line in bench_lines):
        problems.append(f"the run reports BENCH FAIL, log {run_log}")
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        problems.append(f"the run does not end with BENCH PASS, log {run_log}")

    counts = {}
    for line in lines:
        if PROBE_PREFIX not in line:
            continue
        match = PROBE_LINE.fullmatch(line)
        if not match:
            problems.append(f"unparsed probe line: {line!r}")
            continue
        gate, clock, edges, closed, passed, held = match.groups()
        if gate in counts:
            problems.append(f"two probe lines for {gate}")
        counts[gate] = (clock, int(edges), int(closed), int(passed), int(held))
    expected = {gate for gate, _ in gates}
    for gate in sorted(expected - counts.keys()):
        problems.append(f"no probe line for {gate}")
    for gate in sorted(counts.keys() - expected):
        problems.append(f"probe line for {gate}, which the design does not hold")
    return counts, problems


def main():
    parser = argparse.ArgumentParser(description="clock gate activity over a testbench run")
    parser.add_argument("--design", nargs="+", required=True, help="RTL and cell models")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench sources")
    parser.add_argument("--top", default="pimd")
    parser.add_argument("--bench-top", default="pimd_tb")
    parser.add_argument("--instance", default="dut")
    parser.add_argument("--gate-module", default="pimd_clock_gate")
    parser.add_argument("--clock", default="core_clk", help="clock on which the reset is sampled")
    parser.add_argument("--reset", default="core_rst_n", help="active-low reset, counting starts at its release")
    parser.add_argument("--test", nargs="+", default=["workload"], help="one or more runs of the bench")
    parser.add_argument("--period-ns", required=True, help="the design file's core_clk period")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a define of the design file, for the design and the bench")
    parser.add_argument("--min-closed", type=float, default=1.0,
                        help="least share of clock edges, in percent, at which every gate must be closed")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="limit of each tool step, in seconds")
    parser.add_argument("--out", default="build/pimd/activity")
    parser.add_argument("--add-table", action="append", default=[], metavar="TSV",
                        help="a table of an earlier run of this check (another bench) to add in before judging")
    parser.add_argument("--held-min", type=int, default=0,
                        help="edges that every gate not listed as open must stay closed before it opens again")
    parser.add_argument("--open", nargs=2, action="append", default=[], metavar=("GATE", "REASON"),
                        help="a gate that the run holds open by design, with the reason; it is reported, not judged")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    table_path = os.path.join(args.out, "gates.tsv")
    if os.path.exists(table_path):
        os.remove(table_path)

    try:
        for path in args.design + args.bench:
            if not os.path.isfile(path):
                raise Failure(f"missing source {path}")
        design = Design(elaborate(args), args.top, args.gate_module)
        gates = design.gates
        if not gates:
            raise Failure(f"no instance of {args.gate_module} under {args.top}")
        print(f"gates: {len(gates)} instances of {args.gate_module}")

        probe = os.path.join(args.out, "pimd_gate_probe.sv")
        write_probe(probe, gates, args.bench_top, args.instance, args.clock, args.reset)
        # counts add up over the runs; the longest hold is the longest of any run
        counts = {}
        problems = []
        for status, run_log, lines in build_and_run(args, probe):
            run_counts, run_problems = read_run(status, run_log, lines, gates)
            problems += run_problems
            for gate, (clock, edges, closed, passed, held) in run_counts.items():
                if gate in counts:
                    _, edges_0, closed_0, passed_0, held_0 = counts[gate]
                    counts[gate] = (clock, edges_0 + edges, closed_0 + closed, passed_0 + passed, max(held_0, held))
                else:
                    counts[gate] = (clock, edges, closed, passed, held)
        for table in args.add_table:
            with open(table) as handle:
                header = handle.readline().rstrip("\n").split("\t")
                if header != ["gate", "clock", "edges", "open", "closed_pct", "held_then_open"]:
                    raise Failure(f"{table} is not a table of this check")
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 6 or fields[0] not in counts:
                        raise Failure(f"{table}: unparsed or unknown row {line.strip()!r}")
                    gate, clock, edges, opened, _, held = fields
                    _, edges_0, closed_0, passed_0, held_0 = counts[gate]
                    counts[gate] = (clock, edges_0 + int(edges), closed_0 + int(edges) - int(opened),
                                    passed_0 + int(opened), max(held_0, int(held)))
    except Failure as failure:
        print(f"error: {failure}")
        print("GATE_ACTIVITY FAIL")
        return 1

    allowed = {}
    for gate, reason in args.open:
        if not reason.strip():
            problems.append(f"{gate}: listed as open without a reason")
        elif gate not in counts:
            problems.append(f"{gate}: listed as open but no such gate was measured")
        allowed[gate] = reason

    rows = []
    for gate, _ in gates:
        if gate not in counts:
            continue
        clock, edges, closed, passed, held = counts[gate]
        share = 100.0 * closed / edges if edges else 0.0
        rows.append((gate, clock, edges, edges - closed, share, held))
        if edges == 0:
            problems.append(f"{gate}: its clock {clock} never rose after reset release")
        elif gate in allowed:
            print(f"note: {gate} closed at {share:.2f}%, open in this run by design: {allowed[gate]}")
        elif closed == 0 and args.min_closed > 0:
            problems.append(f"{gate}: never closed in {edges} edges of {clock}")
        elif share < args.min_closed:
            problems.append(f"{gate}: closed at {share:.2f}% of {edges} edges, below {args.min_closed:g}%")
        elif held < args.held_min:
            problems.append(f"{gate}: held closed for at most {held} edges before opening, below {args.held_min}")
        # a gate whose output pulses disagree with its enable is not measured by its enable
        if edges - closed != passed:
            problems.append(f"{gate}: {edges - closed} open edges but {passed} pulses on gclk")

    with open(table_path, "w") as handle:
        handle.write("gate\tclock\tedges\topen\tclosed_pct\theld_then_open\n")
        for gate, clock, edges, opened, share, held in rows:
            handle.write(f"{gate}\t{clock}\t{edges}\t{opened}\t{share:.2f}\t{held}\n")

    width = max(len(row[0]) for row in rows) if rows else 4
    print(f"  {'gate':<{width}}  {'clock':<12} {'edges':>9} {'open':>9}  closed  held then open")
    for gate, clock, edges, opened, share, held in rows:
        print(f"  {gate:<{width}}  {clock:<12} {edges:>9} {opened:>9}  {share:6.2f}%  {held:>9}")
    for problem in problems:
        print(f"miss: {problem}")
    print(f"table: {table_path}")
    if rows:
        least = min((row for row in rows if row[0] not in allowed), key=lambda row: row[4], default=rows[0])
        print(f"gate activity: {len(rows)} gates over +test={'+'.join(args.test)}, least closed {least[0]} at "
              f"{least[4]:.2f}%, threshold {args.min_closed:g}%, {len(problems)} problems")
        print(f"FIGURE gate_closed_min_pct {least[4]:.2f}")
    print("GATE_ACTIVITY FAIL" if problems else "GATE_ACTIVITY PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
