#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_layers_bad.py : patched DEF with faults the layer comparison must catch
# ----------------------------------------------------------------------------

import re
import sys

signal_m6 = re.compile(r"^(\s+NEW M6 \( )(-?\d+)( -?\d+ \) \( -?\d+ \* \)\s*)$")
strap_m8 = re.compile(r"^(\s+NEW M8 \d+ \+ SHAPE STRIPE \( )(-?\d+)( .*)$")
placed = re.compile(r"^(\s+- \S+ \S+ .*\+ PLACED \( )(-?\d+)( -?\d+ \) \S+ ;\s*)$")

source, target = sys.argv[1], sys.argv[2]
section = None
done = set()
with open(source) as original, open(target, "w") as bad:
    for line in original:
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = words[0]
        fault = None

        # One M6 wire of a signal net 10 nm longer at its west end
        if section == "NETS" and "m6" not in done:
            fault = signal_m6.match(line)
            if fault:
                done.add("m6")
                line = f"{fault.group(1)}{int(fault.group(2)) - 10}{fault.group(3)}"

        # One M8 strap 10 nm shorter at its west end
        elif section == "SPECIALNETS" and "m8" not in done:
            fault = strap_m8.match(line)
            if fault:
                done.add("m8")
                line = f"{fault.group(1)}{int(fault.group(2)) + 10}{fault.group(3)}\n"

        # One logic cell moved by a site
        elif section == "COMPONENTS" and "cell" not in done and "FILLER" not in line and "TAP" not in line:
            fault = placed.match(line)
            if fault:
                done.add("cell")
                line = f"{fault.group(1)}{int(fault.group(2)) + 54}{fault.group(3)}"
        bad.write(line)

if done != {"m6", "m8", "cell"}:
    sys.exit(f"faults not planted: {sorted({'m6', 'm8', 'cell'} - done)}")
