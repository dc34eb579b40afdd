#!/usr/bin/env python3
# Replay of a miter counterexample

import argparse
import pathlib
import re
import sys

PINS = ["clk_core", "step", "rst_core_n", "rst_ring_n", "clk_ring", "test_mode", "mbist_mode", "scan_en",
        "core_active", "snp_valid", "cpl_ready", "fill_valid", "fill_op", "inv_ready", "ack_valid",
        "ring_in_valid", "ring_in_first", "golden.rst_core", "golden.rst_ring"]
VALIDS = {"cpl_data": "cpl_valid", "fill_rsp_retry": "fill_rsp_valid", "fill_rsp_walk": "fill_rsp_valid",
          "inv_data": "inv_valid", "ring_out_first": "ring_out_valid", "ring_out_data": "ring_out_valid"}


def log(text):
    print(f"show_trace: {text}", flush=True)


def read_aiger(path):
    data = path.read_bytes()
    position = 0

    def line():
        nonlocal position
        end = data.index(b"\n", position)
        text = data[position:end].decode()
        position = end + 1
        return text

    header = line().split()
    if header[0] != "aig":
        sys.exit(f"show_trace: FAIL, {path} is no binary AIGER file")
    counts = [int(value) for value in header[1:]] + [0] * (9 - len(header) + 1)
    _, inputs, latches, outputs, ands, bad, constraints, justice, fairness = counts[:9]
    if justice or fairness:
        sys.exit("show_trace: FAIL, justice and fairness properties are not handled")
    latch_lines = [[int(value) for value in line().split()] for _ in range(latches)]
    output_lits = [int(line()) for _ in range(outputs)]
    bad_lits = [int(line()) for _ in range(bad)]
    constraint_lits = [int(line()) for _ in range(constraints)]

    # decode the delta-coded AND gates
    def number():
        nonlocal position
        value = 0
        shift = 0
        while True:
            byte = data[position]
            position += 1
            value |= (byte & 0x7F) << shift
            if byte < 0x80:
                return value
            shift += 7

    gates = []
    first = 2 * (inputs + latches + 1)
    for index in range(ands):
        lhs = first + 2 * index
        rhs0 = lhs - number()
        rhs1 = rhs0 - number()
        gates.append((lhs >> 1, rhs0, rhs1))
    return inputs, latch_lines, output_lits, bad_lits, constraint_lits, gates


def read_map(path):
    inputs = {}
    wires = {}
    for text in path.read_text().splitlines():
        fields = text.split(" ", 3)
        if fields[0] == "input":
            inputs[int(fields[1])] = (fields[3], int(fields[2]))
        elif fields[0] == "wire":
            wires.setdefault(fields[3], {}).setdefault(int(fields[2]), int(fields[1]))
    return inputs, wires


# read the values of the primary inputs in each frame
def read_cex(path, inputs):
    text = path.read_text()
    values = {}
    for frame_input, value in re.findall(r"\bpi(\d+@\d+)=([01])", text):
        number, frame = map(int, frame_input.split("@"))
        values[(frame, number)] = int(value)
    if not values:
        sys.exit(f"show_trace: FAIL, no input values in {path}")
    frames = max(frame for frame, _ in values) + 1
    return [[values.get((frame, number), 0) for number in range(inputs)] for frame in range(frames)]


def port_layout(miter):
    layout = []
    for name, high, low in re.findall(r"\.(\w+)\s*\(golden_out\[(\d+)(?::(\d+))?\]\)", miter.read_text()):
        high = int(high)
        low = int(low) if low else high
        layout.append((name, low, high))
    return layout


def simulate(inputs, latch_lines, bad_lits, constraint_lits, gates, stimulus, watch):
    latches = len(latch_lines)
    size = 1 + inputs + latches + len(gates)
    state = []
    for number, entry in enumerate(latch_lines):
        own = 2 * (1 + inputs + number)
        init = entry[1] if len(entry) > 1 else 0
        state.append(None if init == own else init)
    frames = []
    for frame, pattern in enumerate(stimulus):
        value = bytearray(size)
        value[1:1 + inputs] = bytes(pattern)
        for number, bit in enumerate(state):
            value[1 + inputs + number] = bit or 0

        def lit(x):
            return value[x >> 1] ^ (x & 1)

        for var, rhs0, rhs1 in gates:
            value[var] = (value[rhs0 >> 1] ^ (rhs0 & 1)) & (value[rhs1 >> 1] ^ (rhs1 & 1))
        frames.append({
            "bad": [number for number, x in enumerate(bad_lits) if lit(x)],
            "constraint": [number for number, x in enumerate(constraint_lits) if not lit(x)],
            "watch": {name: [lit(x) for x in bits] for name, bits in watch.items()},
        })
        state = [lit(entry[0]) for entry in latch_lines]
    return frames


def word(bits):
    return sum(bit << number for number, bit in enumerate(bits))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path, help="output folder of run_proof.sh")
    parser.add_argument("--signal", action="append", default=[], help="another wire to print, by its full name")
    args = parser.parse_args()
    folder = args.folder

    log(f"reading {folder / 'miter.aig'}")
    inputs, latch_lines, _, bad_lits, constraint_lits, gates = read_aiger(folder / "miter.aig")
    _, wires = read_map(folder / "miter.aim")
    stimulus = read_cex(folder / "cex.txt", inputs)
    layout = port_layout(folder / "miter.v")

    def bits(name):
        if name not in wires:
            return None
        return [wires[name].get(number, 0) for number in range(max(wires[name]) + 1)]

    watch = {}
    for name in PINS + args.signal + ["golden_out", "mutant_out"]:
        found = bits(name)
        if found is None:
            log(f"no wire {name} in the map")
        else:
            watch[name] = found

    # the conditions that a shared macro rests on
    macros = sorted({name[:-len(".a_clk")] for name in wires if name.endswith("u_macro.a_clk")})
    for macro in macros:
        for pin in ("clk", "ce_in", "we_in", "addr_in", "wd_in"):
            for side in "ab":
                found = bits(f"{macro}.{side}_{pin}")
                if found is not None:
                    watch[f"{macro}.{side}_{pin}"] = found

    log(f"replaying {len(stimulus)} frames of {len(gates)} gates")
    frames = simulate(inputs, latch_lines, bad_lits, constraint_lits, gates, stimulus, watch)

    print("frame " + " ".join(f"{name}" for name in PINS if name in watch))
    for number, frame in enumerate(frames):
        values = frame["watch"]
        shown = " ".join(f"{name}={word(values[name]):x}" for name in PINS + args.signal if name in values)
        print(f"{number:5d} {shown}")
        if frame["constraint"]:
            print(f"      constraints broken: {frame['constraint']}")
        if frame["bad"]:
            print(f"      properties hit: {frame['bad']}")

        # list the ports that differ
        golden = values["golden_out"]
        mutant = values["mutant_out"]
        for name, low, high in layout:
            left = word(golden[low:high + 1])
            right = word(mutant[low:high + 1])
            if left != right:
                note = ""
                if name in VALIDS:
                    valid = next(entry for entry in layout if entry[0] == VALIDS[name])
                    note = f", {VALIDS[name]} {word(golden[valid[1]:valid[2] + 1]):x} / {word(mutant[valid[1]:valid[2] + 1]):x}"
                print(f"      port {name} differs: golden {left:x}, mutant {right:x}, bits {left ^ right:x}{note}")

        # list the shared macros whose pins disagree
        for macro in macros:
            pins = {key.rsplit(".", 1)[1]: word(bits_) for key, bits_ in values.items() if key.startswith(macro + ".")}
            a_write = pins["a_ce_in"] and pins["a_we_in"]
            b_write = pins["b_ce_in"] and pins["b_we_in"]
            a_read = pins["a_ce_in"] and not pins["a_we_in"]
            b_read = pins["b_ce_in"] and not pins["b_we_in"]
            broken = []
            if pins["a_clk"] != pins["b_clk"]:
                broken.append("clocks differ")
            if a_write != b_write:
                broken.append(f"write {a_write:d} / {b_write:d}")
            if a_write and (pins["a_addr_in"] != pins["b_addr_in"] or pins["a_wd_in"] != pins["b_wd_in"]):
                broken.append("write address or data differ")
            if a_read and b_read and pins["a_addr_in"] != pins["b_addr_in"]:
                broken.append("read addresses differ")
            if broken or pins["a_ce_in"] != pins["b_ce_in"]:
                name = macro.replace("golden.", "").replace(".u_collar.u_sram.u_macro", "")
                print(f"      macro {name}: ce {pins['a_ce_in']} / {pins['b_ce_in']}, we {pins['a_we_in']} / "
                      f"{pins['b_we_in']}, addr {pins['a_addr_in']:x} / {pins['b_addr_in']:x}"
                      + (", " + ", ".join(broken) if broken else ""))

    last = frames[-1]
    if not last["bad"]:
        log("FAIL, the replay hits no property in the last frame")
        return 1
    log(f"properties {last['bad']} hit in frame {len(frames) - 1}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
