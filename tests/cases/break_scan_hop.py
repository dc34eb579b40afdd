# Scan chain with one hop broken

import re
import sys

netlist_in, chain_file, netlist_out = sys.argv[1:4]
chain = int(sys.argv[4]) if len(sys.argv) > 4 else 5
position = int(sys.argv[5]) if len(sys.argv) > 5 else 100

# find the flops of the chain
members = []
current = None
with open(chain_file) as file:
    for line in file:
        header = re.match(r"chain (\d+) ", line)
        if header:
            current = int(header.group(1))
        elif current == chain and line.startswith("  "):
            members.append(line.strip())
skipped, fed = members[position - 1], members[position]
print(f"break_scan_hop: chain {chain} has {len(members)} flops, bypassing flop {position} of them")

# find the SI connection of each flop
with open(netlist_in) as file:
    text = file.read()


def si_connection(name):
    escaped = re.escape("\\" + name) + r"\s+\("
    start = re.search(escaped, text)
    if start is None:
        sys.exit(f"break_scan_hop: {name} is not in {netlist_in}")
    end = text.index(");", start.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end(), end)
    if pin is None:
        sys.exit(f"break_scan_hop: {name} has no SI pin")
    return pin


skipped_pin = si_connection(skipped)
fed_pin = si_connection(fed)

# feed the next flop from the skipped one's scan input
text = text[: fed_pin.start(1)] + skipped_pin.group(1) + text[fed_pin.end(1):]
with open(netlist_out, "w") as file:
    file.write(text)
print(f"break_scan_hop: {fed} now takes SI from {skipped_pin.group(1)}, which bypasses {skipped}")
