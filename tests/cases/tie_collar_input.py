# Collar input tied to a constant

import collections
import re
import sys

netlist_in, netlist_out, collar, signal, value = sys.argv[1:6]
if value not in ("0", "1"):
    sys.exit(f"tie_collar_input: the constant must be 0 or 1, not {value}")

# map the signal to its bypass bit and macro pin, with the fold of the collar: {we, ce, addr}
SET_BITS = 8
address = re.fullmatch(r"addr\[(\d+)\]", signal)
if address and int(address.group(1)) < SET_BITS:
    bypass_bit, macro_pin, pin_bit = int(address.group(1)), "addr_in", int(address.group(1))
elif signal == "ce":
    bypass_bit, macro_pin, pin_bit = SET_BITS, "ce_in", 0
elif signal == "we":
    bypass_bit, macro_pin, pin_bit = SET_BITS + 1, "we_in", 0
else:
    sys.exit(f"tie_collar_input: the signal must be addr[0] to addr[{SET_BITS - 1}], ce or we, not {signal}")

# Output pins of the kit's cells and of the macro; every other pin is an input
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}

with open(netlist_in) as file:
    text = file.read()

# read every instance with its pin connections
instance_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", re.S | re.M)
pin_re = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
instances = {}
driver = {}
loads = collections.defaultdict(list)
for match in instance_re.finditer(text):
    cell, name, body = match.groups()
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {}
    for pin in pin_re.finditer(body, 0):
        nets = [net.strip() for net in pin.group(2).strip("{}").split(",") if net.strip()]
        pins[pin.group(1)] = nets
        for net in nets:
            if pin.group(1) in OUTPUTS:
                driver[net] = (name, pin.group(1))
            else:
                loads[net].append((name, pin.group(1)))
    instances[name] = (cell, pins, match.start(3), match.end(3))
print(f"tie_collar_input: {len(instances)} instances in {netlist_in}")


def instance(name):
    key = "\\" + name
    if key not in instances:
        sys.exit(f"tie_collar_input: {name} is not in {netlist_in}")
    return instances[key]


# collect the nets in the fan-in of a net, with their depth, up to the flops and macros
def fan_in(net, depth):
    seen = {}
    front = [(net, 0)]
    while front:
        current, level = front.pop()
        if current in seen and seen[current] <= level:
            continue
        seen[current] = level
        source = driver.get(current)
        if source is None or level == depth:
            continue
        cell, pins, _, _ = instances[source[0]]
        if cell.startswith("SDF") or cell.startswith("fakeram"):
            continue
        for pin, nets in pins.items():
            if pin != source[1]:
                front.extend((other, level + 1) for other in nets)
    return seen


# The collar input is the net that drives a gate of the bypass fold and also reaches the macro pin
_, macro_pins, _, _ = instance(f"{collar}.u_sram.u_macro")
bus = macro_pins[macro_pin]
macro_net = bus[len(bus) - 1 - pin_bit]
_, flop_pins, _, _ = instance(f"{collar}.bypass[{bypass_bit}]$_DFF_P_")
fold = fan_in(flop_pins["D"][0], 1)
macro_cone = fan_in(macro_net, 6)
candidates = sorted(net for net, level in fold.items() if level == 1 and net in macro_cone)
if len(candidates) != 1:
    sys.exit(f"tie_collar_input: {len(candidates)} nets feed both bypass[{bypass_bit}] and {macro_pin}"
             f" of {collar}, expected one: {' '.join(candidates)}")
net = candidates[0]
source = driver.get(net, ("a port", ""))
print(f"tie_collar_input: {signal} of {collar} is net {net}, driven by {source[0]} {source[1]}")

# tie every load pin of the net to the constant and leave its driver unloaded
edits = []
for name, pin in loads[net]:
    _, pins, start, end = instances[name]
    body = text[start:end]
    connection = re.compile(r"\.%s\(\s*%s\s*\)" % (pin, re.escape(net)))
    found = connection.search(body)
    if found is None:
        sys.exit(f"tie_collar_input: cannot rewrite pin {pin} of {name}")
    edits.append((start + found.start(), start + found.end(), f".{pin}(1'b{value})"))
    print(f"tie_collar_input:   {name} pin {pin} tied to {value}")
for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
with open(netlist_out, "w") as file:
    file.write(text)
print(f"tie_collar_input: {len(edits)} pins of net {net} tied to {value} in {netlist_out}")
