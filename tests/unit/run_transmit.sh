#!/usr/bin/env bash
# ============================================================
# run_transmit.sh  Build and run the transmit side unit tests
# ============================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/regen/unit}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -O3 --x-assign fast --x-initial fast -CFLAGS -O2 \
    -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module ecr_transmit_tb \
    -Mdir "$build/obj" -o ecr_transmit_tb \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    "$root/tb/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.v" \
    "$rtl/ecr_clock_gate.sv" \
    "$rtl/ecr_sync.sv" \
    "$rtl/ecr_reset_sync.sv" \
    "$rtl/ecr_async_fifo.sv" \
    "$rtl/ecr_sram_8x1024.sv" \
    "$rtl/ecr_slot_timer.sv" \
    "$rtl/ecr_regen_load.sv" \
    "$rtl/ecr_regen_trellis.sv" \
    "$rtl/ecr_regen_sync.sv" \
    "$rtl/ecr_regen.sv" \
    "$rtl/ecr_tx_if.sv" \
    "$rtl/ecr_ref_delay.sv" \
    "$root/tests/unit/ecr_transmit_tb.sv" > "$build/build.log" 2>&1 \
    || { tail -40 "$build/build.log"; exit 1; }

# Full runs at four tx phases (ps after the rx edge), moved relock at
# two, then short start-only runs across the rest of the period
runs=(
    "+run=0 +phase=0"
    "+run=0 +phase=23000"
    "+run=0 +phase=56000"
    "+run=0 +phase=80000"
    "+run=1 +phase=12000 +jump=5"
    "+run=1 +phase=60000 +jump=-3"
)
for phase in 6000 17000 29000 35000 41000 47000 52000 54000 58000 62000 68000 74000 86000 92000; do
    runs+=("+run=2 +phase=$phase")
done

passed=0
failed=0
for args in "${runs[@]}"; do
    # shellcheck disable=SC2086
    if "$build/obj/ecr_transmit_tb" $args | tee "$build/run.log" | grep -q '^PASS'; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    echo "== $args"
    grep -v '^- reference run' "$build/run.log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
