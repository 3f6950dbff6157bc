#!/bin/bash
# Unit testbenches in Verilator: run_all.sh BUILD_DIR [MODULE...]
# A MODULE selects the testbench that covers that RTL module. Each run must
# print "N passed, M failed" with N > 0 and M = 0 and exit 0.
set -u
cd "$(dirname "$0")/../.."
build=$(realpath -m "${1:-build/unit}")
shift || true

# testbench, generator, RTL modules it covers
table="
tb_tower_decode   gen_decode   tower_decode row_extract tower_table tower_recip
tb_window_summer  gen_summer   window_summer summer_lane window_count summer_mult
tb_scorer         gen_scorer   scorer tree_pipe bank_ctrl leaf_add
tb_overlap_rank   gen_rank     overlap_rank
tb_tx_frame       gen_txframe  tx_frame
tb_accept_path    gen_accept   accept_path accept_locate
tb_link_rx        -            link_rx lane_rx
tb_phy_smoke      -            clock_gen rx_phy tx_phy
tb_eye_scan       -            eye_scan rx_phy
tb_regbus         -            regbus core_regs clock_monitor sync_bit sync_reset
tb_ttc_frame      -            ttc_rx bx_frame
tb_payload_path   -            payload_path
tb_flash_spi      -            flash_spi
tb_fallback_top   gen_update   fallback_top
"

selected=""
while read -r bench generator modules; do
    [ -n "$bench" ] || continue
    if [ "$#" -eq 0 ]; then
        selected="$selected $bench"
        continue
    fi
    for want in "$@"; do
        for module in $modules; do
            [ "$module" = "$want" ] && selected="$selected $bench"
        done
    done
done <<< "$table"
[ -n "$selected" ] || { echo "run_all: no testbench covers: $*" >&2; exit 1; }

failures=0
total_pass=0
total_fail=0
for bench in $(echo $selected | tr ' ' '\n' | sort -u); do
    generator=$(awk -v b="$bench" '$1 == b {print $2}' <<< "$table")
    work="$build/$bench"
    rm -rf "$work"
    mkdir -p "$work"
    [ -f "tb/unit/$bench.v" ] || { echo "$bench: testbench file missing"; failures=$((failures + 1)); continue; }

    if [ "$generator" != "-" ]; then
        if ! python3 "tb/unit/$generator.py" --out "$work" > "$work/gen.log" 2>&1; then
            echo "$bench: generator failed"; tail -5 "$work/gen.log"; failures=$((failures + 1)); continue
        fi
    fi

    if ! verilator --binary --timing -j 2 -O2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style ${TB_DEFINES:-} \
            --top-module "$bench" -Irtl -Mdir "$work/obj" -o "$bench" \
            "tb/unit/$bench.v" rtl/*.v sim/ecp5/*.v > "$work/build.log" 2>&1; then
        echo "$bench: build failed"; grep -m5 '%Error' "$work/build.log"; failures=$((failures + 1)); continue
    fi

    (cd "$work" && timeout 900 "./obj/$bench" +verilator+quiet +vectors="$work" > "$work/sim.log" 2>&1)
    status=$?
    summary=$(grep -oE '[0-9]+ passed, [0-9]+ failed' "$work/sim.log" | tail -1)
    passed=$(awk '{print $1}' <<< "$summary")
    failed=$(awk '{print $3}' <<< "$summary")
    if [ -z "$summary" ]; then
        echo "$bench: no result line (exit $status)"; tail -5 "$work/sim.log"; failures=$((failures + 1)); continue
    fi
    total_pass=$((total_pass + passed))
    total_fail=$((total_fail + failed))
    if [ "$status" -ne 0 ] || [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
        echo "$bench: FAILED ($summary, exit $status)"; failures=$((failures + 1))
    else
        echo "$bench: $summary"
    fi
done

echo "unit: $total_pass passed, $total_fail failed"
[ "$failures" -eq 0 ]
