#!/usr/bin/env python3
"""Frozen exceptions of a functional ECO"""

import re
import sys

# List the cells that the netlist patch removes, as TOML for the [frozen] table
if len(sys.argv) != 2:
    sys.exit("usage: frozen_except.py PATCH.tcl")
names = []
with open(sys.argv[1]) as patch:
    for line in patch:
        match = re.match(r"eco_remove \{(.+)\}\s*$", line)
        if match:
            names.append(match.group(1))
if not names:
    sys.exit("frozen_except: no removed cell in " + sys.argv[1])
print("# Written by flow/eco/frozen_except.py from the netlist patch: %d removed cells" % len(names))
print("except = [")
for first in range(0, len(names), 8):
    print("  " + ", ".join('"%s"' % name for name in names[first:first + 8]) + ",")
print("]")
