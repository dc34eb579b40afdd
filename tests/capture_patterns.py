# Scan capture patterns

import argparse
import random
import re
import sys

# Width of the functional input vector that capture_tb.sv drives in the capture cycle
INPUT_BITS = 444


def read_chains(path):
    chains = {}
    current = None
    with open(path) as file:
        for line in file:
            header = re.match(r"chain (\d+) \S+ \S+ (\d+)", line)
            if header:
                current = int(header.group(1))
                chains[current] = []
            elif current is not None and line.startswith("  "):
                chains[current].append(line.strip())
    return [chains[index] for index in sorted(chains)]


# split a flop name into its register and bit, so u_init.sweep_set[3]$_SDFFE_PP0P_ is bit 3 of
# u_init.sweep_set and a scalar register is bit 0
def register_bit(flop):
    name = flop.split("$")[0]
    indexed = re.match(r"(.*)\[(\d+)\]$", name)
    if indexed:
        return indexed.group(1), int(indexed.group(2))
    return name, 0


def read_spec(path):
    common = []
    patterns = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "pattern" and len(words) == 3:
                patterns.append({"name": words[1], "seed": int(words[2]), "set": [], "expect": []})
            elif words[0] in ("set", "expect") and len(words) == 4 and words[2] == "=":
                rule = (re.compile(words[1]), int(words[3], 16), number)
                if words[0] == "set" and not patterns:
                    common.append(rule)
                elif patterns:
                    patterns[-1][words[0]].append(rule)
                else:
                    sys.exit(f"capture_patterns: {path}:{number}: expect before the first pattern")
            else:
                sys.exit(f"capture_patterns: {path}:{number}: cannot read: {line.strip()}")
    return common, patterns


# The flops hold QN, the complement of the register bit, and the testbench loads and reads QN
def write_patterns(args):
    chains = read_chains(args.chains)
    common, patterns = read_spec(args.spec)
    flops = [flop for chain in chains for flop in chain]
    print(f"capture_patterns: {len(patterns)} patterns for {len(chains)} chains of {len(flops)} flops")

    # write the deposit and sample tasks, one statement a flop
    with open(args.access, "w") as file:
        file.write(f"localparam int FLOPS = {len(flops)};\n\nbit flop_state [FLOPS];\n\n")
        file.write("task automatic deposit_flops();\n")
        for index, flop in enumerate(flops):
            file.write(f"  dut.\\{flop} .IQN = flop_state[{index}];\n")
        file.write("endtask\n\ntask automatic sample_flops();\n")
        for index, flop in enumerate(flops):
            file.write(f"  flop_state[{index}] = dut.\\{flop} .QN;\n")
        file.write("endtask\n")

    # fill each pattern at random, then apply the register values it sets
    with open(args.patterns, "w") as file:
        for pattern in patterns:
            generator = random.Random(pattern["seed"])
            inputs = "".join(generator.choice("01") for _ in range(INPUT_BITS))
            file.write(f"pattern {pattern['name']}\ninputs {inputs}\n")
            forced = 0
            for chain_index, chain in enumerate(chains):
                bits = []
                for flop in chain:
                    value = generator.getrandbits(1)
                    register, bit = register_bit(flop)
                    rules = [setting for expression, setting, _ in common + pattern["set"]
                             if expression.fullmatch(register)]
                    if rules:
                        value = (rules[-1] >> bit) & 1
                        forced += 1
                    bits.append(str(1 - value))
                file.write(f"chain {chain_index} {''.join(bits)}\n")
            for expression, _, number in common + pattern["set"]:
                if not any(expression.fullmatch(register_bit(flop)[0]) for flop in flops):
                    sys.exit(f"capture_patterns: {args.spec}:{number}: no register matches {expression.pattern}")
            print(f"capture_patterns: {pattern['name']}, seed {pattern['seed']}, {forced} flops set by rule")


# read a file of captured or loaded states, pattern by pattern
def read_states(path):
    states = {}
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words and words[0] == "pattern":
                current = words[1]
                states[current] = {}
            elif words and words[0] == "chain":
                states[current][int(words[1])] = words[2]
    return states


# check that each directed pattern captures the register values it was written for
def check_expected(args):
    chains = read_chains(args.chains)
    _, patterns = read_spec(args.spec)
    states = read_states(args.expected)
    failures = 0
    for pattern in patterns:
        if not pattern["expect"]:
            continue
        if pattern["name"] not in states:
            print(f"capture_patterns: FAIL, {args.expected} has no pattern {pattern['name']}")
            failures += 1
            continue
        captured = {}
        for chain_index, chain in enumerate(chains):
            bits = states[pattern["name"]][chain_index]
            for position, flop in enumerate(chain):
                register, bit = register_bit(flop)
                captured.setdefault(register, 0)
                captured[register] |= (1 - int(bits[position])) << bit
        for expression, value, number in pattern["expect"]:
            registers = sorted(name for name in captured if expression.fullmatch(name))
            wrong = [name for name in registers if captured[name] != value]
            if not registers:
                print(f"capture_patterns: FAIL, {args.spec}:{number}: no register matches {expression.pattern}")
                failures += 1
            elif wrong:
                failures += 1
                print(f"capture_patterns: FAIL, {pattern['name']}: {len(wrong)} of {len(registers)} registers "
                      f"do not capture {value:x}")
                for name in wrong[:4]:
                    print(f"capture_patterns:   {name} captures {captured[name]:x}")
            else:
                print(f"capture_patterns: {pattern['name']}: {len(registers)} registers capture {value:x} "
                      f"as the pattern intends")
    if failures:
        sys.exit(1)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
write = commands.add_parser("write")
write.add_argument("chains")
write.add_argument("spec")
write.add_argument("patterns")
write.add_argument("access")
check = commands.add_parser("check")
check.add_argument("chains")
check.add_argument("spec")
check.add_argument("expected")
args = parser.parse_args()
if args.command == "write":
    write_patterns(args)
else:
    check_expected(args)
