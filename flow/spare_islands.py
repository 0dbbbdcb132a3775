#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_islands.py : spare island sites from control register places
# ----------------------------------------------------------------------------
"""Chooses spare island sites so that every listed register lies within a
Manhattan reach of one, and gives dense islands more kits.

Input lines (microns): 'core X0 Y0 X1 Y1', 'blocked X0 Y0 X1 Y1' and
'register NAME X Y CLOCK'. Output lines: 'island INDEX X Y REGISTERS
CLOCK_COUNTS KITS', one per island, then 'reach WORST MEAN'.
"""

import argparse
import math
import sys


def read_places(path):
    core = None
    blocked = []
    registers = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "core":
                core = tuple(float(value) for value in fields[1:5])
            elif fields[0] == "blocked":
                blocked.append(tuple(float(value) for value in fields[1:5]))
            elif fields[0] == "register":
                registers.append((fields[1], float(fields[2]), float(fields[3]), fields[4]))
            else:
                sys.exit(f"spare_islands: unread line: {line.rstrip()}")
    if core is None or not registers:
        sys.exit("spare_islands: no core or no registers given")
    return core, blocked, registers


def candidate_sites(core, blocked, pitch, edge):
    x0, y0, x1, y1 = core
    sites = []
    y = y0 + edge
    while y <= y1 - edge:
        x = x0 + edge
        while x <= x1 - edge:
            if not any(bx0 - edge <= x <= bx1 + edge and by0 - edge <= y <= by1 + edge
                       for bx0, by0, bx1, by1 in blocked):
                sites.append((x, y))
            x += pitch
        y += pitch
    return sites


def cover(sites, registers, reach):
    """Greedy set cover: the site that reaches most uncovered registers first."""
    bin_size = reach
    bins = {}
    for index, (_, x, y, _) in enumerate(registers):
        bins.setdefault((int(x // bin_size), int(y // bin_size)), []).append(index)

    reached = []
    for x, y in sites:
        found = []
        bx, by = int(x // bin_size), int(y // bin_size)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in bins.get((bx + dx, by + dy), ()):
                    _, rx, ry, _ = registers[index]
                    if abs(rx - x) + abs(ry - y) <= reach:
                        found.append(index)
        reached.append(found)

    uncovered = set(range(len(registers)))
    chosen = []
    while uncovered:
        best = max(range(len(sites)), key=lambda site: sum(1 for index in reached[site] if index in uncovered))
        gain = [index for index in reached[best] if index in uncovered]
        if not gain:
            left = sorted(registers[index][0] for index in uncovered)[:5]
            sys.exit(f"spare_islands: {len(uncovered)} registers out of reach of every site, e.g. {left}")
        chosen.append(sites[best])
        uncovered.difference_update(gain)
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("places")
    parser.add_argument("islands")
    parser.add_argument("--reach", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--pitch", type=float, default=2.0, help="um between candidate sites")
    parser.add_argument("--edge", type=float, default=3.0, help="um kept from core edges and blocks")
    parser.add_argument("--per-kit", type=int, required=True, help="registers served by one kit")
    parser.add_argument("--max-kits", type=int, default=3)
    args = parser.parse_args()

    core, blocked, registers = read_places(args.places)
    sites = candidate_sites(core, blocked, args.pitch, args.edge)
    chosen = cover(sites, registers, args.reach)

    # Each register belongs to its nearest island, which gets a kit for every
    # per_kit registers it serves.
    served = [[] for _ in chosen]
    worst = 0.0
    total = 0.0
    for register in registers:
        _, x, y, _ = register
        distances = [abs(x - sx) + abs(y - sy) for sx, sy in chosen]
        nearest = min(range(len(chosen)), key=distances.__getitem__)
        served[nearest].append(register)
        worst = max(worst, distances[nearest])
        total += distances[nearest]

    with open(args.islands, "w") as handle:
        for index, ((x, y), members) in enumerate(zip(chosen, served)):
            clocks = {}
            for _, _, _, clock in members:
                clocks[clock] = clocks.get(clock, 0) + 1
            counts = ",".join(f"{clock}:{count}" for clock, count in sorted(clocks.items()))
            kits = min(args.max_kits, max(1, math.ceil(len(members) / args.per_kit)))
            handle.write(f"island {index} {x:.3f} {y:.3f} {len(members)} {counts or '-'} {kits}\n")
        handle.write(f"reach {worst:.2f} {total / len(registers):.2f}\n")
    kits = sum(min(args.max_kits, max(1, math.ceil(len(m) / args.per_kit))) for m in served)
    print(f"spare islands: {len(chosen)} islands, {kits} kits, worst reach {worst:.1f} um, "
          f"mean {total / len(registers):.1f} um, {len(registers)} registers")


if __name__ == "__main__":
    main()
