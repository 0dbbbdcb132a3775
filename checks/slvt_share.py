#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py : SLVT share of standard-cell instances in a netlist
# ----------------------------------------------------------------------------

import os
import re
import sys

LIMIT_PCT = 32.0

# instance lines of a flat structural netlist: CELL NAME (
instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
flavour = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def main():
    if len(sys.argv) != 2:
        print("usage: slvt_share.py NETLIST.v")
        return 2
    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    others = 0
    if not os.path.isfile(sys.argv[1]):
        print("FAIL slvt_share: no netlist %s" % sys.argv[1])
        return 1
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            kind = flavour.search(match.group(1))
            if kind:
                counts[kind.group(1)] += 1
            else:
                others += 1

    cells = sum(counts.values())
    if cells == 0:
        print("FAIL slvt_share: no standard cells found in %s" % sys.argv[1])
        return 1

    share = 100.0 * counts["SL"] / (cells + others)
    print("instances %d  SLVT %d  LVT %d  RVT %d  SRAM-Vt %d  other %d" %
          (cells + others, counts["SL"], counts["L"], counts["R"], counts["SRAM"], others))
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print("%s slvt_share %.2f%% (limit %.0f%%)" % (verdict, share, LIMIT_PCT))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
