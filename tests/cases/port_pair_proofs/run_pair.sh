#!/bin/bash
# Proof of one module of the release 1.3 RTL against a patched copy, on a pair top
# usage: run_pair.sh NAME PAIR_TOP MODULE PATCH proved|failed OUT_DIR [PARAMETER=VALUE]

set -u
name=$1
pair=$2
module=$3
patch=$4
expect=$5
out=$6
parameter=${7:-}
here=$(dirname "$(readlink -f "$0")")
rtl=$(readlink -f build/cpl_order/rtl)
wall=${PROOF_WALL_S:-600}

# read the 1.3 copy that make cpl_order-sources writes
if [ ! -f "$rtl/$module.sv" ]; then
  echo "proof $name: FAIL, $rtl/$module.sv is missing, run make cpl_order-sources"
  exit 1
fi

# patch a copy of the module and rename it
rm -rf "$out"
mkdir -p "$out/tree/rtl"
out=$(readlink -f "$out")
cp "$rtl"/*.sv "$out/tree/rtl/"
echo "proof $name: $module against $(basename "$patch") on $pair"
if ! patch -s -d "$out/tree" -p1 -i "$(readlink -f "$patch")"; then
  echo "proof $name: FAIL, the patch does not apply to $rtl"
  exit 1
fi
sed "s/^module $module\b/module ${module}_mutant/" "$out/tree/rtl/$module.sv" > "$out/mutant.sv"
if cmp -s "$rtl/$module.sv" "$out/tree/rtl/$module.sv"; then
  echo "proof $name: FAIL, the patch changes nothing in $module"
  exit 1
fi

# every module that the pair top uses, from the unchanged copy
sources="$rtl/tsf_pkg.sv"
for used in tsf_reset_sync tsf_sync tsf_init_ctrl tsf_fill_port tsf_clock_gate; do
  sources="$sources $rtl/$used.sv"
done
chparam=""
if [ -n "$parameter" ]; then
  chparam="chparam -set ${parameter%%=*} ${parameter#*=} $pair"
fi

cat > "$out/pair.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
plugin -i slang
read_slang --ignore-assertions --top tsf_reset_sync --top tsf_sync --top tsf_init_ctrl --top tsf_fill_port --top ${module}_mutant $sources $here/../mutant_proofs/cells.sv $out/mutant.sv
read_verilog -formal -sv $here/$pair.sv
$chparam
prep -top $pair

[files]
SBY

# prove, or find the counterexample
start=$(date +%s)
timeout "$wall" sby -f -d "$out/sby" "$out/pair.sby" > "$out/sby.log" 2>&1
seconds=$(( $(date +%s) - start ))
if grep -q "DONE (PASS" "$out/sby.log"; then
  result=proved
elif grep -q "DONE (FAIL" "$out/sby.log"; then
  result=failed
  grep -m1 "Assert failed\|failed assertion" "$out/sby.log"
else
  result=undecided
fi
echo "proof $name: $result after $seconds s"
if [ "$result" = "$expect" ]; then
  echo "proof $name: PASS"
  exit 0
fi
echo "proof $name: FAIL, expected $expect (log in $out/sby.log)"
exit 1
