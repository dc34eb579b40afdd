#!/bin/bash
# Equivalence proof of one patch at the ports
# usage: run_proof.sh NAME PATCH|none equal|differ OUT_DIR [make_miter options]

set -u
name=$1
patch=$2
expect=$3
out=$4
shift 4
here=$(dirname "$(readlink -f "$0")")
wall=${PROOF_WALL_S:-900}

mkdir -p "$out"
out=$(readlink -f "$out")
start=$(date +%s)
echo "proof $name: building the miter in $out"
patch_option=()
if [ "$patch" != none ]; then patch_option=(--patch "$patch"); fi
if ! python3 "$here/make_miter.py" --rtl rtl "${patch_option[@]}" --out "$out" "$@" > "$out/make_miter.log" 2>&1; then
  tail -3 "$out/make_miter.log"
  echo "proof $name: FAIL, the miter could not be built"
  exit 1
fi
grep "start alike\|shared by\|held at\|valid is high" "$out/make_miter.log"

# merge the registers that match by induction, then prove what is left
# A difference is looked for by bounded model checking alone.
if [ "$expect" = equal ]; then
  commands="read_aiger $out/miter.aig; &get; &scorr -C 0; &put; print_stats; dprove -T $((wall / 2))"
else
  commands="read_aiger $out/miter.aig; bmc3 -F 200 -T $((wall / 2))"
fi
rm -f "$out/cex.txt"
commands="$commands; write_cex -n $out/cex.txt"
echo "proof $name: running abc, at most $wall s"
timeout "$wall" yosys-abc -c "$commands" > "$out/abc.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "lat =|asserted in frame|Networks are|UNSATISFIABLE|No output" "$out/abc.log" | sed 's/\x1b\[[0-9;]*m//g' | tail -4

if grep -q "asserted in frame\|NOT EQUIVALENT" "$out/abc.log"; then
  result=differ
elif [ $status -eq 0 ] && grep -q "Networks are equivalent" "$out/abc.log"; then
  result=equal
elif [ $status -eq 0 ] && grep -A1 "Running CEC" "$out/abc.log" | grep -q "UNSATISFIABLE"; then
  result=equal
else
  result=undecided
fi

echo "proof $name: $result after $seconds s"

# replay a counterexample to show the inputs and what differs
if [ "$result" = differ ]; then
  if [ -s "$out/cex.txt" ] && python3 "$here/show_trace.py" "$out" > "$out/trace.txt" 2>&1; then
    echo "proof $name: trace in $out/trace.txt"
    grep -E "^ *[0-9]+ |properties hit|port |macro " "$out/trace.txt" | tail -12
  else
    echo "proof $name: no trace of the counterexample, see $out/trace.txt"
  fi
fi
if [ "$result" = "$expect" ]; then
  echo "proof $name: PASS"
  exit 0
fi
echo "proof $name: FAIL, expected $expect (log in $out/abc.log)"
exit 1
