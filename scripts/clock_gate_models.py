#!/usr/bin/env python3

import argparse
import re
import sys

# The layout resizes the clock gates to stronger ones, which share the pins and behaviour of the
# gate that the RTL instantiates. Each size used in a netlist gets a module around that gate's
# simulation model.
MODEL = "ICGx1_ASAP7_75t_R"
PINS = ("GCLK", "ENA", "SE", "CLK")


def main():
    parser = argparse.ArgumentParser(description="Simulation modules for the clock-gate sizes of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        sizes = sorted(set(re.findall(r"^\s*(ICG\w+)\s", netlist.read(), re.M)) - {MODEL})

    lines = []
    for size in sizes:
        lines += [
            f"module {size} (",
            "  output logic GCLK,",
            "  input  logic ENA,",
            "  input  logic SE,",
            "  input  logic CLK",
            ");",
            "",
            f"  {MODEL} gate ({', '.join(f'.{pin}({pin})' for pin in PINS)});",
            "",
            "endmodule",
            "",
        ]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"clock gate models: {len(sizes)} sizes besides {MODEL}: {' '.join(sizes) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
