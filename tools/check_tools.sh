#!/bin/bash
# Installed design tools

status=0
for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad yosys klayout; do
  if command -v "$tool" >/dev/null 2>&1; then
    echo "tools: $tool found at $(command -v "$tool")"
  else
    echo "tools: $tool is missing"
    status=1
  fi
done
exit $status
