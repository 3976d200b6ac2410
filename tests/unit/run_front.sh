#!/usr/bin/env bash
# ============================================================
# run_front.sh  Build and run the receive front end tests
# ============================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/front/unit}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -O3 --x-assign fast --x-initial fast -CFLAGS -O2 \
    -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module ecr_front_tb \
    -Mdir "$build/obj" -o ecr_front_tb \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    "$rtl/ecr_clock_gate.sv" \
    "$rtl/ecr_sync.sv" \
    "$rtl/ecr_reset_sync.sv" \
    "$rtl/ecr_async_fifo.sv" \
    "$rtl/ecr_rx_if.sv" \
    "$rtl/ecr_slot_timer.sv" \
    "$rtl/ecr_sync_detect.sv" \
    "$root/tests/unit/ecr_front_tb.sv" > "$build/build.log" 2>&1 \
    || { cat "$build/build.log"; exit 1; }

# Full runs: acquisition, field sync, fade, timing jump
# Short runs: cleaned-sample latency at other clock phases
runs=(
    "+fast=0 +seed=11 +sigma=10 +full=1 +jump=300"
    "+fast=1 +seed=12 +sigma=3 +full=1 +jump=-200"
    "+fast=0 +seed=21 +full=0"
    "+fast=0 +seed=22 +full=0"
    "+fast=0 +seed=23 +full=0"
    "+fast=1 +seed=31 +full=0"
    "+fast=1 +seed=32 +full=0"
    "+fast=1 +seed=33 +full=0"
)

# Two runs at a time
index=0
for args in "${runs[@]}"; do
    # shellcheck disable=SC2086
    "$build/obj/ecr_front_tb" $args > "$build/run_$index.log" 2>&1 &
    index=$((index + 1))
    if [ $((index % 2)) -eq 0 ]; then
        wait
    fi
done
wait

passed=0
failed=0
for ((i = 0; i < index; i++)); do
    grep -v '^- ' "$build/run_$i.log" || true
    if grep -q '^PASS' "$build/run_$i.log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
