#!/usr/bin/env python3
"""Functional patch for an ECO on a routed database, from the netlist of the changed RTL."""

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

MASK = 1

FLOP = re.compile(r"^(DFFHQN|SDFH)x\d+_ASAP7_75t_[A-Z]+$")
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_[A-Z]+$")
GATE = re.compile(r"^ICGx\d+_ASAP7_75t_[A-Z]+$")
MACRO = re.compile(r"^fake")
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


# liberty: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
            if match:
                cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}})
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
            if match and cell is not None:
                pin = match.group(2)
                pin_depth = depth
            if cell is not None and pin is not None:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if match:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r"function\s*:\s*\"(.*)\"", stripped)
                if match:
                    cell["outputs"][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
    return cells


def compile_function(text):
    if text.strip() in ("0", "1"):
        return compile(str(MASK if text.strip() == "1" else 0), "<function>", "eval")
    expr = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expr = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expr)
    return compile(expr, "<function>", "eval")


# flat gate-level verilog
def canonical(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].split()[0] if " " in token else token[1:]
    return re.sub(r"\s+", "", token)


def split_concat(expr):
    expr = expr.strip()
    if expr.startswith("{"):
        inner = expr[1:-1]
        parts = []
        current = ""
        for char in inner:
            if char == "," and not current.startswith("\\"):
                parts.append(current)
                current = ""
            elif char == "," and current.startswith("\\") and current.endswith(" "):
                parts.append(current)
                current = ""
            else:
                current += char
        parts.append(current)
        return [canonical(part) for part in parts if part.strip()]
    return [canonical(expr)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    ports = {}
    widths = {}
    for match in re.finditer(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        kind = match.group(1)
        for name in match.group(5).split(","):
            name = canonical(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                widths[name] = (high, low)
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            if kind != "wire":
                for bit in bits:
                    ports[bit] = kind
    insts = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w\[\]\$\.]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master = match.group(1)
        if master in ("input", "output", "inout", "wire", "module", "assign"):
            continue
        name = canonical(match.group(2))
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", match.group(3), re.S):
            pin, expr = pin_match.group(1), pin_match.group(2)
            if not expr.strip():
                continue
            bits = split_concat(expr)
            if len(bits) == 1 and not expr.strip().startswith("{"):
                bit = bits[0]
                if bit in widths:
                    high, low = widths[bit]
                    bits = [f"{bit}[{index}]" for index in range(high, low - 1, -1)]
                    for offset, net in enumerate(bits):
                        pins[f"{pin}[{high - offset}]"] = net
                    continue
                pins[pin] = bit
            else:
                for offset, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
        insts[name] = (master, pins)
    return ports, insts


class Netlist:
    def __init__(self, path, library):
        self.ports, self.insts = read_netlist(path)
        self.library = library
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            outputs = self.outputs_of(master, pins)
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.flops = {n for n, (m, _) in self.insts.items() if FLOP.match(m)}

    def outputs_of(self, master, pins):
        if master in self.library:
            outs = set(self.library[master]["outputs"])
            return {pin for pin in pins if pin in outs or pin.split("[")[0] in outs}
        return set()

    def is_source(self, name):
        master = self.insts[name][0]
        return FLOP.match(master) or LATCH.match(master) or GATE.match(master) or MACRO.match(master)

    def function_table(self, master, pin):
        cell = self.library[master]
        function = cell["compiled"][pin]
        inputs = [name for name in cell["inputs"]]
        rows = []
        for row in range(1 << len(inputs)):
            values = {name: MASK if row >> index & 1 else 0 for index, name in enumerate(inputs)}
            if eval(function, {}, {"v": values}) & 1:
                rows.append("".join("1" if row >> index & 1 else "0" for index in range(len(inputs))))
        return inputs, rows


def topological(netlist):
    """Gate outputs in an order in which every gate follows the gates that feed it."""
    order = []
    state = {}
    for name, (master, pins) in netlist.insts.items():
        if master not in netlist.library or netlist.is_source(name):
            continue
        state[name] = 0
    for root in list(state):
        if state[root]:
            continue
        stack = [(root, False)]
        while stack:
            name, expanded = stack.pop()
            if expanded:
                if state[name] != 2:
                    state[name] = 2
                    order.append(name)
                continue
            if state[name]:
                continue
            state[name] = 1
            stack.append((name, True))
            master, pins = netlist.insts[name]
            for pin in netlist.library[master]["inputs"]:
                driver = netlist.driver.get(pins.get(pin))
                if driver and driver[0] in state and state[driver[0]] == 0:
                    stack.append((driver[0], False))
    return order


def simulate(netlist, order, values, width):
    mask = (1 << width) - 1
    values = dict(values)
    values["1'b0"] = 0
    values["1'b1"] = mask
    for name in order:
        master, pins = netlist.insts[name]
        cell = netlist.library[master]
        inputs = {pin: values.get(pins.get(pin), 0) for pin in cell["inputs"]}
        for pin, function in cell["wide"].items():
            if pin in pins:
                values[pins[pin]] = eval(function, {"m": mask}, {"v": inputs}) & mask
    return values


def compile_wide(text):
    if text.strip() in ("0", "1"):
        return compile("m" if text.strip() == "1" else "0", "<function>", "eval")
    expr = text.replace("!", "m ^ ").replace("*", "&").replace("+", "|")
    expr = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: match.group(0) if match.group(0) == "m"
                  else f"v['{match.group(0)}']", expr)
    return compile(expr, "<function>", "eval")


def prove(start, new, pairs, held, path, abc, conflicts):
    """Proves pairs (label, start net, new net) equal; returns the labels that it could not prove.

    A combinational miter of both netlists in functional mode: register outputs, ports, macro and
    latch outputs are shared inputs. The solver merges every pair that it proves equal, so an output
    left non-constant differs or was not decided."""
    tables = {}
    inputs = set()
    body = []

    def source_name(netlist, net):
        if net in ("1'b0", "1'b1"):
            return "const" + net[-1]
        if net in netlist.ports and net not in netlist.driver:
            if net in held:
                return "const" + held[net]
            inputs.add("p_" + net)
            return "p_" + net
        driver = netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} has no driver")
        name, pin = driver
        master = netlist.insts[name][0]
        if FLOP.match(master) or LATCH.match(master) or MACRO.match(master):
            inputs.add(f"s_{name}/{pin}")
            return f"s_{name}/{pin}"
        if GATE.match(master):
            return "const0"
        return None

    nodes = {}
    for tag, netlist, index in (("o", start, 1), ("n", new, 2)):
        names = {}
        nodes[tag] = names
        stack = [pair[index] for pair in pairs]
        done = set()
        while stack:
            net = stack.pop()
            if net in done:
                continue
            done.add(net)
            source = source_name(netlist, net)
            if source:
                names[net] = source
                continue
            names[net] = f"{tag}{len(names)}"
            name, pin = netlist.driver[net]
            master, pins = netlist.insts[name]
            key = (master, pin)
            if key not in tables:
                tables[key] = netlist.function_table(master, pin)
            cell_inputs, rows = tables[key]
            operands = []
            for input_pin in cell_inputs:
                input_net = pins.get(input_pin)
                if input_net is None:
                    operands.append("const0")
                    continue
                operands.append(input_net)
                stack.append(input_net)
            body.append((operands, net, rows))
        lines = []
        for operands, net, rows in body:
            lines.append(".names " + " ".join([names.get(o, o) for o in operands] + [names[net]]))
            lines.extend(f"{row} 1" for row in rows)
        body.clear()
        nodes[tag + "_lines"] = lines
    outputs = [f"x{index}" for index in range(len(pairs))]
    text = [".model miter", ".inputs " + " ".join(sorted(inputs)), ".outputs " + " ".join(outputs),
            ".names const0", ".names const1", "1"]
    text.extend(nodes["o_lines"])
    text.extend(nodes["n_lines"])
    for index, (label, start_net, new_net, *inverted) in enumerate(pairs):
        text.append(f".names {nodes['o'][start_net]} {nodes['n'][new_net]} x{index}")
        text.extend(["00 1", "11 1"] if inverted and inverted[0] else ["10 1", "01 1"])
    text.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    swept_path = path + ".swept"
    if os.path.exists(swept_path):
        os.remove(swept_path)
    result = subprocess.run([abc, "-c", f"read_blif {path}; strash; fraig -C {conflicts}; strash; "
                             f"write_blif {swept_path}"], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(swept_path):
        raise SystemExit("the equivalence sweep failed:\n" + result.stdout + result.stderr)
    constant = set()
    with open(swept_path) as handle:
        swept = handle.read().split("\n")
    for index, line in enumerate(swept):
        if line.startswith(".names ") and len(line.split()) == 2:
            following = swept[index + 1].strip() if index + 1 < len(swept) else ""
            if following != "1":
                constant.add(line.split()[1])
    return [pair[0] for index, pair in enumerate(pairs) if f"x{index}" not in constant]


def written_patch(args, library, start, new, held, spares, changed, added, pairs):
    """A patch written against the database's own nets and mapped by synthesis, proved before use.

    The map gives each port of the patch a database pin: 'net INST PIN' reads the net on that pin,
    'before INST PIN' the net ahead of the buffer chain that feeds that pin alone, 'tree INST PIN' the net
    on that pin or a copy of the same sense in the buffer tree below it, chosen by the layout stage,
    'drive INST PIN' moves that pin onto the port's output, and 'register NAME PIN' is the pin of a new
    register (QN read, D driven)."""
    ports, cells = read_netlist(args.patch_netlist)
    mapping = {}
    with open(args.patch_map) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if words:
                if len(words) != 4:
                    raise SystemExit(f"{args.patch_map}: cannot read '{line.strip()}'")
                mapping[words[0]] = words[1:]
    unmapped = sorted(set(ports) ^ set(mapping))
    if unmapped:
        raise SystemExit(f"ports of the patch and the map differ: {unmapped}")

    # registers that the patch is meant to change: each driven pin, followed through buffers
    def register_behind(name, pin):
        for _ in range(16):
            master, pins = start.insts[name]
            if FLOP.match(master):
                if pin != "D":
                    raise SystemExit(f"the patch drives {name}/{pin}")
                return name
            if not re.match(r"^(BUF|HB)", master):
                raise SystemExit(f"the patch drives {name}/{pin}, which is neither a register nor a buffer")
            loads = start.loads.get(pins["Y"], [])
            if len(loads) != 1:
                raise SystemExit(f"{name} drives {len(loads)} loads")
            name, pin = loads[0]
        raise SystemExit(f"no register behind {name}")
    expected = sorted({register_behind(words[1], words[2]) for words in mapping.values() if words[0] == "drive"})
    expected_new = sorted({words[1] for words in mapping.values() if words[0] == "register"})
    if expected != sorted(changed) or expected_new != sorted(added):
        raise SystemExit(f"changed registers {sorted(changed)} and new {sorted(added)}, but the patch changes "
                         f"{expected} and adds {expected_new}")
    print(f"changed registers as the patch expects: {', '.join(expected)}; new: {', '.join(expected_new)}")

    # the database with the patch, as a netlist
    patched = Netlist.__new__(Netlist)
    patched.ports = dict(start.ports)
    patched.insts = {name: (master, dict(pins)) for name, (master, pins) in start.insts.items()}
    patched.library = library
    net_names = {}
    new_q = {name: f"eco_q_{index}" for index, name in enumerate(expected_new)}

    # the net ahead of a chain of buffers that feeds one pin alone, such as a hold-buffer chain
    def chain_start(net):
        while net in start.driver and len(start.loads.get(net, [])) == 1:
            name, pin = start.driver[net]
            master, pins = start.insts[name]
            if not re.match(r"^(BUF|HB)", master) or "A" not in pins:
                break
            net = pins["A"]
        return net

    tree_nets = set()

    def patch_net(net):
        if net in ("1'b0", "1'b1"):
            raise SystemExit("a constant reaches the patch; this script expects none")
        if net in mapping:
            kind, name, pin = mapping[net]
            if kind in ("net", "before", "tree"):
                if ports[net] != "input":
                    raise SystemExit(f"port {net} reads {name}/{pin} but is an output")
                if name not in start.insts or pin not in start.insts[name][1]:
                    raise SystemExit(f"port {net} reads {name}/{pin}, which the database lacks")
                read = start.insts[name][1][pin]
                if kind == "before":
                    return chain_start(read)
                if kind == "tree":
                    tree_nets.add(read)
                return read
            if kind == "register" and pin == "QN":
                return new_q[name]
        net_names.setdefault(net, f"eco_net_{len(net_names)}")
        return net_names[net]

    cell_names = {}
    for index, (cell, (master, pins)) in enumerate(sorted(cells.items())):
        if master not in library:
            raise SystemExit(f"the patch uses {master}, which no Liberty file given has")
        cell_names[cell] = f"eco_cell_{index}"
        patched.insts[cell_names[cell]] = (master, {pin: patch_net(net) for pin, net in pins.items()})
    for name in expected_new:
        master = new.insts[name][0]
        kind, vt = re.match(r"^(\w+x\d+)_ASAP7_75t_([A-Z]+)$", master).groups()
        d_port = [port for port, words in mapping.items() if words == ["register", name, "D"]]
        if len(d_port) != 1:
            raise SystemExit(f"the map gives {name}/D {len(d_port)} ports")
        patched.insts[name] = (f"{SCAN_TWIN.get(kind, kind)}_ASAP7_75t_{vt}",
                               {"D": patch_net(d_port[0]), "QN": new_q[name]})
    for port, (kind, name, pin) in mapping.items():
        if kind == "drive":
            patched.insts[name][1][pin] = patch_net(port)
    patched.index()

    # every register, gate enable, macro input and output of the patched database against the new netlist
    proof = [(label, patched.insts[label][1]["D"] if label in patched.insts and FLOP.match(patched.insts[label][0])
              else start_net, new_net) for label, start_net, new_net in pairs]
    proof = [(label, patched_net, new_net) for label, patched_net, new_net in proof]
    for name in expected_new:
        proof.append((name, patched.insts[name][1]["D"], new.insts[name][1]["D"]))
    different = prove(patched, new, proof, held, args.tcl + ".patch.blif", args.abc, args.conflicts)
    if different:
        raise SystemExit("the patched database differs from the new netlist at:\n  " + "\n  ".join(different))
    print(f"proof: {len(proof)} points of the patched database equal to the new netlist")

    def tcl_net(net):
        if net in new_q.values():
            return f"[eco_net {net}]"
        if net in net_names.values():
            return f"[eco_net {net}]"
        driver = start.driver.get(net)
        if driver is None:
            if net in start.ports:
                return f"[eco_port_net {{{net}}}]"
            raise SystemExit(f"net {net} has no driver in the database")
        if net in tree_nets:
            return f"[eco_tree_net {{{driver[0]}}} {{{driver[1]}}}]"
        return f"[eco_pin_net {{{driver[0]}}} {{{driver[1]}}}]"

    lines = ["# generated by scripts/eco_patch.py from a written patch; do not edit", ""]
    lines.append("# nets of the patch")
    for net in sorted(set(net_names.values()) | set(new_q.values()), key=lambda text: (text[:5], int(text.rsplit("_", 1)[1]))):
        lines.append(f"eco_new_net {net}")
    lines.append("")
    lines.append("# gates of the patch")
    for cell, name in sorted(cell_names.items(), key=lambda item: int(item[1].rsplit("_", 1)[1])):
        master, pins = patched.insts[name]
        lines.append(f"eco_new_inst {name} {master}")
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_connect {name} {pin} {tcl_net(net)}")
    lines.append("")
    lines.append("# new registers, as scan flops; clock, scan enable and scan input follow placement")
    for name in expected_new:
        master, pins = patched.insts[name]
        net = new.insts[name][1]["CLK"]
        if net in new.ports:
            source = ["port", net]
        else:
            source = ["pin", *new.driver[net]]
        lines.append(f"eco_new_inst {{{name}}} {master}")
        lines.append(f"eco_connect {{{name}}} QN [eco_net {pins['QN']}]")
        lines.append(f"eco_connect {{{name}}} D {tcl_net(pins['D'])}")
        lines.append(f"eco_new_register {{{name}}} {{{source[0]}}} " + " ".join(f"{{{s}}}" for s in source[1:]))
    lines.append("")
    lines.append("# pins that take the patch's outputs")
    for port, (kind, name, pin) in sorted(mapping.items()):
        if kind == "drive":
            lines.append(f"eco_reconnect {{{name}}} {pin} {tcl_net(patched.insts[name][1][pin])}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for name in cell_names.values():
        masters[patched.insts[name][0]] += 1
    summary = {
        "changed_registers": sorted(changed),
        "new_registers": sorted(added),
        "expected_registers": expected,
        "patch": args.patch_netlist,
        "patch_cells": len(cell_names) + len(expected_new),
        "patch_gates": len(cell_names),
        "patch_masters": dict(sorted(masters.items())),
        "proved_points": len(proof),
        "removed_cells": 0,
        "unloaded_cells": 0,
        "sweep_conflict_limit": args.conflicts,
    }
    with open(args.report, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"changed registers {len(changed)}, new registers {len(added)}, patch gates {len(cell_names)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "scan_mode=0"])
    parser.add_argument("--tcl", required=True, help="odb script to write")
    parser.add_argument("--report", required=True, help="json summary to write")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--conflicts", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--metal-only", action="store_true",
                        help="leave the gates that drive nothing afterwards in place instead of removing them")
    parser.add_argument("--patch-netlist", help="mapped netlist of a written patch, in place of copied cones")
    parser.add_argument("--patch-map", help="database pin of each port of the written patch")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    for cell in library.values():
        cell["compiled"] = {pin: compile_function(f) for pin, f in cell["outputs"].items() if f}
        cell["wide"] = {pin: compile_wide(f) for pin, f in cell["outputs"].items() if f}
    start = Netlist(args.start, library)
    new = Netlist(args.new, library)
    held = dict(item.split("=") for item in args.hold)

    # A spare flop has its clock on a tie cell, so it is no register of the design.
    def tied(netlist, net):
        driver = netlist.driver.get(net)
        return driver is not None and netlist.insts[driver[0]][0].startswith("TIE")
    spares = {name for name in start.flops if tied(start, start.insts[name][1].get("CLK"))}
    start_flops = set(start.flops) - spares
    new_flops = set(new.flops)
    lost = sorted(start_flops - new_flops)
    if lost:
        raise SystemExit(f"registers of the database missing from the new netlist: {lost[:10]}")
    added = sorted(new_flops - start_flops)

    # registers whose next state changed, and points that this script does not patch
    pairs = [(name, start.insts[name][1]["D"], new.insts[name][1]["D"]) for name in sorted(start_flops & new_flops)]
    for name, (master, pins) in new.insts.items():
        if GATE.match(master) or MACRO.match(master):
            outputs = new.outputs_of(master, pins)
            for pin, net in pins.items():
                if pin in ("GCLK", "CLK", "clk", "SE") or pin in outputs:
                    continue
                start_net = start.insts.get(name, (None, {}))[1].get(pin)
                if start_net is None:
                    raise SystemExit(f"{name}/{pin} is not in the database")
                pairs.append((f"{name}/{pin}", start_net, net))
    for port, kind in new.ports.items():
        if kind == "output" and not port.startswith("scan_out"):
            pairs.append((f"output {port}", port, port))
    different = prove(start, new, pairs, held, args.tcl + ".registers.blif", args.abc, args.conflicts)
    changed = [label for label in different if label in start_flops]
    problems = [label for label in different if label not in start_flops]
    if problems:
        raise SystemExit("the patch changes what this script does not copy:\n  " + "\n  ".join(problems))
    print(f"sweep: {len(pairs)} points compared, {len(changed)} registers differ")
    if args.patch_netlist:
        written_patch(args, library, start, new, held, spares, changed, added, pairs)
        return

    # fan-in cones in the new netlist, up to registers, ports, macros and constants
    def cone_of(targets, stops):
        cone = []
        seen = set()
        stack = [new.insts[name][1]["D"] for name in targets]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited or net in ("1'b0", "1'b1") or net in stops:
                continue
            visited.add(net)
            if net in new.ports and net not in new.driver:
                continue
            name, pin = new.driver[net]
            if new.is_source(name) or name in seen:
                continue
            seen.add(name)
            cone.append(name)
            master, pins = new.insts[name]
            for input_pin in library[master]["inputs"]:
                if input_pin in pins:
                    stack.append(pins[input_pin])
        return sorted(cone)

    targets = changed + added
    full_cone = cone_of(targets, {})

    # Nets of the cone that the database already has: random simulation of both netlists from the same
    # state proposes a database net with the same values, the solver proves the pair, and the cone
    # stops there. Lanes draw ones with different densities, so that rare values are seen.
    rng = random.Random(args.seed)
    width = 512
    densities = [0.5, 0.25, 0.1, 0.03, 0.75, 0.9, 0.97, 0.01]

    def random_word():
        word = 0
        for lane in range(width):
            if rng.random() < densities[lane % len(densities)]:
                word |= 1 << lane
        return word

    mask = (1 << width) - 1
    shared = {}
    for port, kind in new.ports.items():
        if kind == "input":
            shared[port] = mask if held.get(port) == "1" else 0 if port in held else random_word()

    def seeded(netlist):
        values = {port: value for port, value in shared.items() if port in netlist.ports}
        for name, (master, pins) in netlist.insts.items():
            if FLOP.match(master) or LATCH.match(master) or MACRO.match(master):
                for pin, net in pins.items():
                    if pin in netlist.outputs_of(master, pins) or (pin in ("QN", "Q") and not MACRO.match(master)):
                        key = (name, pin)
                        if key not in shared:
                            shared[key] = random_word()
                        values[net] = shared[key]
            elif GATE.match(master):
                values[pins["GCLK"]] = 0
        return values

    new_values = simulate(new, topological(new), seeded(new), width)
    start_values = simulate(start, topological(start), seeded(start), width)
    by_value = defaultdict(list)
    for net, value in start_values.items():
        if isinstance(net, str) and (net in start.driver or net in start.ports) and value not in (0, mask):
            by_value[value].append(net)
    # a net of the complement costs one inverter, and is taken only where no equal net was proved
    candidates = []
    for name in full_cone:
        master, pins = new.insts[name]
        for pin in new.outputs_of(master, pins):
            net = pins[pin]
            value = new_values.get(net)
            for inverted, key in ((False, value), (True, None if value is None else mask ^ value)):
                for start_net in by_value.get(key, [])[:4]:
                    driver = start.driver.get(start_net)
                    if driver and driver[0] in start_flops:
                        continue
                    candidates.append((f"{net} {start_net} {int(inverted)}", start_net, net, inverted))
    unproved = set(prove(start, new, candidates, held, args.tcl + ".nets.blif", args.abc, args.conflicts))
    reuse = {}
    for label, start_net, net, inverted in sorted(candidates, key=lambda pair: pair[3]):
        if label not in unproved and net not in reuse:
            reuse[net] = (start_net, inverted)
    cone = cone_of(targets, reuse)

    def needed_nets(cells):
        nets = {new.insts[name][1]["D"] for name in targets}
        for name in cells:
            master, pins = new.insts[name]
            nets.update(pins[pin] for pin in library[master]["inputs"] if pin in pins)
        return nets
    inverters = sorted(net for net, (start_net, inverted) in reuse.items() if inverted and net in needed_nets(cone))
    print(f"cone: {len(full_cone)} cells, {len(candidates)} candidate nets, {len(reuse)} proved equal to "
          f"database nets or their complements, {len(cone)} cells left to copy and {len(inverters)} inverters")

    # database reference for each boundary net
    def reference(net):
        if net in reuse:
            start_net = reuse[net][0]
            if start_net in start.ports and start_net not in start.driver:
                return ["port", start_net]
            return ["pin", *start.driver[start_net]]
        if net in new.ports:
            return ["port", net]
        name, pin = new.driver[net]
        master = new.insts[name][0]
        if FLOP.match(master):
            if pin != "QN":
                raise SystemExit(f"{name} drives the cone from {pin}")
            return ["new_flop" if name in added else "flop", name]
        if MACRO.match(master):
            return ["pin", name, pin]
        raise SystemExit(f"boundary {net} is driven by {name}/{pin} ({master})")

    cell_names = {name: f"eco_cell_{index}" for index, name in enumerate(cone)}
    net_names = {}
    for name in cone:
        for pin, net in new.insts[name][1].items():
            if new.driver.get(net) == (name, pin):
                net_names[net] = f"eco_net_{len(net_names)}"
    new_q = {name: f"eco_q_{index}" for index, name in enumerate(added)}
    tapped = set()

    inverter_nets = {net: f"eco_inverted_{index}" for index, net in enumerate(inverters)}

    def tcl_net(net, through_inverter=True):
        if net in net_names:
            return f"[eco_net {net_names[net]}]"
        if through_inverter and net in inverter_nets:
            return f"[eco_net {inverter_nets[net]}]"
        if net in ("1'b0", "1'b1"):
            raise SystemExit("a constant reaches the cone; this script expects tie cells")
        ref = reference(net)
        if ref[0] == "port":
            tapped.add(ref[1])
            return f"[eco_port_net {{{ref[1]}}}]"
        if ref[0] == "flop":
            tapped.add(start.insts[ref[1]][1]["QN"])
            return f"[eco_pin_net {{{ref[1]}}} QN]"
        if ref[0] == "new_flop":
            return f"[eco_net {new_q[ref[1]]}]"
        tapped.add(start.insts[ref[1]][1][ref[2]])
        return f"[eco_pin_net {{{ref[1]}}} {{{ref[2]}}}]"

    # clock of each new register: the database pin that drives its clock net in the new netlist
    def clock_source(name):
        net = new.insts[name][1]["CLK"]
        if net in new.ports:
            return ["port", net]
        driver, pin = new.driver[net]
        return ["pin", driver, pin]

    # Where a changed register's new next state comes from a copied gate and its old one fed that
    # register alone, the old net is kept and only its driver changes, so that it counts as one
    # rerouted net and not as one removed and one added. The nets that the patch reads are found first:
    # one of them keeps its driver.
    for name in cone:
        for net in new.insts[name][1].values():
            if net not in net_names and net not in ("1'b0", "1'b1"):
                tcl_net(net)
    for name in added:
        tcl_net(new.insts[name][1]["D"])
    kept_nets = {}
    for name in changed:
        new_net = new.insts[name][1]["D"]
        old_net = start.insts[name][1]["D"]
        driver = start.driver.get(old_net)
        if (new_net in net_names and new_net not in kept_nets and old_net not in tapped and driver
                and start.loads.get(old_net) == [(name, "D")]):
            kept_nets[new_net] = (old_net, driver)

    lines = ["# generated by scripts/eco_patch.py; do not edit", ""]
    lines.append("# nets of the copied cones; a changed register's own input net is kept")
    for net, name in sorted(net_names.items(), key=lambda item: int(item[1].rsplit("_", 1)[1])):
        if net in kept_nets:
            old_net, (driver, pin) = kept_nets[net]
            lines.append(f"eco_keep_net {name} {{{driver}}} {{{pin}}}")
        else:
            lines.append(f"eco_new_net {name}")
    for name, net in new_q.items():
        lines.append(f"eco_new_net {net}")
    lines.append("")
    lines.append("# inverters on database nets of the opposite sense")
    for index, net in enumerate(inverters):
        lines.append(f"eco_new_net {inverter_nets[net]}")
        lines.append(f"eco_new_inst eco_inverter_{index} {args.inverter}")
        lines.append(f"eco_connect eco_inverter_{index} A {tcl_net(net, through_inverter=False)}")
        lines.append(f"eco_connect eco_inverter_{index} Y [eco_net {inverter_nets[net]}]")
    lines.append("")
    lines.append("# gates of the copied cones")
    for name in cone:
        master, pins = new.insts[name]
        lines.append(f"eco_new_inst {cell_names[name]} {master}")
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_connect {cell_names[name]} {pin} {tcl_net(net)}")
    lines.append("")
    lines.append("# new registers, as scan flops; clock, scan enable and scan input follow placement")
    for name in added:
        master, pins = new.insts[name]
        kind, vt = re.match(r"^(\w+x\d+)_ASAP7_75t_([A-Z]+)$", master).groups()
        twin = f"{SCAN_TWIN[kind]}_ASAP7_75t_{vt}"
        source = clock_source(name)
        lines.append(f"eco_new_inst {{{name}}} {twin}")
        lines.append(f"eco_connect {{{name}}} QN [eco_net {new_q[name]}]")
        lines.append(f"eco_connect {{{name}}} D {tcl_net(pins['D'])}")
        lines.append(f"eco_new_register {{{name}}} {{{source[0]}}} " + " ".join(f"{{{s}}}" for s in source[1:]))
    lines.append("")
    lines.append("# changed registers take their new next state")
    for name in changed:
        lines.append(f"eco_reconnect {{{name}}} D {tcl_net(new.insts[name][1]['D'])}")

    # gates of the database that drive nothing once the changed registers take their new inputs
    load_count = {net: len(loads) for net, loads in start.loads.items()}
    for name in changed:
        load_count[start.insts[name][1]["D"]] -= 1
    for net in tapped:
        load_count[net] = load_count.get(net, 0) + 1
    removed = []
    queue = [start.insts[name][1]["D"] for name in changed]
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net in start.ports or net not in start.driver:
            continue
        name, pin = start.driver[net]
        master, pins = start.insts[name]
        if start.is_source(name) or master not in library or name in removed:
            continue
        outputs = start.outputs_of(master, pins)
        if any(load_count.get(pins[out], 0) > 0 for out in outputs):
            continue
        removed.append(name)
        for input_pin, input_net in pins.items():
            if input_pin in outputs:
                continue
            load_count[input_net] = load_count.get(input_net, 0) - 1
            queue.append(input_net)
    lines.append("")
    if args.metal_only:
        lines.append("# gates that drive nothing afterwards, left in place for a metal-only change")
        for name in removed:
            lines.append(f"# {name}")
    else:
        lines.append("# gates that drive nothing afterwards")
        for name in removed:
            lines.append(f"eco_remove {{{name}}}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for name in cone:
        masters[new.insts[name][0]] += 1
    summary = {
        "changed_registers": changed,
        "new_registers": added,
        "full_cone_cells": len(full_cone),
        "nets_reused": len(reuse),
        "cone_cells": len(cone),
        "inverters": len(inverters),
        "kept_nets": len(kept_nets),
        "patch_cells": len(cone) + len(added) + len(inverters),
        "removed_cells": 0 if args.metal_only else len(removed),
        "unloaded_cells": len(removed) if args.metal_only else 0,
        "tapped_nets": len(tapped),
        "cone_masters": dict(sorted(masters.items())),
        "sweep_conflict_limit": args.conflicts,
    }
    with open(args.report, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"changed registers {len(changed)}, new registers {len(added)}, cells to copy {len(cone)}, "
          + (f"cells left without loads {len(removed)}" if args.metal_only else f"cells to remove {len(removed)}"))


if __name__ == "__main__":
    main()
