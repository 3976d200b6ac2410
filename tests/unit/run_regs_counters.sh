#!/usr/bin/env bash
# ============================================================
# run_regs_counters.sh  Build and run the event counter test
# ============================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/regs/counters}
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -O3 --x-assign fast --x-initial fast -CFLAGS -O2 \
    --top-module ecr_regs_counters_tb \
    -Mdir "$build/obj" -o ecr_regs_counters_tb \
    "$rtl/ecr_regs.sv" \
    "$root/tests/unit/ecr_regs_counters_tb.sv" > "$build/build.log" 2>&1 \
    || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/ecr_regs_counters_tb" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
