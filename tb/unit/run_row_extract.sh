#!/bin/bash
# Primitive row extraction against its shift, in Icarus with the Yosys ECP5 cell models
set -euo pipefail
cd "$(dirname "$0")/../.."
out=$(realpath -m "${1:-build/unit}/tb_row_extract")
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5
[ -f "$cells/common_sim.vh" ] || { echo "row_extract: no ECP5 cell models in $cells" >&2; exit 1; }

iverilog -g2012 -DSYNTHESIS -I"$cells" -s tb_row_extract -o "$out/tb.vvp" \
    tb/unit/tb_row_extract.v rtl/row_extract.v "$cells/common_sim.vh"
vvp -n "$out/tb.vvp" | tee "$out/sim.log"
grep -q '^row_extract: [1-9][0-9]* passed, 0 failed$' "$out/sim.log"
