#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : shift simulation through every scan chain
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys

CHAINS = 16

chain_line = re.compile(r"^chain (\d+) (\S+) (\d+) ([01])$")
flop_line = re.compile(r"^\s+(\d+) (\S+) ([01])$")
result_line = re.compile(r"^SCAN chain (\d+) length (\d+) inverted ([01]) compared (\d+) "
                         r"mismatches (\d+) first (-?\d+)$")
scan_cell = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\S+)\s*\(")


class CheckError(Exception):
    pass


def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError("no chain list %s" % path)
    chains = {}
    current = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = chain_line.match(line)
            if match:
                index = int(match.group(1))
                if index in chains:
                    raise CheckError("chain %d listed twice" % index)
                current = {"clock": match.group(2), "length": int(match.group(3)),
                           "inverted": int(match.group(4)), "flops": []}
                chains[index] = current
                continue
            match = flop_line.match(line)
            if match and current is not None:
                if int(match.group(1)) != len(current["flops"]):
                    raise CheckError("%s line %d: position out of order" % (path, number))
                current["flops"].append(match.group(2))
                continue
            raise CheckError("%s line %d not understood: %s" % (path, number, line))

    if sorted(chains) != list(range(CHAINS)):
        raise CheckError("chain list holds chains %s, not 0 to %d" % (sorted(chains), CHAINS - 1))
    for index, chain in sorted(chains.items()):
        if len(chain["flops"]) != chain["length"]:
            raise CheckError("chain %d: length %d but %d flops listed"
                             % (index, chain["length"], len(chain["flops"])))
        # Each flop passes its QN on, so an odd chain inverts.
        if chain["inverted"] != chain["length"] % 2:
            raise CheckError("chain %d: inversion %d does not follow from length %d"
                             % (index, chain["inverted"], chain["length"]))
    return chains


def netlist_scan_flops(path):
    if not os.path.isfile(path):
        raise CheckError("no netlist %s" % path)
    flops = set()
    with open(path) as netlist:
        for line in netlist:
            match = scan_cell.match(line)
            if match:
                flops.add(match.group(2).lstrip("\\"))
    return flops


def simulate(arguments, chains):
    os.makedirs(arguments.out, exist_ok=True)
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as files:
        for path in arguments.sources + [arguments.netlist, arguments.bench]:
            if not os.path.isfile(path):
                raise CheckError("no source %s" % path)
            files.write(os.path.abspath(path) + "\n")

    plusargs = []
    for index, chain in sorted(chains.items()):
        plusargs.append("+length%d=%d" % (index, chain["length"]))
        plusargs.append("+inverted%d=%d" % (index, chain["inverted"]))
    command = shlex.split(arguments.simulator) + ["scan_shift_tb", "-f", file_list] + plusargs

    log_path = os.path.join(arguments.out, "simulation.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError("simulation ran past %d s, see %s" % (arguments.timeout, log_path))
        except OSError as error:
            raise CheckError("simulator did not start: %s" % error)
    if status != 0:
        raise CheckError("simulation exited with %d, see %s" % (status, log_path))
    with open(log_path) as log:
        return log.read().splitlines(), log_path


def judge(lines, log_path, chains):
    results = {}
    done = False
    for line in lines:
        if line.startswith("SCAN ERROR"):
            raise CheckError(line)
        if line.startswith("SCAN DONE"):
            done = True
        elif line.startswith("SCAN"):
            match = result_line.match(line)
            if not match:
                raise CheckError("unparsed result line: %s" % line)
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if not done or sorted(results) != list(range(CHAINS)):
        raise CheckError("simulation ended without a result for every chain, see %s" % log_path)

    failed = []
    for index, (length, inverted, compared, mismatches, first) in sorted(results.items()):
        chain = chains[index]
        if length != chain["length"] or inverted != chain["inverted"]:
            raise CheckError("chain %d ran with length %d, not %d" % (index, length, chain["length"]))
        print("chain %2d %-8s %5d flops  inverted %d  compared %5d  mismatches %5d"
              % (index, chain["clock"], length, inverted, compared, mismatches))
        if compared < length or mismatches > 0:
            failed.append("%d (first mismatch at shift %d)" % (index, first) if mismatches
                          else "%d (too few bits compared)" % index)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command; the top module follows it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("sources", nargs="+", help="cell and SRAM models")
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        listed = {name for chain in chains.values() for name in chain["flops"]}
        total = sum(chain["length"] for chain in chains.values())
        if len(listed) != total:
            raise CheckError("%d flops are listed in more than one chain" % (total - len(listed)))
        in_netlist = netlist_scan_flops(arguments.netlist)
        missing = sorted(listed - in_netlist)
        unchained = sorted(in_netlist - listed)
        if missing:
            raise CheckError("%d listed flops are no scan flops of the netlist, first %s"
                             % (len(missing), missing[0]))
        if unchained:
            raise CheckError("%d scan flops of the netlist are on no chain, first %s"
                             % (len(unchained), unchained[0]))
        lines, log_path = simulate(arguments, chains)
        failed = judge(lines, log_path, chains)
    except CheckError as error:
        print("FAIL scan_shift: %s" % error)
        return 1

    if failed:
        print("FAIL scan_shift: %d of %d chains wrong: %s" % (len(failed), CHAINS, ", ".join(failed)))
        return 1
    print("PASS scan_shift: %d chains, %d flops, every bit out as shifted in" % (CHAINS, total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
