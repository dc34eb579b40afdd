#!/usr/bin/env python3
# Miter of rtl/ against rtl/ with a patch

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
SUFFIX = "_mutant"
MACRO = "fakeram7_256x34"
PINS = ["clk", "ce_in", "we_in", "addr_in", "wd_in", "rd_out"]


def log(text):
    print(f"make_miter: {text}", flush=True)


def copy_mutant(rtl, patch, out):
    tree = out / "mutant_tree"
    shutil.rmtree(tree, ignore_errors=True)
    (tree / "rtl").parent.mkdir(parents=True, exist_ok=True)
    shutil.copytree(rtl, tree / "rtl")
    if patch:
        result = subprocess.run(["patch", "-s", "-d", str(tree), "-p1", "-i", str(patch)])
        if result.returncode != 0:
            sys.exit(f"make_miter: FAIL, {patch} does not apply to {rtl}")
    sources = sorted((tree / "rtl").glob("*.sv"))
    names = set()
    for source in sources:
        names.update(re.findall(r"^\s*module\s+(\w+)", source.read_text(), re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")
    renamed = out / "mutant"
    shutil.rmtree(renamed, ignore_errors=True)
    renamed.mkdir()
    for source in sources:
        (renamed / source.name).write_text(pattern.sub(lambda m: m.group(1) + SUFFIX, source.read_text()))
    return renamed


def rtl_files(folder):
    files = sorted(folder.glob("*.sv"))
    return [f for f in files if f.name == "tsf_pkg.sv"] + [f for f in files if f.name != "tsf_pkg.sv"]


# join each macro of the unchanged top with its twin of the mutated top
def pair_macros(text):
    cells = {}
    for match in re.finditer(r"^(\s*)cell \\" + MACRO + r" (\S+)\n(.*?)^\1end\n", text, re.M | re.S):
        connections = dict(re.findall(r"^\s*connect \\(\w+) (.*)$", match.group(3), re.M))
        cells[match.group(2)] = (match.span(), match.group(1), connections)
    pairs = []
    for name in cells:
        if name.startswith("\\golden."):
            twin = "\\mutant." + name[len("\\golden."):]
            if twin not in cells:
                sys.exit(f"make_miter: FAIL, {name} has no twin")
            pairs.append((name, twin))
    if len(pairs) * 2 != len(cells):
        sys.exit(f"make_miter: FAIL, {len(cells)} macros do not form pairs")
    edits = []
    for name, twin in pairs:
        span, indent, golden = cells[name]
        mutant = cells[twin][2]
        lines = [f"{indent}cell \\macro_pair {name}\n"]
        for prefix, connections in (("a", golden), ("b", mutant)):
            for pin in PINS:
                lines.append(f"{indent}  connect \\{prefix}_{pin} {connections[pin]}\n")
        lines.append(f"{indent}end\n")
        edits.append((span, "".join(lines)))
        edits.append((cells[twin][0], ""))
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, len(pairs)


# start both tops in the same state
# After the clocks are turned into logic, every state bit is a flop of the step clock. A state
# flop and its twin in the other top both show one shared free value in the first step and their
# own values after that, so both tops power up alike in any state without an assumption, and
# their own flops, which start at zero, can be matched by induction. Twins are found by name: the
# sample of a register of one top carries the register's name. The edge detectors start high,
# so no rising edge is seen in the first step, and the samples of the D inputs are never used
# then.
LEFT_FILE = "start_free.txt"


def share_start(text):
    cells = []
    for match in re.finditer(r"^  cell \$(ff|anyinit) (\S+)\n(.*?)^  end\n", text, re.M | re.S):
        q = re.search(r"^\s*connect \\Q (.+)$", match.group(3), re.M)
        width = int(re.search(r"^\s*parameter \\WIDTH (\d+)$", match.group(3), re.M).group(1))
        cells.append((match.span(), match.group(3), q.group(1).strip() if q else None, width))

    def key(q):
        q = re.sub(r"\$\d+((?: \[[0-9:]+\])?)$", r"\1", q)
        q = re.sub(r"^\$auto\$clk2fflogic\.cc:\d+:", "", q)
        return q

    # a sample that holds a register's own value feeds the hold input of its output select
    holds = set()
    for match in re.finditer(r"^  cell \$mux \$auto\$clk2fflogic\.cc:\d+:mux\S*\n(.*?)^  end\n", text, re.M | re.S):
        hold = re.search(r"^\s*connect \\A (.+)$", match.group(1), re.M)
        if hold:
            holds.add(hold.group(1).strip())

    by_key = {}
    for index, cell in enumerate(cells):
        if cell[2] and (cell[2] in holds or "sample_data" not in cell[2]):
            by_key.setdefault(key(cell[2]), []).append(index)

    edges = 0
    pairs = []
    for name, indexes in by_key.items():
        if name.startswith("sample_control_edge$"):
            edges += len(indexes)
        if "golden." not in name or len(indexes) != 1:
            continue
        twin = name.replace("golden.", "mutant.")
        if "u_macro.a_rd_out" in name:
            twin = name.replace("u_macro.a_rd_out", "u_macro.b_rd_out")
        if len(by_key.get(twin, [])) == 1 and cells[by_key[twin][0]][3] == cells[indexes[0]][3]:
            pairs.append((indexes[0], by_key[twin][0]))

    wires = []
    added = []
    edits = []
    for number, pair in enumerate(pairs):
        width = cells[pair[0]][3]
        power_up = f"\\start_value_{number}"
        wires.append(f"  wire width {width} {power_up}\n")
        added.append(f"  cell $anyseq \\start_free_{number}\n"
                     f"    parameter \\WIDTH {width}\n"
                     f"    connect \\Y {power_up}\n"
                     f"  end\n")
        for side, index in zip(("golden", "mutant"), pair):
            span, body, q, _ = cells[index]
            own = f"\\start_{side}_{number}"
            wires.append(f"  attribute \\init {width}'{'0' * width}\n  wire width {width} {own}\n")
            body = body.replace(f"connect \\Q {q}\n", f"connect \\Q {own}\n")
            header = text[span[0]:span[0] + text[span[0]:].index("\n") + 1]
            edits.append((span, header.replace("$anyinit", "$ff") + body + "  end\n"))
            added.append(f"  cell $mux \\start_select_{side}_{number}\n"
                         f"    parameter \\WIDTH {width}\n"
                         f"    connect \\A {own}\n"
                         f"    connect \\B {power_up}\n"
                         f"    connect \\S \\start_first\n"
                         f"    connect \\Y {q}\n"
                         f"  end\n")
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    # mark the edge detectors and zero the unused first samples of the D inputs
    text = re.sub(r"^(  wire (?:width \d+ )?(\$auto\$clk2fflogic\.cc:\d+:sample_control_edge\S+))$",
                  lambda m: f"  attribute \\init 1'1\n{m.group(1)}", text, flags=re.M)
    inputs = {cell[2] for cell in cells
              if cell[2] and "sample_data" in cell[2] and cell[2] not in holds and ("golden." in cell[2] or "mutant." in cell[2])}

    def zero(match):
        width = int(match.group(1) or 1)
        if match.group(2) in inputs:
            return f"  attribute \\init {width}'{'0' * width}\n{match.group(0)}"
        return match.group(0)

    text = re.sub(r"^  wire (?:width (\d+) )?(\$auto\$clk2fflogic\.cc:\d+:sample_data\S+)$", zero, text, flags=re.M)
    first = ("  attribute \\init 1'1\n"
             "  wire \\start_first\n"
             "  cell $ff \\start_first_flop\n"
             "    parameter \\WIDTH 1\n"
             "    connect \\D 1'0\n"
             "    connect \\Q \\start_first\n"
             "  end\n")
    at = text.index("module \\miter\n") + len("module \\miter\n")
    text = text[:at] + "".join(wires) + first + text[at:]
    at = text.index("\nend\n", at) + 1
    text = text[:at] + "".join(added) + text[at:]
    unpaired = sorted(name for name, indexes in by_key.items() if "golden." in name)
    paired = {key(cells[golden][2]) for golden, _ in pairs}
    with open(LEFT_FILE, "w") as handle:
        handle.writelines(name + "\n" for name in unpaired if name not in paired)
    states = sum(1 for cell in cells if cell[2])
    return text, len(pairs), states, edges


def yosys(script, out, name):
    path = out / f"{name}.ys"
    path.write_text(script)
    with open(out / f"{name}.log", "w") as handle:
        result = subprocess.run(["yosys", "-q", "-l", str(out / f"{name}.log"), "-s", str(path)],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"make_miter: FAIL, yosys stopped in {name}, see {out / (name + '.log')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=pathlib.Path)
    parser.add_argument("--patch", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--mbist-mode", choices=["0", "1"], help="hold mbist_mode at this value, else either")
    parser.add_argument("--valid-data", action="store_true", help="compare data outputs only while their valid is high")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    rtl = args.rtl.resolve()
    log(f"{rtl} against {args.patch or 'itself'}, in {out}")

    # hold a static mode pin if asked
    harness = (HERE / "miter.v").read_text()
    if args.mbist_mode:
        harness = harness.replace("(* anyconst *) reg mbist_mode;", f"wire mbist_mode = 1'b{args.mbist_mode};")
        log(f"mbist_mode held at {args.mbist_mode}")
    if args.valid_data:
        harness = "`define VALID_DATA\n" + harness
        log("data outputs compared only while their valid is high")
    (out / "miter.v").write_text(harness)

    # read both tops and flatten them
    mutant = copy_mutant(rtl, args.patch.resolve() if args.patch else None, out)
    golden = rtl_files(rtl)
    sources = golden + [f for f in rtl_files(mutant) if f.name != "tsf_pkg.sv"] + [HERE / "cells.sv"]
    yosys("\n".join([
        "read_slang --ignore-assertions --empty-blackboxes --top tsf --top tsf" + SUFFIX + " " + " ".join(map(str, sources)),
        f"read_verilog -formal -sv {out / 'miter.v'}",
        "hierarchy -top miter",
        "proc",
        "flatten",
        "setundef -zero",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        f"write_rtlil {out / 'flat.il'}",
    ]) + "\n", out, "flatten")

    # share the macros
    text, count = pair_macros((out / "flat.il").read_text())
    log(f"{count} macros shared by both tops")
    (out / "paired.il").write_text(text)

    yosys("\n".join([
        f"read_rtlil {out / 'paired.il'}",
        f"read_verilog -formal {HERE / 'macro_pair.v'}",
        "hierarchy -top miter",
        "proc",
        "flatten",
        "opt_clean",
        "clk2fflogic",
        "opt_clean",
        f"write_rtlil {out / 'clocked.il'}",
    ]) + "\n", out, "pair")

    # power both tops up alike
    global LEFT_FILE
    LEFT_FILE = out / "start_free.txt"
    text, pairs, states, edges = share_start((out / "clocked.il").read_text())
    (out / "shared.il").write_text(text)
    log(f"{pairs} pairs of state flops start alike, of {states}; {edges} edge detectors")

    yosys("\n".join([
        f"read_rtlil {out / 'shared.il'}",
        "hierarchy -top miter",
        "formalff -setundef -clk2ff -ff2anyinit",
        "setundef -undriven -anyseq",
        "opt -fast",
        "techmap",
        "opt -fast",
        "simplemap",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        f"write_aiger -I -B -zinit -vmap {out / 'miter.aim'} {out / 'miter.aig'}",
    ]) + "\n", out, "aiger")
    log(f"wrote {out / 'miter.aig'}")


if __name__ == "__main__":
    main()
