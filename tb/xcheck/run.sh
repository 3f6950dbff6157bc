#!/bin/bash
# Four-state run of the card after reset with Icarus: run.sh [OUTDIR]
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/verif/xcheck}
mkdir -p "$out"

rtl_files=${RTL_FILES:-$(ls rtl/*.v 2>/dev/null || true)}
sim_files=${SIM_FILES:-$(ls sim/ecp5/*.v 2>/dev/null || true)}
[ -n "$rtl_files" ] || { echo "xcheck: no RTL in rtl/" >&2; exit 1; }

# Yosys cell models, needed for a synthesized netlist only
cells=""
if [ -n "${ECP5_CELLS:-}" ]; then
    yosys_ecp5=$(yosys-config --datdir)/ecp5
    cells="-I$yosys_ecp5 $yosys_ecp5/cells_sim.v"
fi

iverilog -g2005 -o "$out/xcheck.vvp" -s tb_xcheck -Irtl \
    tb/xcheck/tb_xcheck.v $sim_files $rtl_files $cells \
    > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; echo "xcheck: build failed" >&2; exit 1; }

vvp -n "$out/xcheck.vvp" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
# vvp can end without a verdict, for example on a missing module at elaboration
grep -q ' samples, 0 with an unknown control output$' "$out/sim.log" || status=1
exit "$status"
