#!/usr/bin/env python3
"""Fold the layout's clock gate copies back into the gates that they copy, in a flat netlist, for equivalence."""
import argparse
import re
import sys

COPY_NAME = re.compile(r'^(clock_gate_split_|clock_eco_copy_)\d+$')
BUFFER_CELL = re.compile(r'^(BUF|HB)\w*_ASAP7_75t_\w+$')
INVERTER_CELL = re.compile(r'^INV\w*_ASAP7_75t_\w+$')
GATE_CELL = re.compile(r'^ICG\w*_ASAP7_75t_\w+$')
IDENTIFIER = r'(?:\\\S+|[A-Za-z_][\w$]*)'
INSTANCE = re.compile(r'^\s*(' + IDENTIFIER + r')\s+(' + IDENTIFIER + r')\s*\((.*)\)\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(' + IDENTIFIER + r'(?:\s*\[\d+\])?)?\s*\)')


def parse(text):
    body = re.search(r'\bmodule\s+carmel_lmm\b.*?;(.*)\bendmodule\b', text, re.S)
    if not body:
        sys.exit('merge gate copies: no module carmel_lmm')
    instances = {}
    for statement in body.group(1).split(';'):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ('input', 'output', 'inout', 'wire', 'assign', 'reg'):
            continue
        pins = {pin: (net or '').strip() for pin, net in CONNECTION.findall(match.group(3))}
        instances[match.group(2)] = (match.group(1), pins)
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('output')
    args = parser.parse_args()
    text = open(args.netlist).read()
    instances = parse(text)

    # NET DRIVERS THROUGH BUFFERS
    driver = {}
    for name, (cell, pins) in instances.items():
        if (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) and pins.get('Y'):
            driver[pins['Y']] = (cell, pins.get('A', ''))

    def root(net):
        inverted = False
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            cell, source = driver[net]
            inverted ^= bool(INVERTER_CELL.match(cell))
            net = source
        return net, inverted

    # GATES BY CLOCK, ENABLE AND SCAN ENABLE
    gates = {}
    copies = []
    for name, (cell, pins) in sorted(instances.items()):
        if not GATE_CELL.match(cell):
            continue
        if not all(pins.get(pin) for pin in ('CLK', 'ENA', 'SE', 'GCLK')):
            sys.exit(f'merge gate copies: clock gate {name} has an open pin')
        key = tuple(root(pins[pin]) for pin in ('CLK', 'ENA', 'SE'))
        if COPY_NAME.match(name):
            copies.append((name, key, pins['GCLK']))
        else:
            gates.setdefault(key, (name, pins['GCLK']))

    # Copies of copies fold into the gate that the first copy was made from.
    renames = {}
    for name, key, output in copies:
        if key not in gates:
            sys.exit(f'merge gate copies: {name} has no gate with its clock, enable and scan enable '
                     f'({key[0][0]}, {key[1][0]}, {key[2][0]})')
        renames[output] = gates[key][1]

    # NETLIST WITHOUT THE COPIES
    # Each copy's output net stays, driven from the output of its gate.
    kept = []
    for statement in text.split(';'):
        match = INSTANCE.match(statement)
        if match and COPY_NAME.match(match.group(2)) and GATE_CELL.match(match.group(1)):
            continue
        kept.append(statement)
    text = ';'.join(kept)
    assigns = ''.join(f'  assign {old} = {new} ;\n' for old, new in sorted(renames.items()))
    end = text.rindex('endmodule')
    text = text[:end] + assigns + text[end:]
    open(args.output, 'w').write(text)
    print(f'merge gate copies: {len(copies)} copies folded into '
          f'{len({renames[output] for _, _, output in copies})} gates')


if __name__ == '__main__':
    main()
