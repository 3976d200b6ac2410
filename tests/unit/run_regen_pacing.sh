#!/usr/bin/env bash
# ============================================================
# run_regen_pacing.sh  Build and run the regenerator pacing test
# ============================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/regen/pacing}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -O3 --x-assign fast --x-initial fast -CFLAGS -O2 \
    -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module ecr_regen_pacing_tb \
    -Mdir "$build/obj" -o ecr_regen_pacing_tb \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    "$rtl/ecr_clock_gate.sv" \
    "$rtl/ecr_regen_load.sv" \
    "$rtl/ecr_regen_trellis.sv" \
    "$rtl/ecr_regen_sync.sv" \
    "$rtl/ecr_regen.sv" \
    "$root/tests/unit/ecr_regen_pacing_tb.sv" > "$build/build.log" 2>&1 \
    || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/ecr_regen_pacing_tb" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
