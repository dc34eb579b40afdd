#!/bin/bash
# Self-check of the ECO patch on bad inputs

set -uo pipefail
root_dir=$(cd "$(dirname "$0")/../.." && pwd)
script=$root_dir/flow/eco/patch_netlist.py
work_dir=${1:-$root_dir/build/eco_patch_dev/bad_test}

fail() {
  echo "eco_bad_patch: FAIL: $*"
  exit 1
}

for tool in python3 z3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$script" ] || fail "$script is missing"
rm -rf "$work_dir"
mkdir -p "$work_dir" || fail "cannot create $work_dir"

# write a small 1.0 netlist with scan flops and a buffered copy
cat > "$work_dir/small_10.v" << 'EOF'
module small (clk_core, scan_en, scan_in, a, b, c, y, scan_out);
  input clk_core;
  input scan_en;
  input scan_in;
  input a;
  input b;
  input c;
  output y;
  output scan_out;
  wire n1, n1_copy, n3, n4, q0, q1;
  AND2x2_ASAP7_75t_R _101_ (.A(a), .B(b), .Y(n1));
  BUFx2_ASAP7_75t_R net7 (.A(n1), .Y(n1_copy));
  XOR2x2_ASAP7_75t_R _102_ (.A(q0), .B(c), .Y(n3));
  AND2x2_ASAP7_75t_R _103_ (.A(n3), .B(a), .Y(n4));
  SDFHx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clk_core), .D(n1_copy), .SE(scan_en), .SI(scan_in), .QN(q0));
  SDFHx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk_core), .D(n4), .SE(scan_en), .SI(q0), .QN(q1));
  INVx1_ASAP7_75t_R _104_ (.A(q1), .Y(y));
  BUFx2_ASAP7_75t_R _105_ (.A(q1), .Y(scan_out));
endmodule
EOF

# write the 1.1 netlist: one new register and one changed register
cat > "$work_dir/small_11.v" << 'EOF'
module small (clk_core, scan_en, scan_in, a, b, c, y, scan_out);
  input clk_core;
  input scan_en;
  input scan_in;
  input a;
  input b;
  input c;
  output y;
  output scan_out;
  wire _1_, _2_, _3_, _4_, _5_, _6_, _7_, q0, q1, q2;
  AND2x2_ASAP7_75t_R _201_ (.A(b), .B(a), .Y(_1_));
  DFFHQNx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clk_core), .D(_1_), .QN(q0));
  XNOR2x2_ASAP7_75t_R _202_ (.A(q0), .B(c), .Y(_2_));
  INVx1_ASAP7_75t_R _203_ (.A(_2_), .Y(_3_));
  INVx1_ASAP7_75t_R _204_ (.A(q2), .Y(_5_));
  OR2x2_ASAP7_75t_R _205_ (.A(_3_), .B(_5_), .Y(_4_));
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk_core), .D(_4_), .QN(q1));
  NAND2x1_ASAP7_75t_R _206_ (.A(a), .B(b), .Y(_6_));
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_  (.CLK(clk_core), .D(_6_), .QN(q2));
  INVx1_ASAP7_75t_R _207_ (.A(q1), .Y(y));
  TIELOx1_ASAP7_75t_R _208_ (.L(_7_));
  BUFx2_ASAP7_75t_R _209_ (.A(_7_), .Y(scan_out));
endmodule
EOF

# make the good patch and check it again from its file
echo "eco_bad_patch: computing the patch of the small design"
python3 "$script" "$work_dir/small_10.v" "$work_dir/small_11.v" "$work_dir/good" > "$work_dir/good.log" 2>&1 \
  || { cat "$work_dir/good.log"; fail "the good small design does not pass"; }
grep -q "^eco_reuse {_3_} {{n3}}" "$work_dir/good/patch.tcl" || fail "the good patch does not reuse n3"
grep -q "^eco_remove {_103_}" "$work_dir/good/patch.tcl" || fail "the good patch does not remove _103_"
python3 "$script" --check-patch "$work_dir/good/patch.tcl" "$work_dir/small_10.v" "$work_dir/small_11.v" \
  > "$work_dir/good_check.log" 2>&1 \
  || { cat "$work_dir/good_check.log"; fail "the good patch does not pass its check"; }
echo "eco_bad_patch: the good patch passes"

# name an unequal 1.0 net in the reuse table and in the cell that uses it
sed 's/{n3}/{n1_copy}/g' "$work_dir/good/patch.tcl" > "$work_dir/bad_reuse.tcl"
cmp -s "$work_dir/good/patch.tcl" "$work_dir/bad_reuse.tcl" && fail "the reuse of n3 was not edited"
echo "eco_bad_patch: checking a patch that reuses n1_copy for n3"
python3 "$script" --check-patch "$work_dir/bad_reuse.tcl" "$work_dir/small_10.v" "$work_dir/small_11.v" \
  > "$work_dir/bad_reuse.log" 2>&1
status=$?
[ $status -eq 1 ] || { cat "$work_dir/bad_reuse.log"; fail "exit status $status on the bad reuse, not 1"; }
grep -q "self-check failed" "$work_dir/bad_reuse.log" || fail "the bad reuse did not fail in the self-check"
grep -q "reuse of _3_ names n1_copy, which is not equal" "$work_dir/bad_reuse.log" \
  || fail "the bad reuse entry was not reported"
echo "eco_bad_patch: the bad reuse fails the self-check as expected"

# swap the gate that drives an output port. The patch changes an output port only through a
# buffer of the start netlist's port chain, and y has none, so the tool must refuse it.
sed 's/INVx1_ASAP7_75t_R _207_/BUFx2_ASAP7_75t_R _207_/' "$work_dir/small_11.v" > "$work_dir/bad_11.v"
cmp -s "$work_dir/small_11.v" "$work_dir/bad_11.v" && fail "gate _207_ was not swapped"
echo "eco_bad_patch: computing a patch against a 1.1 netlist with a swapped output gate"
python3 "$script" "$work_dir/small_10.v" "$work_dir/bad_11.v" "$work_dir/bad" > "$work_dir/bad_gate.log" 2>&1
status=$?
[ $status -eq 1 ] || { cat "$work_dir/bad_gate.log"; fail "exit status $status on the swapped gate, not 1"; }
grep -q "not proved equal: output port y: the solver finds an input" "$work_dir/bad_gate.log" \
  || fail "the swapped gate was not found to change output port y"
grep -q "ERROR: output port y is not driven through a buffer in the start netlist" "$work_dir/bad_gate.log" \
  || fail "the swapped gate did not stop the patch"
[ -e "$work_dir/bad/patch.tcl" ] && fail "a patch was written although the self-check failed"
echo "eco_bad_patch: the swapped gate stops the patch as expected"

# count a register as changed whose next state differs only on a write of its own value to 0x05
start_case=$root_dir/tests/cases/eco_rare_write_start.v
new_case=$root_dir/tests/cases/eco_rare_write_new.v
[ -f "$start_case" ] && [ -f "$new_case" ] || fail "the rare-write case files are missing"
echo "eco_bad_patch: computing the patch of the rare-write case"
python3 "$script" "$start_case" "$new_case" "$work_dir/rare" > "$work_dir/rare.log" 2>&1 \
  || { cat "$work_dir/rare.log"; fail "the rare-write case does not pass"; }
grep -qF 'changed: \z_reg$_DFF_P_: the solver finds an input' "$work_dir/rare.log" \
  || { cat "$work_dir/rare.log"; fail "z_reg is not counted as changed"; }
grep -q "of 18 others 16 are equal by structure, 1 by proof, 0 by signature alone, 1 changed" "$work_dir/rare.log" \
  || { cat "$work_dir/rare.log"; fail "the rare-write case is not settled as 16 by structure, 1 by proof, 1 changed"; }
grep -qF 'eco_reconnect {z_reg$_DFF_P_} D ' "$work_dir/rare/patch.tcl" || fail "the patch does not reconnect z_reg"
python3 "$script" --check-patch "$work_dir/rare/patch.tcl" "$start_case" "$new_case" \
  > "$work_dir/rare_check.log" 2>&1 \
  || { cat "$work_dir/rare_check.log"; fail "the rare-write patch does not pass its check"; }
echo "eco_bad_patch: z_reg counts as changed, w_reg as equal by proof"

# judge the same pair by signatures alone, which must miss z_reg and fail the self-check
echo "eco_bad_patch: computing the rare-write patch by signatures alone"
python3 "$script" --signature-rule "$start_case" "$new_case" "$work_dir/rare_signature" \
  > "$work_dir/rare_signature.log" 2>&1
status=$?
[ $status -eq 1 ] || { cat "$work_dir/rare_signature.log"; fail "exit status $status by signatures alone, not 1"; }
grep -q "16 are equal by structure, 0 by proof, 2 by signature alone, 0 changed" "$work_dir/rare_signature.log" \
  || { cat "$work_dir/rare_signature.log"; fail "the signatures alone did not miss z_reg, so the case tests nothing"; }
grep -qF 'register \z_reg$_DFF_P_ is not proved equal to the new netlist' "$work_dir/rare_signature.log" \
  || fail "the self-check did not refuse the patch that misses z_reg"
[ -e "$work_dir/rare_signature/patch.tcl" ] && fail "a patch was written although the self-check failed"
echo "eco_bad_patch: signatures alone miss z_reg and the self-check refuses their patch as expected"

# drop the reconnection of z_reg from the good patch
grep -v '^eco_reconnect {z_reg' "$work_dir/rare/patch.tcl" > "$work_dir/rare_dropped.tcl"
cmp -s "$work_dir/rare/patch.tcl" "$work_dir/rare_dropped.tcl" && fail "the reconnection of z_reg was not dropped"
echo "eco_bad_patch: checking a rare-write patch without the reconnection of z_reg"
python3 "$script" --check-patch "$work_dir/rare_dropped.tcl" "$start_case" "$new_case" \
  > "$work_dir/rare_dropped.log" 2>&1
status=$?
[ $status -eq 1 ] || { cat "$work_dir/rare_dropped.log"; fail "exit status $status without the reconnection, not 1"; }
grep -qF 'register \z_reg$_DFF_P_ is not proved equal to the new netlist' "$work_dir/rare_dropped.log" \
  || { cat "$work_dir/rare_dropped.log"; fail "the dropped reconnection was not reported"; }
echo "eco_bad_patch: the dropped reconnection fails the self-check as expected"

# hold a proof undecided: the product registers of two array multipliers that add their rows in
# another order are equal, but the miter of a middle bit takes z3 about a second, far beyond a
# limit of 20 ms. The patch must stop with an error that names the pair and the limit, and must
# not count the register as changed.
hard_case=$root_dir/tests/cases/eco_hard_miter.py
[ -f "$hard_case" ] || fail "$hard_case is missing"
python3 "$hard_case" 7 "$work_dir/hard_start.v" "$work_dir/hard_new.v" || fail "the hard-miter netlists were not written"
echo "eco_bad_patch: computing the hard-miter patch with a limit of 20 ms a proof"
python3 "$script" --timeout-ms 20 "$work_dir/hard_start.v" "$work_dir/hard_new.v" "$work_dir/hard_short" \
  > "$work_dir/hard_short.log" 2>&1
status=$?
[ $status -eq 1 ] || { cat "$work_dir/hard_short.log"; fail "exit status $status on an undecided proof, not 1"; }
grep -qE "ERROR: proof undecided within the time limit of 20 ms: .*new net w[0-9]+ against start net w[0-9]+" \
  "$work_dir/hard_short.log" || { cat "$work_dir/hard_short.log"; fail "the undecided proof was not reported"; }
grep -q "changed" "$work_dir/hard_short.log" && { cat "$work_dir/hard_short.log"; fail "an undecided proof counted as a change"; }
[ -e "$work_dir/hard_short/patch.tcl" ] && fail "a patch was written although a proof was undecided"
echo "eco_bad_patch: the undecided proof stops the patch as expected"

# the same pair with the default limit: every proof is decided and every register is equal
echo "eco_bad_patch: computing the hard-miter patch with the default limit"
python3 "$script" "$work_dir/hard_start.v" "$work_dir/hard_new.v" "$work_dir/hard" > "$work_dir/hard.log" 2>&1 \
  || { cat "$work_dir/hard.log"; fail "the hard-miter case does not pass with the default limit"; }
grep -q "of 14 others 2 are equal by structure, 12 by proof, 0 by signature alone, 0 changed" "$work_dir/hard.log" \
  || { cat "$work_dir/hard.log"; fail "the hard-miter registers are not all equal by proof"; }
grep -q "every miter decided within" "$work_dir/hard.log" || fail "the hard-miter run does not report its proofs decided"
echo "eco_bad_patch: with the default limit the same registers are equal by proof"

# the self-check stops too: the empty patch, checked with 20 ms a proof
echo "eco_bad_patch: checking the hard-miter patch with a limit of 20 ms a proof"
python3 "$script" --timeout-ms 20 --check-patch "$work_dir/hard/patch.tcl" "$work_dir/hard_start.v" \
  "$work_dir/hard_new.v" > "$work_dir/hard_check_short.log" 2>&1
status=$?
[ $status -eq 1 ] || { cat "$work_dir/hard_check_short.log"; fail "exit status $status on an undecided self-check, not 1"; }
grep -q "ERROR: proof undecided within the time limit of 20 ms: .*self-check" "$work_dir/hard_check_short.log" \
  || { cat "$work_dir/hard_check_short.log"; fail "the undecided self-check proof was not reported"; }
echo "eco_bad_patch: the undecided self-check proof stops the check as expected"
echo "eco_bad_patch: PASS"
