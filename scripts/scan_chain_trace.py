#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_cells import LefError, read_lef_cells  # noqa: E402

# Cells that may stand between two scan flops, and whether they invert. The scan output gate is
# an AND with scan_mode, which is 1 in shift.
PASSING = (("INV", True), ("BUF", False), ("HB", False), ("AND", False))
INVERTING_OUTPUTS = {"QN"}
SEARCH_DEPTH = 16

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[(){}.,;:\[\]]|\S")


class TraceError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def peek():
        if position >= len(tokens):
            raise TraceError("the netlist ends inside a statement")
        return tokens[position]

    def take(expected=None):
        nonlocal position
        token = peek()
        position += 1
        if expected is not None and token != expected:
            context = " ".join(tokens[max(0, position - 6):position + 4])
            raise TraceError(f"unparsed netlist text near '{context}': expected '{expected}'")
        return token

    def skip_statement():
        while take() != ";":
            pass

    while position < len(tokens) and tokens[position] != "module":
        position += 1
    take("module")
    top = take()
    skip_statement()

    instances = {}
    aliases = []
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
            skip_statement()
            continue
        if word == "assign":
            target = plain(take())
            take("=")
            source = plain(take())
            take(";")
            aliases.append((target, source))
            continue
        master, name = word, plain(take())
        take("(")
        pins = {}
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            nets = []
            if peek() == "{":
                take("{")
                nets.append(plain(take()))
                while peek() == ",":
                    take(",")
                    nets.append(plain(take()))
                take("}")
            elif peek() != ")":
                nets.append(plain(take()))
            take(")")
            pins[pin] = nets
            if peek() != ")":
                take(",")
        take(")")
        take(";")
        instances[name] = (master, pins)
    return top, instances, aliases


# CHAIN LIST
def read_chain_list(path):
    chains = {}
    current = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 4 and words[1].isdigit() and words[3].isdigit():
                current = int(words[1])
                chains[current] = {"domain": words[2], "length": int(words[3]), "flops": []}
            elif len(words) == 1 and current is not None and line.startswith(" "):
                chains[current]["flops"].append(plain(words[0]))
            else:
                raise TraceError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise TraceError(f"chain list: chain {index} is headed {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


# TRACE
class Graph:
    def __init__(self, instances, aliases, cells):
        self.instances = instances
        self.loads = collections.defaultdict(list)
        self.alias_loads = collections.defaultdict(list)
        missing = sorted({master for master, _ in instances.values() if master not in cells})
        if missing:
            raise TraceError(f"no LEF view for {', '.join(missing[:5])}")
        self.outputs = {}
        for name, (master, pins) in instances.items():
            directions = cells[master].directions
            outputs = []
            for pin, nets in pins.items():
                direction = directions.get(pin, directions.get(f"{pin}[0]"))
                if direction is None:
                    raise TraceError(f"{master} has no pin {pin} (instance {name})")
                if direction == "OUTPUT":
                    outputs += [(pin, net) for net in nets]
                else:
                    for net in nets:
                        self.loads[net].append((name, pin))
            self.outputs[name] = outputs
        for target, source in aliases:
            self.alias_loads[source].append(target)

    def passing(self, master):
        for prefix, inverts in PASSING:
            if master.startswith(prefix):
                return inverts
        return None

    def reach(self, net, ports):
        """Scan inputs and output ports that a net reaches through repeaters, with the inversions on the way."""
        found, frontier, seen = [], [(net, 0, 0)], set()
        while frontier:
            net, inversions, depth = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports:
                found.append(("port", net, inversions))
            for target in self.alias_loads.get(net, []):
                frontier.append((target, inversions, depth))
            for name, pin in self.loads.get(net, []):
                master = self.instances[name][0]
                if pin == "SI" and master.startswith("SDF"):
                    found.append(("flop", name, inversions))
                    continue
                inverts = self.passing(master)
                if inverts is None or depth >= SEARCH_DEPTH:
                    continue
                for _, onward in self.outputs[name]:
                    frontier.append((onward, inversions + inverts, depth + 1))
        return found


def trace_chain(graph, index, output_ports):
    net = f"scan_in[{index}]"
    flops, inversions = [], 0
    while True:
        found = graph.reach(net, output_ports)
        if len(found) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _ in found[:4]) or "nothing"
            raise TraceError(f"chain {index}: after {len(flops)} flops the chain reaches {names}")
        kind, name, path_inversions = found[0]
        inversions += path_inversions
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise TraceError(f"chain {index} ends at {name}")
            return flops, inversions
        if name in flops:
            raise TraceError(f"chain {index} loops at {name}")
        master = graph.instances[name][0]
        outputs = graph.outputs[name]
        if len(outputs) != 1:
            raise TraceError(f"scan flop {name} ({master}) has {len(outputs)} connected outputs")
        pin, net = outputs[0]
        flops.append(name)
        inversions += pin in INVERTING_OUTPUTS


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist and write its length and polarity for the shift simulation.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the stitch step")
    parser.add_argument("--lef", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--header", required=True, help="SystemVerilog include to write")
    parser.add_argument("--report", help="table of the chains")
    arguments = parser.parse_args()

    try:
        cells, _ = read_lef_cells(arguments.lef)
        listed = read_chain_list(arguments.chains)
        top, instances, aliases = read_netlist(arguments.netlist)
        graph = Graph(instances, aliases, cells)
        inputs = sorted(int(match.group(1)) for net in graph.loads if (match := re.fullmatch(r"scan_in\[(\d+)\]", net)))
        outputs = {f"scan_out[{index}]" for index in inputs}
        if not inputs:
            raise TraceError("no scan_in port drives anything")
        if inputs != list(range(len(inputs))):
            raise TraceError(f"scan inputs are not numbered 0 to {len(inputs) - 1}")
        if sorted(listed) != inputs:
            raise TraceError(f"the chain list has chains {sorted(listed)}, the netlist {inputs}")

        rows, problems, chained = [], [], set()
        for index in inputs:
            flops, inversions = trace_chain(graph, index, outputs)
            expected = listed[index]["flops"]
            if flops != expected:
                place = next((position for position, (first, second) in enumerate(zip(flops, expected)) if first != second), min(len(flops), len(expected)))
                problems.append(f"chain {index}: the netlist has {len(flops)} flops and the list {len(expected)}, first difference at position {place}")
            rows.append((index, listed[index]["domain"], len(flops), inversions, inversions % 2 == 1))
            chained.update(flops)

        scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDF")}
        if scan_flops != chained:
            problems.append(f"{len(scan_flops - chained)} of {len(scan_flops)} scan flops are on no chain")
    except (TraceError, LefError, OSError) as error:
        print(f"scan chain trace: {error}")
        return 1

    lines = [f"{'chain':>5} {'domain':8} {'flops':>6} {'inversions':>10} {'output':>9}"]
    lines += [f"{index:>5} {domain:8} {length:>6} {inversions:>10} {'inverted' if inverts else 'true':>9}" for index, domain, length, inversions, inverts in rows]
    lines += problems
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    if problems:
        return 1

    with open(arguments.header, "w") as header:
        header.write(f"localparam int CHAINS = {len(rows)};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(row[2]) for row in rows)}}};\n")
        header.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(str(int(row[4])) for row in rows)}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
