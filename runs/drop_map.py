#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_map.py : drop map table from sign-off's IR voltages
# ----------------------------------------------------------------------------
"""Print the worst static drop in each bin of the die as an RST grid table.

Reads NET.voltage.csv of the sign-off ir check (instance, terminal, layer,
x, y, voltage) and bins the instance pins into columns x rows over the die.
For VDD the drop is the supply less the pin voltage, for VSS the voltage.
"""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ground", action="store_true")
    parser.add_argument("--width", type=float, default=240.570)
    parser.add_argument("--height", type=float, default=160.380)
    parser.add_argument("--columns", type=int, default=8)
    parser.add_argument("--rows", type=int, default=5)
    args = parser.parse_args()

    worst = [[None] * args.columns for _ in range(args.rows)]
    pins = 0
    with open(args.csv, newline="") as handle:
        for record in csv.DictReader(handle):
            try:
                x = float(record["X location"])
                y = float(record["Y location"])
                volts = float(record["Voltage"])
            except (KeyError, ValueError):
                sys.exit(f"unparsed line in {args.csv}: {record}")
            drop = volts if args.ground else args.supply - volts
            column = min(int(x / args.width * args.columns), args.columns - 1)
            row = min(int(y / args.height * args.rows), args.rows - 1)
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
            pins += 1
    if pins == 0:
        sys.exit(f"no pins in {args.csv}")

    cell = 8
    border = "+" + "+".join(["-" * (cell + 2)] * (args.columns + 1)) + "+"
    header = "+" + "+".join(["=" * (cell + 2)] * (args.columns + 1)) + "+"
    step = args.width / args.columns
    print(border)
    print("| " + " | ".join(["y \\ x".ljust(cell)] +
                            [f"{column * step:.0f}".ljust(cell) for column in range(args.columns)]) + " |")
    print(header)
    for row in reversed(range(args.rows)):
        values = ["-" if value is None else f"{value * 1000:.2f}" for value in worst[row]]
        label = f"{row * args.height / args.rows:.0f}"
        print("| " + " | ".join([label.ljust(cell)] + [value.ljust(cell) for value in values]) + " |")
        print(border)


if __name__ == "__main__":
    main()
