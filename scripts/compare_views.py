"""Compares two releases' abstracts and timing models, for the integration notes."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
before = parser.add_mutually_exclusive_group(required=True)
before.add_argument("--before-lef")
before.add_argument("--before-def", help="outline and pins of the earlier release, for the abstract's size and signal pins")
parser.add_argument("--after-lef", required=True)
parser.add_argument("--before-lib", nargs="+", default=[], help="CORNER=FILE")
parser.add_argument("--after-lib", nargs="+", default=[], help="CORNER=FILE")
parser.add_argument("--before-name", required=True)
parser.add_argument("--after-name", required=True)
parser.add_argument("--threshold-ps", type=float, default=0.5)
parser.add_argument("--report", required=True)
args = parser.parse_args()


class ParseError(Exception):
    pass


# ABSTRACT
def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ParseError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise ParseError(f"{path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))
    if not pins:
        raise ParseError(f"{path}: no PIN")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    obstruction_layers = sorted(set(re.findall(r"LAYER\s+(\S+)", obstruction.group(1)))) if obstruction else []
    return (float(size.group(1)), float(size.group(2))), pins, obstruction_layers


# OUTLINE AND PINS OF A DEF
# The die is the abstract's size, and each signal pin's shape is placed where the DEF puts it. A DEF
# holds no obstructions, so those are not compared.
def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ParseError(f"{path}: no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = {}
    entries = section.group(2).split("\n    - ")[1:]
    if len(entries) != int(section.group(1)):
        raise ParseError(f"{path}: PINS says {section.group(1)}, the section holds {len(entries)}")
    for entry in entries:
        name = entry.split()[0]
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        direction = re.search(r"DIRECTION (\w+)", entry)
        shape = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;", entry, re.S)
        if not shape:
            raise ParseError(f"{path}: pin {name} is unreadable")
        layer, left, bottom, right, top, x, y = shape.groups()
        rect = tuple(round(value / scale, 4) for value in (int(x) + int(left), int(y) + int(bottom), int(x) + int(right), int(y) + int(top)))
        pins[name] = (direction.group(1) if direction else None, [(layer, rect)])
    return ((x1 - x0) / scale, (y1 - y0) / scale), pins


def signal_pins(path, pins):
    text = open(path).read()
    supplies = set(re.findall(r"^\s*PIN\s+(\S+)\s*$(?:(?!^\s*END).)*?USE\s+(?:POWER|GROUND)", text, re.M | re.S))
    return {name: (direction, [(layer, tuple(round(value, 4) for value in rect)) for layer, rect in shapes])
            for name, (direction, shapes) in pins.items() if name not in supplies}


# TIMING MODEL
# Each table of each timing group, keyed by pin, related pin, timing type and table name.
def groups(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ParseError("unbalanced braces")


def read_lib(path):
    text = open(path).read()
    tables = {}
    pin_count = 0
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        end = groups(text, pin.end() - 1)
        body = text[pin.end():end]
        pin_count += 1
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            timing_end = groups(body, timing.end() - 1)
            timing_body = body[timing.end():timing_end]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', timing_body)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing_body)
            key_base = (pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "combinational")
            for table in re.finditer(r"\b(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)"
                                     r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", timing_body, re.S):
                values = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table.group(2))]
                if not values:
                    raise ParseError(f"{path}: empty table in pin {pin.group(1)}")
                tables[key_base + (table.group(1),)] = values
    if not pin_count or not tables:
        raise ParseError(f"{path}: no pins or no timing tables")
    return tables


def corner_files(entries):
    files = {}
    for entry in entries:
        corner, _, path = entry.partition("=")
        if not path:
            raise ParseError(f"{entry}: expected CORNER=FILE")
        files[corner] = path
    return files


lines = [f"Views of {args.after_name} against {args.before_name}", ""]
faults = []
try:
    after_size, after_pins, after_layers = read_lef(args.after_lef)
    if args.before_def:
        before_size, before_pins = read_def(args.before_def)
        before_layers = after_layers
        after_pins = signal_pins(args.after_lef, after_pins)
        lines.append(f"signal pins and size against {args.before_def}; obstruction layers not compared")
    else:
        before_size, before_pins, before_layers = read_lef(args.before_lef)
    lines.append(f"abstract size {after_size[0]} x {after_size[1]} um, {args.before_name} {before_size[0]} x {before_size[1]} um")
    if before_size != after_size:
        faults.append("the abstract's size changed")
    missing = sorted(set(before_pins) - set(after_pins))
    added = sorted(set(after_pins) - set(before_pins))
    moved = sorted(name for name in set(before_pins) & set(after_pins) if before_pins[name] != after_pins[name])
    lines.append(f"abstract pins {len(after_pins)}, {len(missing)} gone, {len(added)} new, {len(moved)} with other shapes or direction")
    for kind, names in (("gone", missing), ("new", added), ("changed", moved)):
        if names:
            faults.append(f"pins {kind}: {' '.join(names[:10])}")
    lines.append(f"abstract obstruction layers {' '.join(after_layers)}")
    if before_layers != after_layers:
        faults.append(f"obstruction layers {' '.join(before_layers)} became {' '.join(after_layers)}")

    before_libs = corner_files(args.before_lib)
    after_libs = corner_files(args.after_lib)
    if sorted(before_libs) != sorted(after_libs):
        raise ParseError("the two releases give timing models for other corners")
    if not before_libs:
        lines.append("")
        lines.append("timing models not compared")
    lines.append("")
    lines.append(f"timing arcs that moved by more than {args.threshold_ps} ps in any table entry")
    lines.append("")
    rows = []
    for corner in sorted(before_libs):
        before = read_lib(before_libs[corner])
        after = read_lib(after_libs[corner])
        if sorted(before) != sorted(after):
            gone = sorted(set(before) - set(after))
            new = sorted(set(after) - set(before))
            faults.append(f"{corner}: arcs gone {gone[:3]}, arcs new {new[:3]}")
        moved_arcs = 0
        for key in sorted(set(before) & set(after)):
            if len(before[key]) != len(after[key]):
                faults.append(f"{corner}: table {key} changed its size")
                continue
            change = max((new - old for old, new in zip(before[key], after[key])), key=abs)
            if abs(change) > args.threshold_ps:
                moved_arcs += 1
                rows.append((corner, key[0], key[1], key[2], key[3], change))
        lines.append(f"{corner}: {len(after)} tables, {moved_arcs} moved")
    if rows:
        header = ("corner", "pin", "related pin", "timing type", "table", "largest change (ps)")
        table = [header] + [(row[0], row[1], row[2], row[3], row[4], f"{row[5]:+.2f}") for row in rows]
        widths = [max(len(row[column]) for row in table) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines += ["", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table[1:]]
        lines.append(rule)
except (OSError, ParseError, AttributeError, ValueError) as error:
    faults.append(f"could not compare: {error}")

lines.append("")
lines += [f"FAULT {fault}" for fault in faults]
lines.append(f"view comparison: {'failed' if faults else 'size, pins and layers unchanged'}")
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
