#!/bin/sh
# ============================================================
# run_canceller.sh  Canceller unit test in Verilator
# ============================================================

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

for lanes in ${LANES_LIST:-16 13}; do
    build=${BUILD_DIR:-$root/build/canceller}/unit_$lanes
    mkdir -p "$build"
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -DUNIT_DELAY= \
        --top-module ecr_canceller_tb -GLANES=$lanes \
        --Mdir "$build" -o ecr_canceller_tb \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
        "$rtl/ecr_clock_gate.sv" \
        "$rtl/ecr_canceller_lane.sv" \
        "$rtl/ecr_coef_update.sv" \
        "$rtl/ecr_canceller.sv" \
        "$root/tests/unit/ecr_canceller_tb.sv" > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }
    echo "LANES=$lanes"
    "$build/ecr_canceller_tb" | tee "$build.run"
    grep -q "^1 passed, 0 failed" "$build.run"
done
