#!/usr/bin/env python3

import argparse
import glob
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_cells import LefError, read_lef_cells  # noqa: E402
from scan_chain_trace import TraceError, read_netlist  # noqa: E402

ENABLE_PORT = "scan_en"
ENABLE_PIN = "SE"
SINKS = ("SDFH", "ICG")          # scan flops and clock gates
LIBERTY_PATTERN = "asap7sc7p5t_*_SS_nldm_*.lib*"
DEPTH_MAX = 64                   # cells between the port and a pin


class ProofError(Exception):
    pass


# LIBERTY
# Only the output function of each single-output cell is needed, to tell a buffer (Y = A) and
# an inverter (Y = !A) from every other cell.
def read_functions(lib_dir):
    paths = sorted(glob.glob(os.path.join(lib_dir, LIBERTY_PATTERN)))
    if not paths:
        raise ProofError(f"no Liberty file matches {LIBERTY_PATTERN} in {lib_dir}")
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            cell = pin = None
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    functions[cell].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1).replace(" ", "")
    return functions


def kind_of(master, cells, functions):
    """('buffer' or 'inverter', input pin, output pin), or None for any other cell."""
    if master not in cells or master not in functions:
        return None
    directions = cells[master].directions
    inputs = [pin for pin, direction in directions.items() if direction == "INPUT"]
    outputs = [pin for pin, direction in directions.items() if direction == "OUTPUT"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = functions[master].get(outputs[0])
    if function in (inputs[0], f"({inputs[0]})"):
        return ("buffer", inputs[0], outputs[0])
    if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})"):
        return ("inverter", inputs[0], outputs[0])
    return None


# DRIVERS
def drivers_of(instances, aliases, cells):
    drivers = {}

    def add(net, source):
        if net in drivers:
            raise ProofError(f"net {net} has two drivers: {drivers[net]} and {source}")
        drivers[net] = source

    for name, (master, pins) in instances.items():
        if master not in cells:
            raise ProofError(f"no LEF view for {master} (instance {name})")
        for pin, nets in pins.items():
            directions = cells[master].directions
            direction = directions.get(pin, directions.get(f"{pin}[0]"))
            if direction is None:
                raise ProofError(f"{master} has no pin {pin} (instance {name})")
            if direction == "OUTPUT":
                for net in nets:
                    add(net, ("cell", name, pin))
    for target, source in aliases:
        add(target, ("alias", source, None))
    return drivers


# TRACE
def walk(net, drivers, instances, cells, functions, memo):
    """Inversions between the port and this net, or an error that names where the path leaves buffers."""
    path = []
    while net not in memo and net != ENABLE_PORT:
        if re.fullmatch(r"\d*'[bB][01xXzZ]", net):
            raise ProofError(f"tied to the constant {net}")
        source = drivers.get(net)
        if source is None:
            raise ProofError(f"net {net} has no driver, or is a port other than {ENABLE_PORT}")
        if len(path) >= DEPTH_MAX:
            raise ProofError(f"more than {DEPTH_MAX} cells, or a loop, behind net {net}")
        kind, name, _ = source
        if kind == "alias":
            path.append((net, 0))
            net = name
            continue
        master, pins = instances[name]
        passing = kind_of(master, cells, functions)
        if passing is None:
            raise ProofError(f"net {net} is driven by {name} ({master}), which is not a buffer or inverter")
        nets = pins.get(passing[1], [])
        if len(nets) != 1:
            raise ProofError(f"input {passing[1]} of {name} ({master}) is unconnected")
        path.append((net, 1 if passing[0] == "inverter" else 0))
        net = nets[0]

    inversions = memo.get(net, 0)
    for walked, inverts in reversed(path):
        inversions += inverts
        memo[walked] = inversions
    return inversions


def main():
    parser = argparse.ArgumentParser(description="Proves that every scan-flop and clock-gate SE pin equals the scan_en port.")
    parser.add_argument("--netlist", required=True, help="layout netlist")
    parser.add_argument("--lef", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--report", required=True, help="report to write")
    arguments = parser.parse_args()

    try:
        cells, _ = read_lef_cells(arguments.lef)
        functions = read_functions(arguments.liberty)
        _, instances, aliases = read_netlist(arguments.netlist)
        drivers = drivers_of(instances, aliases, cells)
        if ENABLE_PORT in drivers:
            raise ProofError(f"{ENABLE_PORT} is driven inside the netlist, so it is not the input port")
    except (ProofError, TraceError, LefError, OSError) as error:
        print(f"scan enable: {error}")
        return 1

    # SE PINS
    lines, failures, counts, tree = [], 0, {sink: 0 for sink in SINKS}, {}
    for name, (master, pins) in sorted(instances.items()):
        sink = next((prefix for prefix in SINKS if master.startswith(prefix)), None)
        if sink is None:
            continue
        counts[sink] += 1
        nets = pins.get(ENABLE_PIN, [])
        try:
            if len(nets) != 1:
                raise ProofError("unconnected")
            inversions = walk(nets[0], drivers, instances, cells, functions, tree)
            if inversions % 2:
                raise ProofError(f"{inversions} inversions from {ENABLE_PORT}, an odd number")
        except ProofError as error:
            failures += 1
            lines.append(f"FAIL {name}/{ENABLE_PIN} ({master}): {error}")

    for sink in SINKS:
        if counts[sink] == 0:
            failures += 1
            lines.append(f"FAIL the netlist has no {sink}* cell")
    lines.append(f"SE pins: {counts['SDFH']} scan flops, {counts['ICG']} clock gates, "
                 f"{len(tree)} nets in the enable tree")
    lines.append(f"scan enable: {'PASS' if not failures else 'FAIL'}, {failures} pins not equal to {ENABLE_PORT}")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    shown = lines if len(lines) <= 22 else lines[:20] + ["..."] + lines[-2:]
    sys.stdout.write("\n".join(shown) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
