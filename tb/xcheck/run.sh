#!/bin/bash
# Four-state run of the card with Icarus on a case's vectors: run.sh [OUTDIR] [CASE] [+plusargs]
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/verif/xcheck}
case_name=${2:-smoke}
shift $(( $# >= 2 ? 2 : $# ))
mkdir -p "$out"
out=$(cd "$out" && pwd)

rtl_files=${RTL_FILES:-$(ls rtl/*.v 2>/dev/null || true)}
sim_files=${SIM_FILES:-$(ls sim/ecp5/*.v 2>/dev/null || true)}
[ -n "$rtl_files" ] || { echo "xcheck: no RTL in rtl/" >&2; exit 1; }

# Vectors from the model
case_file=tests/cases/$case_name.json
[ -f "$case_file" ] || { echo "xcheck: no case $case_name" >&2; exit 1; }
vectors=$out/vectors/$case_name
rm -rf "$vectors"
PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model python3 -m djtmodel.vectors --case "$case_file" --out "$vectors"

# Yosys cell models, needed for a synthesized netlist only
cells=""
if [ -n "${ECP5_CELLS:-}" ]; then
    yosys_ecp5=$(yosys-config --datdir)/ecp5
    cells="-I$yosys_ecp5 $yosys_ecp5/cells_sim.v"
fi

iverilog -g2005 -o "$out/xcheck.vvp" -s tb_xcheck -Irtl \
    tb/xcheck/tb_xcheck.v $sim_files $rtl_files $cells \
    > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; echo "xcheck: build failed" >&2; exit 1; }

start=$(date +%s)
set +e
# The testbench has its own time-out in simulated time, this one catches a hang
timeout "${XCHECK_TIMEOUT:-1800}" vvp -n "$out/xcheck.vvp" +vec="$vectors" "$@" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
set -e
echo "xcheck: simulation took $(( $(date +%s) - start )) s"

# vvp can end without a verdict, for example on a missing module at elaboration
if ! grep -q '^xcheck passed$' "$out/sim.log"; then
    echo "xcheck: no passing verdict in $out/sim.log (status $status)" >&2
    status=1
fi
exit "$status"
