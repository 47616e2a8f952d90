#!/usr/bin/env python3
"""Power by part from the sign-off command's power/instances.tsv and report.json."""
import argparse
import json
import re
import sys

CLOCK_PREFIXES = ("clkbuf_", "clkload", "clock_", "macro_clock", "ck_")
FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC|DFFASRHQN)")
DELAY = re.compile(r"^(HB[1-4]x|BUFx2_.*_hold)")
PARTS = ("data macros", "register files", "clock network", "clock gates", "flops", "hold buffers", "logic")


def part_of(name, cell, macros):
    if cell in macros:
        return macros[cell]
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith(CLOCK_PREFIXES):
        return "clock network"
    if FLOP.match(cell):
        return "flops"
    if name.startswith("hold") or DELAY.match(cell):
        return "hold buffers"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--allowance", action="append", default=[], help="MACRO=mW added to each instance")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    macros = {"fakeram7_256x256": "data macros", "fakeregfile_64x64": "register files"}
    allowance = {}
    for item in args.allowance:
        cell, value = item.split("=")
        allowance[cell] = float(value)

    dynamic = dict.fromkeys(PARTS, 0.0)
    leakage = dict.fromkeys(PARTS, 0.0)
    counts = dict.fromkeys(PARTS, 0)
    added = dict.fromkeys(PARTS, 0.0)
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            print(f"FAIL: unexpected header in {args.instances}: {header}")
            return 1
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                print(f"FAIL: {args.instances} line {number} is unreadable")
                return 1
            name, cell = fields[0], fields[1]
            internal, switching, leak, total = (float(value) for value in fields[2:])
            if abs(internal + switching + leak - total) > 1e-9 + 1e-6 * abs(total):
                print(f"FAIL: {args.instances} line {number}: parts do not add up to the total")
                return 1
            part = part_of(name, cell, macros)
            dynamic[part] += (internal + switching) * 1e3
            leakage[part] += leak * 1e3
            counts[part] += 1
            added[part] += allowance.get(cell, 0.0)

    report = json.load(open(args.report))
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        print(f"FAIL: {args.report} holds no power_mw")
        return 1
    total = sum(dynamic.values()) + sum(leakage.values()) + sum(added.values())
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        print(f"FAIL: the parts add up to {total:.2f} mW, the command gives {figures['power_mw']:.2f} mW")
        return 1

    print(args.title)
    print(f"{'part':<16}{'instances':>10}{'dynamic mW':>12}{'leakage mW':>12}{'allowance mW':>14}{'total mW':>10}")
    for part in PARTS:
        print(f"{part:<16}{counts[part]:>10}{dynamic[part]:>12.2f}{leakage[part]:>12.2f}{added[part]:>14.2f}"
              f"{dynamic[part] + leakage[part] + added[part]:>10.2f}")
    print(f"{'all':<16}{sum(counts.values()):>10}{sum(dynamic.values()):>12.2f}{sum(leakage.values()):>12.2f}"
          f"{sum(added.values()):>14.2f}{total:>10.2f}")
    print(f"sign-off power_mw {figures['power_mw']:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
