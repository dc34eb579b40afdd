#!/usr/bin/env python3
"""Copy a gate netlist, turning the named output ports of its top module into internal wires."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()
header = re.search(rf"\bmodule\s+{re.escape(arguments.top)}\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"remove_ports: no module {arguments.top} in {arguments.netlist}")
names = [name.strip() for name in header[1].split(",")]
kept = [name for name in names if name not in arguments.port]
if len(names) - len(kept) != len(arguments.port):
    sys.exit(f"remove_ports: {arguments.netlist} lacks some of the ports {arguments.port}")
body_start = header.end()
body_end = text.index("endmodule", body_start)
body = text[body_start:body_end]

# Turn each removed output declaration into a wire
for port in arguments.port:
    body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", body, flags=re.M)
    if count != 1:
        sys.exit(f"remove_ports: found {count} output declarations of {port}")

new_header = f"module {arguments.top}(" + ", ".join(kept) + ");"
open(arguments.output, "w").write(text[:header.start()] + new_header + body + text[body_end:])
print(f"remove_ports: {arguments.output} without {', '.join(arguments.port)}")
