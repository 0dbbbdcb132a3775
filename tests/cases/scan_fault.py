#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_fault.py : netlist copies with swapped or broken scan chains
# ----------------------------------------------------------------------------

import argparse
import re
import sys

chain_line = re.compile(r"^chain (\d+) \S+ (\d+) ([01])$")
flop_line = re.compile(r"^\s+(\d+) (\S+) [01]$")


def read_chains(path):
    chains = {}
    current = None
    with open(path) as listing:
        for line in listing:
            match = chain_line.match(line.rstrip("\n"))
            if match:
                current = int(match.group(1))
                chains[current] = {"shape": (int(match.group(2)), int(match.group(3))), "flops": []}
                continue
            match = flop_line.match(line.rstrip("\n"))
            if match and current is not None:
                chains[current]["flops"].append(match.group(2))
    return chains


def swap_outputs(text, first, second):
    names = ["scan_out[%d]" % first, "scan_out[%d]" % second]
    marks = ["@@scan_out_%d@@" % first, "@@scan_out_%d@@" % second]
    for name, mark in zip(names, marks):
        if text.count("(%s)" % name) != 1:
            raise SystemExit("%s has no single driver connection" % name)
        text = text.replace("(%s)" % name, "(%s)" % mark)
    text = text.replace("(%s)" % marks[0], "(%s)" % names[1])
    return text.replace("(%s)" % marks[1], "(%s)" % names[0])


def cut_chain(text, flop):
    start = text.find("\\%s " % flop)
    if start < 0:
        start = text.find(" %s (" % flop)
    if start < 0:
        raise SystemExit("flop %s not found" % flop)
    end = text.find(";", start)
    statement = text[start:end]
    cut, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", statement)
    if count != 1:
        raise SystemExit("flop %s has no single SI connection" % flop)
    return text[:start] + cut + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--swapped", required=True, help="output: two like chains swapped at scan_out")
    parser.add_argument("--broken", required=True, help="output: one chain tied low halfway")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    with open(arguments.netlist) as netlist:
        text = netlist.read()

    # Two chains of the same length and inversion differ only in their patterns.
    pair = None
    for first in sorted(chains):
        for second in sorted(chains):
            if first < second and chains[first]["shape"] == chains[second]["shape"]:
                pair = (first, second)
                break
        if pair:
            break
    if pair is None:
        raise SystemExit("no two chains of equal length")
    with open(arguments.swapped, "w") as swapped:
        swapped.write(swap_outputs(text, *pair))
    print("swapped scan_out[%d] and scan_out[%d]" % pair)

    chain = max(chains)
    flops = chains[chain]["flops"]
    middle = flops[len(flops) // 2]
    with open(arguments.broken, "w") as broken:
        broken.write(cut_chain(text, middle))
    print("chain %d tied low at position %d (%s)" % (chain, len(flops) // 2, middle))
    return 0


if __name__ == "__main__":
    sys.exit(main())
