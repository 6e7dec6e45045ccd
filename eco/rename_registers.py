#!/usr/bin/env python3
# ============================================================================
# rename_registers.py : give synthesized registers the ECO's names
# ============================================================================

import re
import sys

source, target, *pairs = sys.argv[1:]
with open(source) as netlist:
    text = netlist.read()

for pair in pairs:
    old, new = pair.split(":")
    escaped = "\\" + old + " "
    found = len(re.findall(r"^\s*\w+ " + re.escape(escaped), text, re.M))
    if found != 1:
        sys.exit(f"rename_registers: {old} is instantiated {found} times in {source}, not once")
    text = re.sub(r"^(\s*\w+ )" + re.escape(escaped), lambda match: match.group(1) + new + " ", text, flags=re.M)
    print(f"rename_registers: {old} is now {new}")

with open(target, "w") as netlist:
    netlist.write(text)
