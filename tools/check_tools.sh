#!/bin/bash
# Fails when a tool that the build calls is not on PATH, or the PDK is missing.
missing=0
for tool in make python3 tclsh verilator openroad klayout signoff gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
[ -d "$PDK_ROOT/ihp-sg13g2" ] || { echo "missing PDK: $PDK_ROOT/ihp-sg13g2"; missing=1; }
exit $missing
