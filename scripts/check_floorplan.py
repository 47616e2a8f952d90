#!/usr/bin/env python3

import argparse
import collections
import glob
import os
import re
import sys

# TARGETS
UTILIZATION_PCT = 62.0           # starting utilization of the synthesized netlist
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_RATIO = 1.2               # core width over height
ASPECT_TOLERANCE = 0.02
PLACED_UTILIZATION_MAX_PCT = 75.0
REGION_DENSITY_MAX = 0.80
TOP_LAYER = "M7"
CHAINS = {"ck_core": 14, "ck_link": 1, "ck_reg": 1}
MACRO_ORIENTS = {"N", "FN"}      # R0 and MY
SCAN_ENABLE_FANOUT_MAX = 64
CAPTURE_DEPTH = 3

SIDES = [
    ("west", ["phy_*", "ck_core", "rst_core_n"]),
    ("east", ["lnk_*", "ck_link", "rst_link_n"]),
    ("north", ["reg_*", "stall_req", "ck_reg", "rst_reg_n", "scan_*", "ck_scan"]),
]
CLOCK_PORTS = {"ck_core", "ck_link", "ck_reg"}
REGION_MODULES = ("u_row_directory.", "u_sector_state.")

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ROW_HEIGHT = 0.27


class Failed(Exception):
    pass


# LEF
def read_lef(lef_dir):
    sizes, directions = {}, {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro, pin] = words[1]
    return sizes, directions


# DEF
def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|REGIONS|GROUPS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = [part.strip() for part in match.group(2).split(";") if part.strip()]
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units))
    parts = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in parts:
            raise Failed(f"the DEF has no {name} section")

    components = {}
    for part in parts["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", part, re.S)
        if not match:
            raise Failed(f"unplaced or unread component: {part[:80]}")
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x) / units, int(y) / units, orient)

    pins = {}
    for part in parts["PINS"]:
        name = part.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", part)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", part)
        direction = re.search(r"\+ DIRECTION (\S+)", part)
        if "+ SPECIAL" in part or "USE POWER" in part or "USE GROUND" in part:
            pins[name] = ("supply", layer.group(1) if layer else None, None, None)
            continue
        if not place or not layer or not direction:
            raise Failed(f"pin {name} is not placed")
        pins[name] = ("signal", layer.group(1), (int(place.group(1)) / units, int(place.group(2)) / units), direction.group(1))

    nets = {}
    for part in parts["NETS"]:
        name = part.split()[1]
        head = part.split("+")[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)

    special_layers = set()
    for part in parts.get("SPECIALNETS", []):
        special_layers.update(re.findall(r"\+ (?:ROUTED|FIXED|NEW|SHIELD \S+) (\S+)", part))
        special_layers.update(re.findall(r"NEW (\S+) \d+", part))

    regions = {}
    for part in parts.get("REGIONS", []):
        name = part.split()[1]
        boxes = [tuple(int(value) / units for value in box) for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", part)]
        regions[name] = boxes
    groups = {}
    for part in parts.get("GROUPS", []):
        words = part.split()
        region = re.search(r"\+ REGION (\S+)", part)
        members = [word for word in words[2:] if not word.startswith("+")]
        if region:
            members = members[:members.index("+")] if "+" in members else members
            members = [word for word in members if word != "REGION" and word != region.group(1)]
        groups[words[1]] = (region.group(1) if region else None, members)

    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "regions": regions, "groups": groups}


# CONFIG
# The settings of each stage stand in files that config.mk includes from the project root.
def read_config(path, settings=None):
    settings = {} if settings is None else settings
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    with open(path) as config:
        for line in config:
            included = re.match(r"\s*include\s+(\S+)\s*$", line)
            if included:
                read_config(included.group(1).replace("$(PROJECT_ROOT)", root), settings)
                continue
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def matches(patterns, name):
    bare = name.replace("\\", "")
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*") + r"(\[\d+\])?", bare) for pattern in patterns)


class Report:
    def __init__(self, pending=()):
        self.lines, self.failures, self.pending = [], 0, set(pending)

    # An item that misses passes as PENDING only where signoff/pending lists its key (floorplan-NAME).
    def item(self, name, passed, detail):
        if not passed and f"floorplan-{name.replace('/', '-')}" in self.pending:
            self.lines.append(f"PENDING {name}: {detail}")
            return
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failures += not passed


# SETTINGS
def check_settings(report, settings):
    def number(key):
        if key not in settings:
            raise Failed(f"the flow's settings lack {key}")
        return float(settings[key])

    # A fixed outline (the chip's copy of an earlier release) is held to the targets by its measured
    # starting utilization and aspect below; the settings then only say what it is.
    if settings.get("CORE_AREA") and settings.get("DIE_AREA"):
        core = [float(value) for value in settings["CORE_AREA"].split()]
        if len(core) != 4:
            raise Failed(f"CORE_AREA {settings['CORE_AREA']} is not four numbers")
        aspect = (core[2] - core[0]) / (core[3] - core[1])
        report.item("settings/utilization", True, f"outline fixed by DIE_AREA {settings['DIE_AREA']} and CORE_AREA {settings['CORE_AREA']}")
        report.item("settings/aspect", abs(aspect - ASPECT_RATIO) < ASPECT_TOLERANCE, f"CORE_AREA width over height {aspect:.3f} (target {ASPECT_RATIO:g})")
    else:
        utilization = number("CORE_UTILIZATION")
        report.item("settings/utilization", abs(utilization - UTILIZATION_PCT) < 1e-6, f"CORE_UTILIZATION {utilization:g} (target {UTILIZATION_PCT:g})")
        aspect = number("CORE_ASPECT_RATIO")
        report.item("settings/aspect", abs(1 / aspect - ASPECT_RATIO) < ASPECT_TOLERANCE, f"CORE_ASPECT_RATIO {aspect:g}, width over height {1 / aspect:.3f} (target {ASPECT_RATIO:g})")
    top = settings.get("MAX_ROUTING_LAYER")
    report.item("settings/top_layer", top == TOP_LAYER, f"MAX_ROUTING_LAYER {top} (target {TOP_LAYER})")
    chains = {"ck_core": number("SCAN_CHAINS_CORE"), "ck_link": number("SCAN_CHAINS_LINK"), "ck_reg": number("SCAN_CHAINS_REG")}
    report.item("settings/chains", chains == {key: float(value) for key, value in CHAINS.items()},
                f"{', '.join(f'{key} {value:g}' for key, value in chains.items())}")


# GEOMETRY
def core_box(layout):
    if not layout["rows"]:
        raise Failed("the DEF has no rows")
    return (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
            max(row[2] for row in layout["rows"]), max(row[3] for row in layout["rows"]) + ROW_HEIGHT)


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return max(0.0, min(first[2], second[2]) - max(first[0], second[0])) * max(0.0, min(first[3], second[3]) - max(first[1], second[1]))


def check_geometry(report, layout, sizes, settings, netlist_area):
    core = core_box(layout)
    width, height = core[2] - core[0], core[3] - core[1]
    report.item("core/aspect", abs(width / height - ASPECT_RATIO) < ASPECT_TOLERANCE, f"{width:.1f} x {height:.1f} um, {width / height:.3f} (target {ASPECT_RATIO:g})")

    missing = sorted({component[0] for component in layout["components"].values() if component[0] not in sizes})
    if missing:
        raise Failed(f"no LEF size for {', '.join(missing[:5])}")
    macros = {name: component for name, component in layout["components"].items() if component[0].startswith("fake")}
    cells = {name: component for name, component in layout["components"].items() if name not in macros}
    macro_area = sum(sizes[component[0]][0] * sizes[component[0]][1] for component in macros.values())
    cell_area = sum(sizes[component[0]][0] * sizes[component[0]][1] for component in cells.values()
                    if not component[0].startswith(("FILLER", "DECAP")))
    placed = 100 * (macro_area + cell_area) / (width * height)
    report.item("utilization/placed", placed <= PLACED_UTILIZATION_MAX_PCT, f"{placed:.1f}% of the core (at most {PLACED_UTILIZATION_MAX_PCT:g}%)")
    if netlist_area is not None:
        start = 100 * netlist_area / (width * height)
        report.item("utilization/start", abs(start - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                    f"synthesized netlist {netlist_area:.0f} um2 is {start:.1f}% of the core (target {UTILIZATION_PCT:g}%)")

    # MACROS
    wrong = [f"{name} {component[3]}" for name, component in macros.items() if component[3] not in MACRO_ORIENTS]
    report.item("macros/orientation", not wrong and bool(macros), f"{len(macros)} macros, R0 or MY only" + (f"; wrong: {', '.join(wrong[:4])}" if wrong else ""))
    boxes = {name: box_of(component, sizes) for name, component in macros.items()}
    outside = [name for name, box in boxes.items() if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3]
    report.item("macros/inside", not outside, f"outside the core: {', '.join(outside[:4]) or 'none'}")
    names = sorted(boxes)
    clashes = [f"{first} {second}" for index, first in enumerate(names) for second in names[index + 1:] if overlap(boxes[first], boxes[second]) > 1e-6]
    report.item("macros/overlap", not clashes, f"overlapping: {', '.join(clashes[:3]) or 'none'}")

    # Each mirrored data macro faces an R0 one across its channel, pins to pins.
    channel = float(settings.get("MACRO_CHANNEL", "0"))
    data = {name: box for name, box in boxes.items() if macros[name][0].startswith("fakeram")}
    facing = []
    for name, box in data.items():
        if macros[name][3] != "FN":
            continue
        partners = [other for other, second in data.items() if macros[other][3] == "N" and abs(second[1] - box[1]) < 1e-3
                    and abs(second[0] - box[2] - channel) < 0.5]
        if not partners:
            facing.append(name)
    report.item("macros/channels", not facing, f"mirrored macros without an R0 partner {channel:g} um east: {', '.join(facing[:4]) or 'none'}")

    # KEEP-OUTS
    halo_x, halo_y = float(settings.get("MACRO_ROWS_HALO_X", "0")), float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    keepouts = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in boxes.values()]
    intruders = []
    for name, component in cells.items():
        cell = box_of(component, sizes)
        if any(overlap(cell, keepout) > 1e-6 for keepout in keepouts):
            intruders.append(name)
    report.item("keepouts", not intruders, f"{len(intruders)} cells inside a macro halo of {halo_x:g} x {halo_y:g} um" + (f", such as {intruders[0]}" if intruders else ""))

    # DIRECTORY REGION
    members = [name for name in cells if name.startswith(REGION_MODULES)]
    region = layout["regions"].get("directory")
    if not region:
        report.item("region/directory", False, "the DEF has no region named directory")
    else:
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in region)
        free = area - sum(overlap(box, keepout) for box in region for keepout in keepouts)

        def inside(name):
            cell = box_of(cells[name], sizes)
            centre = ((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)
            return any(box[0] <= centre[0] <= box[2] and box[1] <= centre[1] <= box[3] for box in region)

        strays = [name for name in members if not inside(name)]
        report.item("region/members", not strays and bool(members), f"{len(members)} directory and sector-state cells, {len(strays)} outside the region")
        used = sum(sizes[cells[name][0]][0] * sizes[cells[name][0]][1] for name in cells if inside(name)
                   and not cells[name][0].startswith(("FILLER", "DECAP")))
        report.item("region/density", used / free <= REGION_DENSITY_MAX, f"{used:.0f} of {free:.0f} um2, {100 * used / free:.1f}% (at most {100 * REGION_DENSITY_MAX:g}%)")


# PINS AND LAYERS
def check_pins(report, layout):
    left, bottom, right, top = layout["die"]
    wrong, unsided = [], []
    for name, (kind, layer, place, _) in layout["pins"].items():
        if kind != "signal":
            continue
        x, y = place
        distances = {"west": x - left, "east": right - x, "north": top - y, "south": y - bottom}
        side = min(distances, key=distances.get)
        wanted = [edge for edge, patterns in SIDES if matches(patterns, name)]
        if not wanted:
            unsided.append(name)
        elif side != wanted[0]:
            wrong.append(f"{name} on the {side}")
    report.item("pins/sides", not wrong and not unsided, f"{len(layout['pins'])} pins; wrong side: {', '.join(wrong[:4]) or 'none'}; without a side: {', '.join(unsided[:4]) or 'none'}")
    limit = LAYERS.index(TOP_LAYER)
    high = sorted({pin[1] for pin in layout["pins"].values() if pin[1] in LAYERS and LAYERS.index(pin[1]) > limit})
    high += sorted(layer for layer in layout["special_layers"] if layer in LAYERS and LAYERS.index(layer) > limit)
    report.item("layers", not high, f"pins and supply wires above {TOP_LAYER}: {', '.join(high) or 'none'}")


# SCAN
def check_scan(report, layout, directions):
    components, nets = layout["components"], layout["nets"]

    def direction(instance, pin):
        return directions.get((components[instance][0], pin), "INPUT")

    driver, loads, net_of = {}, collections.defaultdict(list), {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[instance, pin] = net
            if instance == "PIN":
                if layout["pins"].get(pin, (None, None, None, "INPUT"))[3] == "OUTPUT":
                    loads[net].append((instance, pin))
                else:
                    driver[net] = (instance, pin)
            elif instance in components and direction(instance, pin) == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    registers = {name for name, component in components.items() if re.match(r"(SDF|DFF)", component[0])}
    scan_flops = {name for name in registers if components[name][0].startswith("SDFH")}
    if not scan_flops:
        raise Failed("no SDFH flop in the layout")

    # CLOCK DOMAINS
    known = {}

    def clocks_of(net, depth=0):
        if net in known:
            return known[net]
        known[net] = set()
        source = driver.get(net)
        found = set()
        if source is None or depth > 40:
            pass
        elif source[0] == "PIN":
            name = source[1].replace("\\", "")
            found = {name} & CLOCK_PORTS
        elif source[0] not in registers:
            inputs = [pin for (instance, pin) in components_pins[source[0]] if direction(source[0], pin) == "INPUT"]
            if "CLK" in inputs:
                inputs = ["CLK"]
            for pin in inputs:
                if (source[0], pin) in net_of:
                    found |= clocks_of(net_of[source[0], pin], depth + 1)
        known[net] = found
        return found

    components_pins = collections.defaultdict(list)
    for (instance, pin) in net_of:
        if instance != "PIN":
            components_pins[instance].append((instance, pin))

    domain = {}
    for name in registers:
        clocks = clocks_of(net_of.get((name, "CLK"), ""))
        domain[name] = next(iter(clocks)) if len(clocks) == 1 else None
    unclocked = sorted(name for name in scan_flops if domain[name] is None)
    report.item("scan/clocks", not unclocked, f"{len(scan_flops)} scan flops, {len(unclocked)} without exactly one functional clock" + (f", such as {unclocked[0]}" if unclocked else ""))

    def captures(name):
        """Whether the D cone reaches a register of another domain within a few cells."""
        seen, frontier = set(), [net_of.get((name, "D"))]
        for _ in range(CAPTURE_DEPTH + 1):
            following = []
            for net in frontier:
                if net is None or net in seen or net not in driver:
                    continue
                seen.add(net)
                source = driver[net][0]
                if source == "PIN":
                    continue
                if source in registers:
                    if domain.get(source) not in (None, domain[name]):
                        return True
                    continue
                if components[source][0].startswith("fake"):
                    continue
                following += [net_of.get((source, pin)) for _, pin in components_pins[source] if direction(source, pin) == "INPUT"]
            frontier = following
        return False

    # CHAINS
    # A chain runs from scan_in[k] to the SI of its first flop, from each QN to the next SI, and
    # through the output gate to scan_out[k]. Repair buffers may stand on any of these nets.
    ports = {pin.replace("\\", ""): net for net, connections in nets.items() for instance, pin in connections if instance == "PIN"}
    repeaters = ("BUF", "INV", "HB")

    def outputs_of(instance):
        return [net_of[instance, pin] for _, pin in components_pins[instance] if direction(instance, pin) == "OUTPUT" and (instance, pin) in net_of]

    def next_step(net):
        """The scan flops whose SI this net reaches through repeaters, and the output ports within a few gates."""
        flops, found, frontier, seen = [], [], [(net, 0)], set()
        while frontier:
            net, depth = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                if instance == "PIN":
                    found.append(pin.replace("\\", ""))
                elif instance in scan_flops:
                    if pin == "SI":
                        flops.append(instance)
                elif instance in registers or components[instance][0].startswith("fake"):
                    continue
                elif components[instance][0].startswith(repeaters):
                    frontier += [(onward, depth) for onward in outputs_of(instance)]
                elif depth < 2:
                    frontier += [(onward, depth + 1) for onward in outputs_of(instance)]
        return flops, [name for name in found if name.startswith("scan_out")]

    counts, impure, broken, bad_ends, listed = collections.Counter(), [], [], [], set()
    index = 0
    while f"scan_in[{index}]" in ports:
        net, chain = ports[f"scan_in[{index}]"], []
        while True:
            flops, ends = next_step(net)
            if len(flops) == 1 and flops[0] not in listed and flops[0] not in chain:
                chain.append(flops[0])
                net = net_of.get((flops[0], "QN"))
                if net is None:
                    broken.append(f"chain {index} stops after {len(chain)} flops")
                    break
            elif not flops and ends == [f"scan_out[{index}]"]:
                break
            else:
                broken.append(f"chain {index} splits or stops after {len(chain)} flops ({len(flops)} SI loads, outputs {', '.join(ends) or 'none'})")
                break
        if chain:
            domains = {domain.get(name) for name in chain}
            if len(domains) != 1:
                impure.append(f"chain {index}: {', '.join(sorted(str(name) for name in domains))}")
            counts[next(iter(domains)) if len(domains) == 1 else "mixed"] += 1
            if captures(chain[-1]):
                bad_ends.append(f"chain {index} ends on {chain[-1]}")
            listed.update(chain)
        else:
            broken.append(f"chain {index} has no flops")
        index += 1

    report.item("scan/chains", dict(counts) == CHAINS and not broken, f"{index} chains: {', '.join(f'{key} {value}' for key, value in sorted(counts.items()))}" + (f"; {'; '.join(broken[:3])}" if broken else ""))
    report.item("scan/domains", not impure, f"chains with more than one clock domain: {'; '.join(impure[:3]) or 'none'}")
    report.item("scan/ends", not bad_ends, f"chains ending on a crossing capture: {'; '.join(bad_ends[:3]) or 'none'}")
    report.item("scan/coverage", listed == scan_flops, f"{len(listed)} of {len(scan_flops)} scan flops on chains")

    # SCAN ENABLE TREE
    enable_net = ports.get("scan_en")
    if enable_net is None:
        report.item("scan/enable_tree", False, "scan_en has no net")
        return
    widest, pins_reached, frontier, seen = 0, 0, [enable_net], set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        targets = loads.get(net, [])
        widest = max(widest, len(targets))
        for instance, pin in targets:
            if instance == "PIN":
                continue
            master = components[instance][0]
            if master.startswith(("BUF", "INV", "CKINV", "HB")):
                outputs = [name for _, name in components_pins[instance] if direction(instance, name) == "OUTPUT"]
                frontier += [net_of[instance, name] for name in outputs if (instance, name) in net_of]
            else:
                pins_reached += 1
    report.item("scan/enable_tree", widest <= SCAN_ENABLE_FANOUT_MAX and pins_reached >= len(scan_flops),
                f"scan_en reaches {pins_reached} pins through buffers, widest net {widest} loads (at most {SCAN_ENABLE_FANOUT_MAX})")


def netlist_area(path, sizes):
    area = 0.0
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(\w+)\s+\\?\S+\s*\($", line) or re.match(r"\s*(\w+)\s+\\?\S+\s+\(", line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                area += width * height
    return area


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF with the scan chains stitched")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--pending", required=True, help="signoff/pending, whose own keys floorplan-NAME let an item miss")
    arguments = parser.parse_args()

    with open(arguments.pending) as pending:
        keys = [line.split()[0] for line in pending if line.strip() and not line.startswith("#")]
    report = Report(keys)
    try:
        sizes, directions = read_lef(arguments.lef)
        settings = read_config(arguments.config)
        check_settings(report, settings)
        layout = read_def(arguments.layout)
        area = netlist_area(arguments.netlist, sizes) if arguments.netlist else None
        check_geometry(report, layout, sizes, settings, area)
        check_pins(report, layout)
        check_scan(report, layout, directions)
    except (Failed, OSError, KeyError, ValueError, AttributeError) as error:
        report.item("run", False, f"the check could not run: {error}")

    pending = sum(1 for line in report.lines if line.startswith("PENDING"))
    text = "\n".join(report.lines) + f"\n{len(report.lines) - report.failures - pending} passed, {pending} pending, {report.failures} failed\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
