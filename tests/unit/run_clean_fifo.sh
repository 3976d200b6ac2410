#!/usr/bin/env bash
# ============================================================
# run_clean_fifo.sh  Build and run the cleaned-sample FIFO test
# ============================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/clean_fifo/unit}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -O3 --x-assign fast --x-initial fast -CFLAGS -O2 \
    -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module ecr_clean_fifo_tb \
    -Mdir "$build/obj" -o ecr_clean_fifo_tb \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    "$rtl/ecr_clock_gate.sv" \
    "$rtl/ecr_sync.sv" \
    "$rtl/ecr_reset_sync.sv" \
    "$rtl/ecr_async_fifo.sv" \
    "$root/tests/unit/ecr_clean_fifo_tb.sv" > "$build/build.log" 2>&1 \
    || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/ecr_clean_fifo_tb" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
