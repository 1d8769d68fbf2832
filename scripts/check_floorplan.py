#!/usr/bin/env python3
"""Checks a placed pimd DEF and the flow's settings against the floorplan and scan rules."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

SIDES = [
    (r"^tx_in_", "west"),
    (r"^tx_out_", "east"),
    (r"^orx_", "south"),
    (r"^(core_clk|core_rst_n|aclk|s_axi_|irq|scan_)", "north"),
]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
CHANNEL_RANGE = (10.0, 14.0)
FIRST_STAGE = re.compile(r"(^|[./])stage1([^0-9A-Za-z]|$)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
MAX_PORT_FANOUT = 32
# first and last M8 and M9 strap of each net from the core edges (centre lines)
MESH_EDGE = 8.1
SPARE_RADIUS = 10.0
SPARE_NEIGHBOURS = 50


SETTINGS = os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl")


def settings_files():
    """flow/settings.tcl, then the files that PIMD_SETTINGS names, as the flow reads them."""
    return [SETTINGS] + os.environ.get("PIMD_SETTINGS", "").split()


def read_settings(paths):
    if isinstance(paths, str):
        paths = [paths]
    values = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
                if match:
                    values[match.group(1)] = match.group(2).strip("{}").split()
    return values


def read_lefs(lef_dir):
    sizes, pins, blocks = {}, {}, set()
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = pin = direction = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin, direction = words[1], None
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pins[macro][pin] = direction
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pins, blocks


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [],
              "special_layers": defaultdict(set), "straps": defaultdict(list)}
    with open(path) as handle:
        text = handle.read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        design["rows"].append((x, y, x + count_x * step_x, y))

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(v) for v in halo.groups()) if halo else None,
        }
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "special": "USE POWER" in entry or "USE GROUND" in entry,
        }
    for entry in re.split(r";\s*\n", section("NETS")):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        design["nets"][match.group(1)] = {
            "terms": re.findall(r"\( (\S+) (\S+) \)", entry),
            "layers": set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry)),
        }
    for entry in re.split(r";\s*\n", section("SPECIALNETS")):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            design["special_layers"][match.group(1)] |= set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW) (M[89]) \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", entry):
                design["straps"][match.group(1)].append((layer, int(x1), int(y1), x2, y2))
    for entry in section("BLOCKAGES").split(";"):
        match = re.search(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            design["blockages"].append((("SOFT" in match.group(1)),) + tuple(int(v) for v in match.groups()[1:]))
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def ok(self, message):
        print("ok:   " + message)

    def fail(self, message):
        self.failures += 1
        print("FAIL: " + message)

    def detail(self, message):
        print("      " + message)

    def expect(self, condition, message):
        (self.ok if condition else self.fail)(message)


def overlap(a0, a1, b0, b1):
    return max(0, min(a1, b1) - max(a0, b0))


def check_utilization(design, sizes, settings, report):
    scale = design["dbu"]
    xs = [r[0] for r in design["rows"]] + [r[2] for r in design["rows"]]
    ys = [r[1] for r in design["rows"]]
    if not xs:
        report.fail("no rows in the DEF")
        return
    levels = sorted(set(ys))
    row_height = min(b - a for a, b in zip(levels, levels[1:])) / scale if len(levels) > 1 else 0.0
    core = (max(xs) - min(xs)) / scale * ((max(ys) - min(ys)) / scale + row_height)
    area = 0.0
    missing = set()
    for component in design["components"].values():
        size = sizes.get(component["master"])
        if size is None:
            missing.add(component["master"])
            continue
        area += size[0] * size[1]
    report.expect(not missing, "every master has a LEF size" + (": missing %s" % sorted(missing) if missing else ""))
    utilization = 100.0 * area / core
    target = 100.0 * float(settings["util_target"][0])
    report.expect(utilization <= target,
                  "utilization %.1f%% of a %.0f um2 core, at most the routed target of %.0f%%" % (utilization, core, target))


def check_macros(design, blocks, pins, report):
    scale = design["dbu"]
    macros = {n: c for n, c in design["components"].items() if c["master"] in blocks}
    report.expect(len(macros) == 20, "%d macros placed, 20 expected" % len(macros))
    for name, macro in sorted(macros.items()):
        if macro["orient"] not in ("N", "FN"):
            report.detail("%s is in orientation %s" % (name, macro["orient"]))
        if not macro["halo"] or min(macro["halo"]) <= 0:
            report.detail("%s has no halo" % name)
    report.expect(all(m["orient"] in ("N", "FN") for m in macros.values()), "macro orientations R0 and MY only")
    report.expect(all(m["halo"] and min(m["halo"]) > 0 for m in macros.values()), "every macro has a halo")

    # pins on the west edge in R0 and on the east edge in MY
    boxes = {}
    for name, macro in macros.items():
        width, height = blocks[macro["master"]]
        x0, y0 = macro["x"] / scale, macro["y"] / scale
        boxes[name] = (x0, y0, x0 + width, y0 + height, "west" if macro["orient"] == "N" else "east")
    partner = {}
    channels = []
    for west, a in boxes.items():
        if a[4] != "east":
            continue
        for east, b in boxes.items():
            if b[4] != "west" or b[0] <= a[2]:
                continue
            gap = b[0] - a[2]
            shared = overlap(a[1], a[3], b[1], b[3])
            if CHANNEL_RANGE[0] <= gap <= CHANNEL_RANGE[1] and shared >= 0.9 * min(a[3] - a[1], b[3] - b[1]):
                partner[west], partner[east] = east, west
                channels.append((west, east, a[2], max(a[1], b[1]), b[0], min(a[3], b[3])))
    lonely = sorted(set(boxes) - set(partner))
    report.expect(not lonely, "every macro faces its pins into a shared channel with an R0/MY partner"
                  + (": alone %s" % lonely if lonely else ""))

    bare = 0
    for west, east, x0, y0, x1, y1 in channels:
        covered = 0.0
        for soft, bx0, by0, bx1, by1 in design["blockages"]:
            if soft:
                covered += overlap(x0, x1, bx0 / scale, bx1 / scale) * overlap(y0, y1, by0 / scale, by1 / scale)
        share = covered / ((x1 - x0) * (y1 - y0))
        if share < 0.9:
            report.detail("channel %s | %s is %.0f%% under a soft placement blockage" % (west, east, 100 * share))
            bare += 1
    report.expect(channels and not bare, "%d pin channels, each under a soft placement blockage" % len(channels))


def check_pins(design, report):
    x0, y0, x1, y1 = design["die"]
    wrong = []
    placed = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        bare = name.split("[")[0]
        wanted = next((side for pattern, side in SIDES if re.match(pattern, bare)), None)
        if wanted is None or pin["x"] is None:
            if pin["x"] is None:
                wrong.append("%s unplaced" % name)
            continue
        distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
        side = min(distances, key=distances.get)
        placed += 1
        if side != wanted:
            wrong.append("%s on the %s edge, not %s" % (name, side, wanted))
    report.expect(placed > 0 and not wrong, "%d signal pins on their edges%s" % (placed, ": " + ", ".join(wrong[:8]) if wrong else ""))
    clock = design["pins"].get("core_clk")
    if clock and clock["x"] is not None:
        middle = (x0 + x1) / 2.0
        off = abs(clock["x"] - middle) / float(x1 - x0)
        report.expect(off <= 0.1, "core_clk %.0f%% of the die width from the middle of the north edge" % (100 * off))
    else:
        report.fail("core_clk not placed")


def core_box(design):
    scale = design["dbu"]
    levels = sorted({r[1] for r in design["rows"]})
    row_height = min(b - a for a, b in zip(levels, levels[1:])) if len(levels) > 1 else 0
    return (min(r[0] for r in design["rows"]) / scale, levels[0] / scale,
            max(r[2] for r in design["rows"]) / scale, (levels[-1] + row_height) / scale)


def check_pin_halos(design, blocks, settings, report):
    scale = design["dbu"]
    x0, y0, x1, y1 = (v / scale for v in design["die"])
    reach = float(settings["core_margin"][0]) + 2 * float(settings["macro_halo"][0]) + 1.0
    halos = []
    for name, component in design["components"].items():
        if component["master"] not in blocks or not component["halo"]:
            continue
        width, height = blocks[component["master"]]
        left, bottom, right, top = (h / scale for h in component["halo"])
        mx, my = component["x"] / scale, component["y"] / scale
        halos.append((name, mx - left, my - bottom, mx + width + right, my + height + top))
    facing = []
    for name, pin in design["pins"].items():
        if pin["special"] or pin["x"] is None:
            continue
        px, py = pin["x"] / scale, pin["y"] / scale
        distances = {"west": px - x0, "east": x1 - px, "south": py - y0, "north": y1 - py}
        side = min(distances, key=distances.get)
        ray = {"west": (px, py, px + reach, py), "east": (px - reach, py, px, py),
               "south": (px, py, px, py + reach), "north": (px, py - reach, px, py)}[side]
        for macro, hx0, hy0, hx1, hy1 in halos:
            if ray[0] <= hx1 and ray[2] >= hx0 and ray[1] <= hy1 and ray[3] >= hy0:
                facing.append("%s faces the halo of %s" % (name, macro))
    report.expect(halos and not facing, "no signal pin faces a macro halo within %.2f um of its edge%s"
                  % (reach, ": " + ", ".join(facing[:6]) if facing else ""))


def check_mesh(design, report):
    scale = design["dbu"]
    left, bottom, right, top = core_box(design)
    for net in ("VDD", "VSS"):
        horizontal = sorted(int(y1) / scale for layer, x1, y1, x2, y2 in design["straps"][net] if layer == "M8")
        vertical = sorted(int(x1) / scale for layer, x1, y1, x2, y2 in design["straps"][net] if layer == "M9")
        if not horizontal or not vertical:
            report.fail("%s has no M8 or M9 straps in the DEF" % net)
            continue
        gaps = {"south": horizontal[0] - bottom, "north": top - horizontal[-1],
                "west": vertical[0] - left, "east": right - vertical[-1]}
        worst = max(gaps, key=gaps.get)
        report.expect(all(gap <= MESH_EDGE for gap in gaps.values()),
                      "%s mesh: first and last M8 and M9 straps within %.1f um of the core edges (%s)"
                      % (net, MESH_EDGE, ", ".join("%s %.2f" % item for item in gaps.items())))


def check_spare_places(design, blocks, report):
    scale = design["dbu"]
    logic = [(c["x"] / scale, c["y"] / scale) for n, c in design["components"].items()
             if c["x"] is not None and c["master"] not in blocks and not n.startswith("spare_")
             and not re.match(r"^(TAPCELL|FILLER|DECAP)", c["master"])]
    lonely = []
    groups = sorted(n for n in design["components"] if re.match(r"^spare_\d+_tie$", n))
    for name in groups:
        tie = design["components"][name]
        tx, ty = tie["x"] / scale, tie["y"] / scale
        near = sum(1 for x, y in logic if abs(x - tx) <= SPARE_RADIUS and abs(y - ty) <= SPARE_RADIUS)
        if near < SPARE_NEIGHBOURS:
            lonely.append("%s (%d cells)" % (name[:-4], near))
    report.expect(groups and not lonely, "every spare group among logic, at least %d cells within %.0f um%s"
                  % (SPARE_NEIGHBOURS, SPARE_RADIUS, ": not " + ", ".join(lonely[:6]) if lonely else ""))


def check_layers(design, settings, report):
    signal = settings.get("signal_layers", [])
    power = settings.get("power_layers", [])
    report.expect(len(signal) == 2 and all(layer in SIGNAL_LAYERS for layer in signal),
                  "signal routing layers %s within M1..M7" % "-".join(signal))
    report.expect(sorted(power) == POWER_LAYERS, "power-only layers %s are M8 and M9" % "-".join(power))
    bad = sorted({p["layer"] for p in design["pins"].values() if not p["special"] and p["layer"] not in SIGNAL_LAYERS})
    report.expect(not bad, "signal pins on M1..M7 only" + (": found %s" % bad if bad else ""))
    supply_pins = {p["layer"] for p in design["pins"].values() if p["special"]}
    report.expect(supply_pins == {"M9"}, "block supply pins on M9 (found %s)" % sorted(supply_pins))
    signal_wires = set()
    for net in design["nets"].values():
        signal_wires |= net["layers"]
    report.expect(not (signal_wires & set(POWER_LAYERS)), "no signal wire on M8 or M9")
    for net in ("VDD", "VSS"):
        layers = design["special_layers"].get(net, set())
        report.expect({"M8", "M9"} <= layers, "%s mesh reaches M8 and M9" % net)


def check_scan(design, pins, settings, report):
    components = design["components"]
    chains = int(settings["scan_chains"][0])
    end_clock = settings["scan_end_clock"][0]
    loads = defaultdict(list)
    drives = {}
    port_of = {}
    net_of = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["terms"]:
            net_of[(inst, pin)] = net_name
            if inst == "PIN":
                port_of.setdefault(net_name, []).append(pin)
                continue
            component = components.get(inst)
            if component is None:
                continue
            direction = pins.get(component["master"], {}).get(pin)
            if direction == "OUTPUT":
                drives[(inst, pin)] = net_name
            elif direction == "INPUT":
                loads[net_name].append((inst, pin))

    driver_of = {net: term for term, net in drives.items()}

    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            if port_of.get(net):
                return port_of[net][0]
            source = driver_of.get(net)
            if source is None:
                return None
            master = components[source[0]]["master"]
            if master.startswith("ICG"):
                net = net_of.get((source[0], "CLK"))
            elif PASS_THROUGH.match(master):
                net = net_of.get((source[0], "A"))
            else:
                return None
        return None

    def successors(net_name):
        found, seen, queue = [], set(), [net_name]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in port_of.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("PIN", port))
            for inst, pin in loads.get(net, []):
                master = components[inst]["master"]
                if master.startswith("SDFH") and pin == "SI":
                    found.append((inst, pin))
                elif master.startswith("DLL") and pin == "D" and "lockup" in inst:
                    found.append((inst, pin))
                elif PASS_THROUGH.match(master) and pin == "A":
                    out = drives.get((inst, "Y"))
                    if out:
                        queue.append(out)
        return found

    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    plain_flops = sorted(n for n, c in components.items() if re.match(r"^(DFF|DHL)", c["master"]))
    report.expect(not plain_flops, "every flop is a scan flop" + (": %d are not, such as %s" % (len(plain_flops), plain_flops[0]) if plain_flops else ""))

    on_chain = set()
    good = 0
    for k in range(chains):
        port_in, port_out = "scan_in[%d]" % k, "scan_out[%d]" % k
        if port_in not in design["pins"] or port_out not in design["pins"]:
            report.fail("chain %d: port %s or %s missing" % (k, port_in, port_out))
            continue
        net = design["pins"][port_in]["net"]
        flops, latches, last, problem = 0, 0, None, None
        while True:
            nexts = successors(net)
            if len(nexts) != 1:
                problem = "%d scan successors after %s" % (len(nexts), last or port_in)
                break
            inst, pin = nexts[0]
            if inst == "PIN":
                if pin != port_out:
                    problem = "ends on %s" % pin
                break
            if inst in on_chain:
                problem = "loops at %s" % inst
                break
            on_chain.add(inst)
            if components[inst]["master"].startswith("DLL"):
                latches += 1
                net = drives.get((inst, "Q"))
            else:
                flops += 1
                last = inst
                net = drives.get((inst, "QN"))
            if net is None:
                problem = "%s drives nothing" % inst
                break
        if problem is None and last is not None and FIRST_STAGE.search(last):
            problem = "ends on the synchronizer first stage %s" % last
        if problem is None and last is not None and clock_port(last) != end_clock:
            problem = "ends on %s, which is not clocked from the %s port" % (last, end_clock)
        if problem is None and latches > 1:
            problem = "changes clock tree %d times" % latches
        if problem is None and flops == 0:
            problem = "holds no flop"
        if problem:
            report.fail("chain %d: %s" % (k, problem))
        else:
            good += 1
            report.detail("chain %2d: %5d flops, %d lockup latch%s, ends on %s" % (k, flops, latches, "" if latches == 1 else "es", last))
    report.expect(good == chains, "%d of %d scan chains run from scan_in to scan_out" % (good, chains))

    # scan_en tree and the clock gates' test enables
    enable_net = design["pins"].get("scan_en", {}).get("net")
    fanout = len(loads.get(enable_net, []))
    report.expect(enable_net is not None and fanout <= MAX_PORT_FANOUT,
                  "scan_en drives %d pins from its port, at most %d" % (fanout, MAX_PORT_FANOUT))
    stray = []
    for inst, component in components.items():
        if not component["master"].startswith("ICG"):
            continue
        net = net_of.get((inst, "SE"))
        for _ in range(32):
            if net is None or net == enable_net:
                break
            source = driver_of.get(net)
            if source is None or not PASS_THROUGH.match(components[source[0]]["master"]):
                net = None
                break
            net = net_of.get((source[0], "A"))
        if net != enable_net:
            stray.append(inst)
    report.expect(not stray, "every clock gate takes its test enable from scan_en" + (": not %s" % stray[:4] if stray else ""))

    # spare cells stand outside the chains with every input on a tie cell of their group
    spares = sorted(n for n in components if n.startswith("spare_") and not n.endswith("_tie"))
    loose = []
    for inst in spares:
        for pin, direction in pins.get(components[inst]["master"], {}).items():
            if direction != "INPUT":
                continue
            source = driver_of.get(net_of.get((inst, pin)))
            if source is None or not components[source[0]]["master"].startswith("TIELO"):
                loose.append("%s/%s" % (inst, pin))
    expected = int(settings["spare_groups"][0]) * len(settings["spare_cells"])
    report.expect(len(spares) == expected and not loose,
                  "%d spare cells, %d expected, every input tied" % (len(spares), expected)
                  + (": %d inputs are not, such as %s" % (len(loose), loose[0]) if loose else ""))
    quarters = set()
    die = design["die"]
    for inst in spares:
        x, y = components[inst]["x"], components[inst]["y"]
        quarters.add((2 * (x - die[0]) >= die[2] - die[0], 2 * (y - die[1]) >= die[3] - die[1]))
    report.expect(len(quarters) == 4, "spare cells in %d of the core's 4 quarters" % len(quarters))
    orphans = scan_flops - on_chain - set(spares)
    report.expect(not orphans, "every scan flop but the spares is on a chain" + (": %d are not" % len(orphans) if orphans else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", nargs="+", default=settings_files(),
                        help="settings files in the order the flow reads them, the later ones replacing values")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, pins, block_names = read_lefs(args.lef_dir)
    if not sizes:
        raise SystemExit("no LEF macros under %s" % args.lef_dir)
    blocks = {name: sizes[name] for name in block_names}
    design = read_def(args.def_file)

    report = Report()
    check_utilization(design, sizes, settings, report)
    check_macros(design, blocks, pins, report)
    check_pins(design, report)
    check_pin_halos(design, blocks, settings, report)
    check_layers(design, settings, report)
    check_mesh(design, report)
    check_spare_places(design, blocks, report)
    check_scan(design, pins, settings, report)
    print("%s: %d failed" % ("FAIL" if report.failures else "PASS", report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
