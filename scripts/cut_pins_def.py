#!/usr/bin/env python3
"""Cut the outline (die and rows), pins and macros of a routed DEF into a small DEF for sign-off's [frozen] table."""
import argparse
import re
import sys

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--note", required=True, help="first comment line: what the cut was taken from")
    parser.add_argument("--macros", default="fakeram|fakeregfile", help="masters of the components kept")
    args = parser.parse_args()

    kept = [f"# {args.note}", f"# Written by scripts/cut_pins_def.py; only the header, die, rows, macros and pins are kept."]
    found = set()
    in_pins = False
    in_components = False
    macros = []
    pin_count = None
    pins_seen = 0
    with open(args.source) as source:
        for line in source:
            text = line.rstrip("\n")
            word = text.split(" ", 1)[0]
            if in_pins:
                kept.append(text)
                if text.startswith("END PINS"):
                    in_pins = False
                    found.add("END PINS")
                elif text.lstrip().startswith("- "):
                    pins_seen += 1
                continue
            if in_components:
                if text.startswith("END COMPONENTS"):
                    in_components = False
                    found.add("END COMPONENTS")
                elif re.match(r"\s*- \S+ (" + args.macros + r")\S* ", text):
                    macros.append(text)
                continue
            if word == "COMPONENTS":
                in_components = True
                found.add("COMPONENTS")
            elif word in HEADER:
                kept.append(text)
                found.add(word)
            elif word == "PINS":
                match = re.match(r"PINS (\d+) ;", text)
                if not match:
                    print(f"FAIL: unreadable PINS line: {text}")
                    return 1
                pin_count = int(match.group(1))
                kept.append(text)
                in_pins = True
                found.add("PINS")

    missing = [name for name in HEADER + ("COMPONENTS", "END COMPONENTS", "PINS", "END PINS") if name not in found]
    if missing:
        print(f"FAIL: {args.source} has no {', '.join(missing)}")
        return 1
    if pins_seen != pin_count:
        print(f"FAIL: PINS says {pin_count}, the section holds {pins_seen}")
        return 1
    if not macros:
        print(f"FAIL: no component of {args.macros} in {args.source}")
        return 1
    at = next(index for index, line in enumerate(kept) if line.startswith("PINS "))
    kept[at:at] = [f"COMPONENTS {len(macros)} ;", *macros, "END COMPONENTS"]
    kept.append("END DESIGN")
    with open(args.output, "w") as output:
        output.write("\n".join(kept) + "\n")
    rows = sum(1 for line in kept if line.startswith("ROW "))
    print(f"{args.output}: outline with {rows} rows, {len(macros)} macros and {pin_count} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
