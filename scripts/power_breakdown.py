#!/usr/bin/env python3
"""Splits the sign-off power of the routed pimd by cell class, unit, clock domain, register bank and
the cause of each hold buffer, as an RST fragment and a TSV."""

import argparse
import glob
import gzip
import json
import os
import re
import sys
from collections import Counter, defaultdict

# clock roots: (domain, instance of the clock mux, or None for a port of that name)
ROOTS = [
    ("core_clk", None),
    ("train_clk", "u_clkrst/u_train_mux/u_mux"),
    ("solve_clk", "u_clkrst/u_solve_mux/u_mux"),
    ("aclk", "u_clkrst/u_aclk_mux/u_mux"),
    ("orx_clk", "u_clkrst/u_orx_mux/u_mux"),
]
CLOCK_PORTS = {"core_clk", "aclk", "orx_clk"}
DIVIDED = {"train_clk", "solve_clk"}
ROOT_OUTPUT = "Y"

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
HOLD = re.compile(r"^hold\d")
REPAIR = re.compile(r"^(rebuffer|load_slew|split|wire\d|max_length)")
BANK_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")

CLASSES = [
    ("clock", "clock tree and clock gates"),
    ("sequential", "flops and latches"),
    ("hold", "hold buffers"),
    ("repair", "repair buffers"),
    ("logic", "other combinational"),
    ("macro", "macros"),
    ("physical", "fillers and taps"),
]
CAUSES = [
    "same domain",
    "core_clk <-> divided clock crossing",
    "other crossing",
    "scan shift",
    "port input",
    "port output",
    "macro",
    "unresolved",
]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def open_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# inputs

def read_instances(path):
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    density = {}
    with open_text(path) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = ACTIVITY.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                density[name] = float(match.group(2))
                float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line[:80]}")
            continue
        # the values end with the loop that applies them
        if line.startswith("foreach ") and "::so::activity(" in "\n".join(lines[number - 1:]):
            break
        fail(f"{path}:{number}: unparsed line: {line[:80]}")
    if not density:
        fail(f"{path}: no activity values")
    return density


LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus|pg_pin|ff|latch|memory)\s*\(\s*"?([^")]*?)"?\s*\)'
    r'|\b(direction|clock|clock_gating_integrated_cell)\s*:\s*"?(\w+)')


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, {"pins": {}, "clocks": set(), "groups": set()})
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = name
            elif group == "pg_pin":
                pin = None
            elif group:
                cell["groups"].add(group)
            elif attribute == "clock_gating_integrated_cell":
                cell["groups"].add("gate")
            elif pin and attribute == "direction":
                cell["pins"][pin] = value
            elif pin and attribute == "clock" and value == "true":
                cell["clocks"].add(pin)
    if not cells:
        fail("no Liberty cells read")
    return cells


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\d+'[bBhHdD][\w]+|\d+|[(){}.,;]|\S")


def verilog_name(token):
    return token[1:] if token.startswith("\\") else token


def read_verilog(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: unexpected end of file")
        position += 1
        return tokens[position - 1]

    def expect(value):
        token = take()
        if token != value:
            fail(f"{path}: expected '{value}', found '{token}' near token {position}")

    def statement():
        words = []
        while True:
            token = take()
            if token == ";":
                return words
            words.append(token)

    widths = {}
    ports = {}
    instances = {}
    if take() != "module":
        fail(f"{path}: unparsed text before the module")
    statement()
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            words = statement()
            bits = None
            if words and words[0].startswith("["):
                numbers = [int(value) for value in re.findall(r"\d+", words[0])]
                if len(numbers) != 2:
                    fail(f"{path}: unparsed range {words[0]}")
                bits = numbers
                words = words[1:]
            for word in words:
                if word == ",":
                    continue
                if word in ("(", ")", "{", "}", ".", "[", "]") or word.startswith("["):
                    fail(f"{path}: unparsed declaration near {word}")
                name = verilog_name(word)
                names = [name]
                if bits:
                    high, low = bits
                    step = 1 if high >= low else -1
                    names = [f"{name}[{index}]" for index in range(high, low - step, -step)]
                    widths[name] = names
                if token != "wire":
                    for bit in names:
                        ports[bit] = token
            continue
        if token == "assign":
            fail(f"{path}: assign statements are not read ({' '.join(statement())[:60]})")
        master = token
        name = verilog_name(take())
        expect("(")
        connections = []
        while True:
            token = take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                fail(f"{path}: instance {name}: unparsed connection near '{token}'")
            pin = take()
            expect("(")
            bits = []
            depth = 0
            while True:
                token = take()
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                elif token == ")" and depth == 0:
                    break
                elif token == ",":
                    continue
                elif re.match(r"^(\\|[A-Za-z_])", token):
                    net = verilog_name(token)
                    if position < len(tokens) and tokens[position].startswith("["):
                        select = take().replace(" ", "")
                        if ":" in select:
                            fail(f"{path}: instance {name} pin {pin}: part selects are not read")
                        bits.append(net + select)
                    else:
                        bits.extend(widths.get(net, [net]))
                elif re.match(r"^\d", token):
                    fail(f"{path}: instance {name} pin {pin}: constants are not read")
                else:
                    fail(f"{path}: instance {name} pin {pin}: unparsed '{token}'")
            connections.append((pin, bits))
        expect(";")
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        instances[name] = (master, connections)
    if not instances:
        fail(f"{path}: no instances")
    return ports, instances


def def_name(token):
    return token.replace("\\", "")


def read_def_netlist(path):
    ports, port_nets, instances, nets = {}, {}, {}, defaultdict(list)
    section = None
    statement = []
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if statement[0] != "-":
                fail(f"{path}: unparsed {section} statement {' '.join(statement)[:80]}")
            name = def_name(statement[1])
            if section == "COMPONENTS":
                instances[name] = (statement[2], [])
            elif section == "PINS":
                if "SPECIAL" not in statement and "DIRECTION" in statement:
                    ports[name] = statement[statement.index("DIRECTION") + 1].lower()
                    port_nets[name] = def_name(statement[statement.index("NET") + 1])
            else:
                index = 2
                while index < len(statement) and statement[index] == "(":
                    try:
                        close = statement.index(")", index)
                    except ValueError:
                        fail(f"{path}: net {name}: unparsed connection")
                    owner, pin = statement[index + 1], statement[index + 2]
                    nets[name].append((def_name(owner), def_name(pin)))
                    index = close + 1
                if index < len(statement) and statement[index] not in ("+", ";"):
                    fail(f"{path}: net {name}: unparsed text '{statement[index]}'")
            statement = []
    if not instances:
        fail(f"{path}: no components")
    pins = defaultdict(list)
    for net, members in nets.items():
        for owner, pin in members:
            if owner == "PIN":
                if port_nets.get(pin, net) != net:
                    fail(f"{path}: port {pin} sits on net {net}, not {port_nets[pin]}")
                continue
            if owner not in instances:
                fail(f"{path}: net {net} names an unknown component {owner}")
            pins[owner].append((pin, [net]))
    named_ports = {}
    for port, direction in ports.items():
        if port_nets[port] != port:
            fail(f"{path}: port {port} is on net {port_nets[port]}; ports must name their nets")
        named_ports[port] = direction
    return named_ports, {name: (master, pins.get(name, [])) for name, (master, _) in instances.items()}


# netlist graph

class Cell:
    __slots__ = ("name", "master", "kind", "unit", "inputs", "outputs", "clocks")

    def __init__(self, name, master, kind):
        self.name, self.master, self.kind = name, master, kind
        self.unit = name.split("/", 1)[0] if "/" in name else None
        self.inputs, self.outputs, self.clocks = [], [], {}


def cell_kind(master, library):
    if PHYSICAL.match(master):
        return "physical"
    if library is None:
        fail(f"cell {master} has no Liberty view, so its kind is unknown")
    groups = library["groups"]
    if master.startswith("ICG"):
        kind = "gate"
    elif re.match(r"^(SDF|DFF)", master):
        kind = "flop"
    elif re.match(r"^(DLL|DHL)", master):
        kind = "latch"
    elif re.match(r"^fake(ram|regfile)", master):
        kind = "macro"
    elif re.match(r"^(BUF|HB|INV|CKINV)", master):
        kind = "buffer"
    elif master.startswith("TIE"):
        kind = "tie"
    elif not groups & {"ff", "latch", "memory", "gate"}:
        kind = "logic"
    else:
        fail(f"cell {master} has Liberty groups {sorted(groups)} but no known kind")
    wanted = {"gate": "gate", "flop": "ff", "latch": "latch", "macro": "memory"}.get(kind)
    if wanted and wanted not in groups:
        fail(f"cell {master} is named as a {kind} but its Liberty view has no {wanted} group")
    if kind in ("buffer", "logic", "tie") and groups & {"ff", "latch", "memory", "gate"}:
        fail(f"cell {master} is named as combinational but its Liberty view is sequential")
    if wanted and not library["clocks"]:
        fail(f"cell {master} has no clock pin in its Liberty view")
    return kind


def build_graph(ports, instances, liberty, path):
    cells = {}
    driver = {}
    sinks = defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("port", port)
        elif direction == "output":
            sinks[port].append(("port", port))
        else:
            fail(f"{path}: port {port} has direction {direction}")
    for name, (master, connections) in instances.items():
        library = liberty.get(master)
        cell = Cell(name, master, cell_kind(master, library))
        cells[name] = cell
        if cell.kind == "physical":
            continue
        for pin, bits in connections:
            base = pin.split("[", 1)[0]
            direction = library["pins"].get(pin) or library["pins"].get(base)
            if direction is None:
                fail(f"{path}: instance {name} ({master}) has pin {pin}, which its Liberty view lacks")
            for index, net in enumerate(bits):
                bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                if direction == "output":
                    if net in driver:
                        fail(f"{path}: net {net} has two drivers ({driver[net]} and {name}/{bit})")
                    driver[net] = (name, bit)
                    cell.outputs.append((bit, net))
                elif direction == "input":
                    sinks[net].append((name, bit))
                    cell.inputs.append((bit, net))
                    if base in library["clocks"]:
                        cell.clocks[bit] = net
                else:
                    fail(f"{path}: instance {name} pin {pin} has direction {direction}")
        if cell.kind in ("flop", "latch", "macro", "gate"):
            connected = {pin.split("[", 1)[0] for pin in cell.clocks}
            if library["clocks"] - connected:
                fail(f"{path}: instance {name} has no net on clock pin {sorted(library['clocks'] - connected)[0]}")
    floating = [net for net in sinks if net not in driver and sinks[net] and sinks[net][0][0] != "port"]
    if floating:
        fail(f"{path}: {len(floating)} nets without a driver, e.g. {', '.join(sorted(floating)[:5])}")
    return cells, driver, sinks


# clock network

def trace_clocks(cells, driver, sinks):
    domain_of = {}
    parent = {}
    gate_of = {}
    sink_domains = defaultdict(dict)
    notes = Counter()
    mux_cells = {}
    queue = []
    for domain, mux in ROOTS:
        if mux is None:
            if driver.get(domain) != ("port", domain):
                fail(f"clock port {domain} is not an input of the netlist")
            queue.append((domain, domain, None, None))
            continue
        cell = cells.get(mux)
        if cell is None:
            fail(f"clock mux {mux} is not in the netlist")
        nets = [net for pin, net in cell.outputs if pin == ROOT_OUTPUT]
        if len(nets) != 1:
            fail(f"clock mux {mux} has no output pin {ROOT_OUTPUT}")
        domain_of[mux] = domain
        mux_cells[mux] = domain
        queue.append((nets[0], domain, None, mux))

    while queue:
        net, domain, gate, upper = queue.pop()
        for name, pin in sinks.get(net, []):
            if name == "port":
                notes[f"clock {domain} reaches output port {pin}"] += 1
                continue
            cell = cells[name]
            if cell.kind == "buffer" or (cell.kind == "gate" and pin in cell.clocks):
                if name in domain_of:
                    if domain_of[name] != domain:
                        notes[f"clock cell {name} is reached from {domain_of[name]} and {domain}"] += 1
                    continue
                domain_of[name] = domain
                parent[name] = upper
                below = name if cell.kind == "gate" else gate
                for _, output in cell.outputs:
                    queue.append((output, domain, below, name))
            elif cell.kind in ("flop", "latch", "macro", "gate") and pin in cell.clocks:
                sink_domains[name][pin] = domain
                gate_of[name] = gate
                parent[name] = upper
            elif name in mux_cells:
                continue
            else:
                notes[f"clock {domain} reaches {cell.kind} pin {pin} ({cell.master.split('_')[0]})"] += 1

    # feeders of the muxes: buffer chains from a clock port, a flop or the clock network
    for mux, domain in mux_cells.items():
        for pin, net in cells[mux].inputs:
            chain = []
            while True:
                source = driver.get(net)
                if source is None:
                    break
                owner = source[0]
                if owner == "port":
                    accepted = source[1] in CLOCK_PORTS
                    break
                cell = cells[owner]
                if owner in domain_of:
                    accepted = True
                    break
                if cell.kind in ("flop", "latch"):
                    accepted = True
                    break
                if cell.kind != "buffer" or len(cell.inputs) != 1:
                    accepted = False
                    break
                chain.append(owner)
                net = cell.inputs[0][1]
            if source is None:
                fail(f"clock mux {mux} pin {pin} is undriven")
            if accepted:
                for owner in chain:
                    domain_of[owner] = domain
    return domain_of, parent, gate_of, sink_domains, notes


# labels of data cells by the endpoints they feed first

def endpoint_labels(cells, driver, domain_of, sink_domains):
    def flop_domain(cell, pin):
        domains = sink_domains.get(cell.name, {})
        if cell.kind == "gate":
            return domain_of.get(cell.name)
        values = set(domains.values())
        if len(values) == 1:
            return values.pop()
        for clock, domain in domains.items():
            if pin[0].lower() == clock[0].lower():
                return domain
        return None

    frontier = defaultdict(set)
    for cell in cells.values():
        if cell.kind not in ("flop", "latch", "macro", "gate"):
            continue
        unit = cell.unit or "top"
        for pin, net in cell.inputs:
            if pin in cell.clocks:
                continue
            frontier[net].add((flop_domain(cell, pin), unit))

    labels, distance = {}, {}
    level = 0
    while frontier:
        fresh = []
        for net, found in frontier.items():
            if net not in labels:
                labels[net], distance[net] = found, level
                fresh.append(net)
        following = defaultdict(set)
        for net in fresh:
            cell = cells.get(driver[net][0]) if net in driver else None
            if cell is None or cell.name in domain_of or cell.kind not in ("buffer", "logic", "tie"):
                continue
            for _, upper in cell.inputs:
                if upper not in labels:
                    following[upper] |= labels[net]
        frontier = following
        level += 1
    return labels, distance


def cell_label(cell, labels, distance):
    reached = [(distance[net], labels[net]) for _, net in cell.outputs if net in labels]
    if not reached:
        return set()
    nearest = min(value for value, _ in reached)
    found = set()
    for value, label in reached:
        if value == nearest:
            found |= label
    return found


def unique(values):
    values = {value for value in values if value is not None}
    return values.pop() if len(values) == 1 else None


# hold buffers

def nearest(start_net, step, stop, limit=64):
    seen = {start_net}
    frontier = [start_net]
    for _ in range(limit):
        found, following = [], []
        for net in frontier:
            for item in step(net):
                result = stop(item)
                if result is not None:
                    found.append(result)
                    continue
                for upper in item_nets(item):
                    if upper not in seen:
                        seen.add(upper)
                        following.append(upper)
        if found:
            return found
        if not following:
            return []
        frontier = following
    return []


def item_nets(item):
    return item[-1]


def hold_paths(cell, cells, driver, sinks, domain_of, sink_domains):
    def seq_domain(owner):
        values = set(sink_domains.get(owner, {}).values())
        return values.pop() if len(values) == 1 else "mixed"

    def backward(net):
        source = driver.get(net)
        if source is None:
            return []
        if source[0] == "port":
            return [("port", source[1], [])]
        upper = cells[source[0]]
        return [("cell", upper, [value for _, value in upper.inputs])]

    def start(item):
        if item[0] == "port":
            return ("port input", None, item[1])
        upper = item[1]
        if upper.name in domain_of:
            return ("clock", domain_of[upper.name], upper.name)
        if upper.kind in ("flop", "latch"):
            return (upper.kind, seq_domain(upper.name), upper.name)
        if upper.kind == "macro":
            return ("macro", seq_domain(upper.name), upper.name)
        if upper.kind == "tie":
            return ("tie", None, upper.name)
        return None

    def forward(net):
        items = []
        for owner, pin in sinks.get(net, []):
            if owner == "port":
                items.append(("port", pin, None, []))
            else:
                lower = cells[owner]
                items.append(("cell", lower, pin, [value for _, value in lower.outputs]))
        return items

    def end(item):
        if item[0] == "port":
            return ("port output", None, item[1])
        lower, pin = item[1], item[2]
        if lower.kind in ("flop", "latch", "gate", "macro"):
            if lower.kind == "gate":
                domain = domain_of.get(lower.name)
            else:
                domain = seq_domain(lower.name)
            return ("SI" if pin == "SI" else lower.kind, domain, f"{lower.name}/{pin}")
        if lower.name in domain_of:
            return ("clock", domain_of[lower.name], lower.name)
        return None

    starts = nearest(cell.inputs[0][1], backward, start)
    ends = nearest(cell.outputs[0][1], forward, end)
    return starts, ends


def hold_cause(starts, ends):
    if not starts or not ends:
        return "unresolved"
    if any(kind == "SI" for kind, _, _ in ends):
        return "scan shift"
    if any(kind == "port input" for kind, _, _ in starts):
        return "port input"
    if any(kind == "macro" for kind, _, _ in starts + ends):
        return "macro"
    if all(kind == "port output" for kind, _, _ in ends):
        return "port output"
    first = {domain for _, domain, _ in starts if domain}
    last = {domain for kind, domain, _ in ends if domain and kind != "port output"}
    if not first or not last:
        return "unresolved"
    if first == last and len(first) == 1:
        return "same domain"
    pairs = {(one, two) for one in first for two in last if one != two}
    if pairs and all({one, two} <= {"core_clk"} | DIVIDED and "core_clk" in (one, two) for one, two in pairs):
        return "core_clk <-> divided clock crossing"
    return "other crossing"


# report

def milli(value):
    return f"{value * 1e3:.3f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        first = True
        for value in row:
            text = str(value) if str(value) != "" else "n/a"
            lines.append(f"   {'*' if first else ' '} - {text}")
            first = False
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist, or the routed DEF")
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", action="append", help="Liberty files for pin directions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tsv")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    liberty_paths = arguments.liberty or (
        sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_[RLS]*VT_TT_nldm_*.lib*")))
        + [os.path.join(kit, "fakeram_256x64.lib"), os.path.join(kit, "fakeregfile_128x64.lib")])

    power = read_instances(arguments.instances)
    density = read_activity(arguments.activity)
    if not os.path.isfile(arguments.report):
        fail(f"missing file {arguments.report}")
    with open(arguments.report) as handle:
        figures = json.load(handle).get("figures", {})
    liberty = read_liberty(liberty_paths)
    if arguments.netlist.endswith((".def", ".def.gz")):
        ports, instances = read_def_netlist(arguments.netlist)
    else:
        ports, instances = read_verilog(arguments.netlist)
    cells, driver, sinks = build_graph(ports, instances, liberty, arguments.netlist)

    # instances of the power table against the netlist
    for name, row in power.items():
        if name not in cells:
            if PHYSICAL.match(row[0]):
                cells[name] = Cell(name, row[0], "physical")
                continue
            fail(f"{arguments.instances}: instance {name} ({row[0]}) is not in the netlist")
        if cells[name].master != row[0]:
            fail(f"instance {name} is {cells[name].master} in the netlist but {row[0]} in the power table")
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, e.g. {', '.join(sorted(missing)[:5])}")

    domain_of, parent, gate_of, sink_domains, notes = trace_clocks(cells, driver, sinks)
    unclocked = [cell.name for cell in cells.values()
                 if cell.kind in ("flop", "latch", "macro") and set(cell.clocks) - set(sink_domains.get(cell.name, {}))]
    unclocked += [name for name, cell in cells.items() if cell.kind == "gate" and name not in domain_of]
    # spare flops wait with their clock pins tied
    unclocked = [name for name in unclocked if not name.startswith("spare_")]
    if unclocked:
        fail(f"{len(unclocked)} clock pins are not reached from a clock root, e.g. {', '.join(sorted(unclocked)[:5])}")

    frequency = {}
    for domain, mux in ROOTS:
        key = domain if mux is None else f"{mux.replace('/', '.')}.{ROOT_OUTPUT}"
        if key not in density:
            fail(f"{arguments.activity}: no activity for clock root {key}")
        frequency[domain] = density[key] / 2

    labels, distance = endpoint_labels(cells, driver, domain_of, sink_domains)

    # class, unit and domain of every cell
    clock_units = defaultdict(set)
    for name, domains in sink_domains.items():
        unit = cells[name].unit or "top"
        upper = parent.get(name)
        while upper is not None:
            clock_units[upper].add(unit)
            upper = parent.get(upper)

    rows = []
    for name, cell in cells.items():
        internal, switching, leakage, total = power[name][1:]
        if cell.kind == "physical":
            group, domain, unit = "physical", None, None
        elif cell.kind == "macro":
            group = "macro"
            domain = " + ".join(sorted(set(sink_domains[name].values())))
            unit = cell.unit
        elif cell.kind in ("flop", "latch"):
            group = "sequential"
            domain = unique(sink_domains[name].values())
            unit = cell.unit
            if unit is None:
                unit = unique(unit for _, unit in cell_label(cell, labels, distance))
        elif name in domain_of:
            group, domain = "clock", domain_of[name]
            unit = cell.unit or unique(clock_units.get(name, ()))
        else:
            if cell.kind == "buffer" and HOLD.match(name):
                group = "hold"
            elif cell.kind == "buffer" and REPAIR.match(name):
                group = "repair"
            else:
                group = "logic"
            found = cell_label(cell, labels, distance)
            domain = unique(domain for domain, _ in found)
            unit = cell.unit or unique(unit for _, unit in found)
        rows.append((cell, group, domain, unit, internal, switching, leakage, total))

    out = []
    tsv = []

    def record(table, key, **values):
        for field, value in values.items():
            tsv.append(f"{table}\t{key}\t{field}\t{value}")

    own = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for cell, group, _, _, internal, switching, leakage, total in rows:
        entry = own[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    total_power = sum(entry[4] for entry in own.values())
    leakage_power = sum(entry[3] for entry in own.values())

    out.append("The sign-off figures are those of the sign-off report at TT on the workload run. The own sums "
               "add the rows of the power table of every instance, with each instance placed by its own class. "
               "The report's macro figure includes the specification's fixed macro power on top of the macro "
               "rows of the table, so the macro and total figures differ from the own sums by that amount.")
    out.append("")
    signoff_rows = []
    pairs = [
        ("clock", "clock_power_mw", own["clock"][4]),
        ("sequential", "sequential_power_mw", own["sequential"][4]),
        ("combinational", "combinational_power_mw",
         own["hold"][4] + own["repair"][4] + own["logic"][4] + own["physical"][4]),
        ("macro", "macro_power_mw", own["macro"][4]),
        ("leakage", "leakage_power_mw", leakage_power),
        ("total", "power_mw", total_power),
    ]
    for label, key, mine in pairs:
        if key not in figures:
            fail(f"{arguments.report}: no figure {key}")
        signoff_rows.append([label, f"{figures[key]:.3f}", milli(mine), f"{figures[key] - mine * 1e3:.3f}"])
        record("signoff", label, signoff_mw=f"{figures[key]:.6f}", sum_mw=f"{mine * 1e3:.6f}")
    out += list_table("Power against the sign-off figures",
                      ["Group", "Sign-off (mW)", "Own sum (mW)", "Difference (mW)"], signoff_rows)

    class_rows = []
    for group, title in CLASSES:
        entry = own[group]
        if group == "physical" and entry[4] == 0:
            continue
        class_rows.append([title, entry[0], milli(entry[1]), milli(entry[2]), milli(entry[3]), milli(entry[4]),
                           f"{100 * entry[4] / total_power:.1f}"])
        record("class", group, cells=entry[0], internal_mw=milli(entry[1]), switching_mw=milli(entry[2]),
               leakage_mw=milli(entry[3]), total_mw=milli(entry[4]))
    out.append("The clock tree holds every cell found on the traced clock network, the clock muxes and "
               "the buffers that feed them included. Hold and repair buffers are known by their names "
               "(hold, rebuffer and load_slew), and every other buffer, inverter and gate is combinational.")
    out.append("")
    out += list_table("Power by class of cell",
                      ["Class", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                       "Share (%)"], class_rows)

    # units
    units = defaultdict(lambda: [0, 0, 0.0])
    for cell, group, domain, unit, _, _, _, total in rows:
        if group == "physical":
            continue
        key = unit if unit and unit != "top" else f"top ({dict(CLASSES)[group]})"
        units[key][0] += 1
        units[key][1] += cell.kind in ("flop", "latch")
        units[key][2] += total
    unit_rows = []
    for key in sorted(units, key=lambda value: (value.startswith("top"), -units[value][2])):
        cells_count, flops, total = units[key]
        unit_rows.append([key, cells_count, flops, milli(total), f"{100 * total / total_power:.1f}"])
        record("unit", key, cells=cells_count, flops=flops, total_mw=milli(total))
    out.append("A cell belongs to the unit of the first component of its hierarchical name. A cell at the "
               "top level is given to the unit of the flops, gates and macros that it feeds first (the "
               "nearest in cells), and a clock cell to the unit of every sink below it, when they are all "
               "of one unit. The remaining cells are listed as top, by class.")
    out.append("")
    out += list_table("Power by unit", ["Unit", "Cells", "Flops and latches", "Total (mW)", "Share (%)"],
                      unit_rows)

    # domains
    domains = defaultdict(lambda: defaultdict(float))
    flop_counts = Counter()
    for cell, group, domain, unit, _, _, _, total in rows:
        if group == "physical":
            continue
        key = domain or "unassigned"
        domains[key][group] += total
        domains[key]["all"] += total
        flop_counts[key] += cell.kind in ("flop", "latch")
    domain_rows = []
    extra = sorted(key for key in domains if key not in frequency and key != "unassigned")
    for key in [domain for domain, _ in ROOTS] + extra + ["unassigned"]:
        values = domains.get(key, {})
        period = f"{1e9 / frequency[key]:.4f}" if key in frequency else ""
        domain_rows.append([key, period, flop_counts[key], milli(values.get("clock", 0)),
                            milli(values.get("sequential", 0)),
                            milli(values.get("hold", 0) + values.get("repair", 0) + values.get("logic", 0)),
                            milli(values.get("macro", 0)), milli(values.get("all", 0))])
        record("domain", key, period_ns=period, flops=flop_counts[key], total_mw=milli(values.get("all", 0)))
    out.append("Each domain is traced in the netlist from its root (the core_clk port and the outputs of the "
               "four clock muxes) through buffers, inverters and clock gates to the clock pins of the flops "
               "and macros. The period is that of the root's toggle rate on the workload run. A "
               "combinational cell takes the domain of the flops that it feeds first, and is unassigned when "
               "those are of two domains or when it feeds no flop. A macro with two clocks of different "
               "domains is listed under both together.")
    out.append("")
    out += list_table("Power by clock domain",
                      ["Domain", "Period (ns)", "Flops and latches", "Clock (mW)", "Sequential (mW)",
                       "Combinational (mW)", "Macros (mW)", "Total (mW)"], domain_rows)
    if notes:
        out.append("The trace also found the following:")
        out.append("")
        for text, count in sorted(notes.items()):
            out.append(f"* {text} ({count})")
            record("clock_note", text, count=count)
        out.append("")

    # register banks
    banks = defaultdict(list)
    for cell, group, domain, unit, _, _, _, total in rows:
        if cell.kind != "flop" or cell.name.startswith("spare_"):
            continue
        bank = BIT_INDEX.sub("", BANK_SUFFIX.sub("", cell.name))
        banks[bank].append((cell, domain, unit, total))
    bank_rows = []
    for bank, members in banks.items():
        shares = []
        for cell, domain, _, _ in members:
            outputs = [pin for pin, _ in cell.outputs]
            if not outputs:
                fail(f"flop {cell.name} has no connected output")
            key = f"{cell.name.replace('/', '.')}.{outputs[0]}"
            if key not in density:
                fail(f"{arguments.activity}: no activity for {key}")
            if domain not in frequency:
                fail(f"flop {cell.name} has no single clock domain")
            shares.append(density[key] / frequency[domain])
        bank_domains = sorted({domain for _, domain, _, _ in members})
        gates = sorted({gate_of.get(cell.name) or "" for cell, _, _, _ in members})
        if gates == [""]:
            gated = "no"
        elif "" in gates:
            gated = "partly (" + ", ".join(gate for gate in gates if gate) + ")"
        else:
            gated = "yes (" + ", ".join(gates) + ")"
        power_sum = sum(total for _, _, _, total in members)
        bank_rows.append((power_sum, [f"``{bank}``", members[0][2] or "top", " ".join(bank_domains), len(members),
                                      milli(power_sum), f"{100 * sum(shares) / len(shares):.2f}", gated]))
        record("bank", bank, unit=members[0][2] or "top", domain=" ".join(bank_domains), flops=len(members),
               total_mw=milli(power_sum), change_percent=f"{100 * sum(shares) / len(shares):.4f}", gated=gated)
    bank_rows.sort(key=lambda item: (-item[0], item[1][0]))
    out.append("A register bank is a flop's name without its bit index and synthesis suffix. The edges "
               "with a change are the share of the domain's clock edges in which a flop's output changes "
               "value, averaged over the bank. The share counts changes, not loads, so a bank that is "
               "loaded with the same value every cycle shows a low share although it is clocked on every "
               "edge. A bank is "
               "gated when its flops are clocked through a clock gate.")
    out.append("")
    out += list_table("Power by register bank",
                      ["Bank", "Unit", "Domain", "Flops", "Total (mW)", "Edges with a change (%), not loads", "Gated"],
                      [row for _, row in bank_rows])

    # hold buffers
    causes = defaultdict(lambda: [0, 0.0])
    crossings = Counter()
    for cell, group, domain, unit, _, _, _, total in rows:
        if group != "hold":
            continue
        if len(cell.inputs) != 1 or len(cell.outputs) != 1:
            fail(f"hold buffer {cell.name} has no single input and output")
        starts, ends = hold_paths(cell, cells, driver, sinks, domain_of, sink_domains)
        cause = hold_cause(starts, ends)
        causes[cause][0] += 1
        causes[cause][1] += total
        if cause in ("core_clk <-> divided clock crossing", "other crossing"):
            first = "/".join(sorted({value for _, value, _ in starts if value}))
            last = "/".join(sorted({value for kind, value, _ in ends if value and kind != "port output"}))
            crossings[(first, last)] += 1
        record("hold_cell", cell.name, cause=cause,
               start=" ".join(sorted({name for _, _, name in starts})[:4]),
               end=" ".join(sorted({name for _, _, name in ends})[:4]))
    hold_total = sum(value[1] for value in causes.values())
    cause_rows = []
    for cause in CAUSES:
        if cause not in causes:
            continue
        count, total = causes[cause]
        cause_rows.append([cause, count, milli(total), f"{100 * total / hold_total:.1f}" if hold_total else ""])
        record("hold_cause", cause, buffers=count, total_mw=milli(total))
    out.append("A hold buffer's path is followed backward to the nearest flop output, latch, macro output "
               "or input port, and forward to the nearest flop or macro input or output port, because the "
               "violation that the buffer repairs was on a short path. A buffer that leads to a scan input "
               "is counted as scan shift, whatever its start.")
    out.append("")
    out += list_table("Hold buffers by cause", ["Cause", "Buffers", "Total (mW)", "Share (%)"], cause_rows)
    if crossings:
        out += list_table("Hold buffers on clock crossings", ["Start domain", "End domain", "Buffers"],
                          [[first or "?", last or "?", count]
                           for (first, last), count in sorted(crossings.items(), key=lambda item: -item[1])])

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out).rstrip("\n") + "\n")
    if arguments.tsv:
        with open(arguments.tsv, "w") as handle:
            handle.write("table\tkey\tfield\tvalue\n" + "\n".join(tsv) + "\n")
    print(f"power breakdown: {len(cells)} instances, {total_power * 1e3:.3f} mW in the table, "
          f"{figures['power_mw']:.3f} mW reported, written to {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"power breakdown: error: {error}", file=sys.stderr)
        sys.exit(1)
