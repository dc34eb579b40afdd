# Scan chain view with two neighbouring flops swapped

import sys

chain_in, chain_out = sys.argv[1:3]
chain = sys.argv[3] if len(sys.argv) > 3 else "5"
position = int(sys.argv[4]) if len(sys.argv) > 4 else 100

with open(chain_in) as file:
    lines = file.read().splitlines()

# find the two flops in the chain
start = next(i for i, line in enumerate(lines) if line.startswith(f"chain {chain} "))
first, second = start + position, start + position + 1
a, b = lines[first].split(), lines[second].split()
if a[0] != str(position) or b[0] != str(position + 1):
    sys.exit(f"swap_chain_flops: chain {chain} has no flops {position} and {position + 1}")

# swap their names and keep positions and inversions
lines[first] = f"  {a[0]} {b[1]} {a[2]}"
lines[second] = f"  {b[0]} {a[1]} {b[2]}"
with open(chain_out, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"swap_chain_flops: swapped {a[1]} and {b[1]} at {position} and {position + 1} of chain {chain}")
