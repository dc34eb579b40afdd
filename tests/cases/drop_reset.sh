#!/bin/bash
# RTL with one control register left without reset

set -euo pipefail
source_dir=$1
target_dir=$2

# copy the RTL and take the state register of the initialization control out of its reset
rm -rf "$target_dir"
mkdir -p "$target_dir"
cp "$source_dir"/*.sv "$target_dir"/
file="$target_dir/tsf_init_ctrl.sv"
before=$(wc -l < "$file")
sed -i '/if (!rst_n) begin/,/end else begin/{/^ *state *<= SWEEP;$/d}' "$file"
after=$(wc -l < "$file")
if [ $((before - after)) -ne 1 ]; then
  echo "drop_reset: expected to remove one line from $file, removed $((before - after))"
  exit 1
fi
echo "drop_reset: the state register of tsf_init_ctrl has no reset in $target_dir"
