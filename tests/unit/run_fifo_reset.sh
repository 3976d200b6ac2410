#!/usr/bin/env bash
# ============================================================
# run_fifo_reset.sh  Build and run the crossing FIFO reset test
# ============================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/fifo_reset/unit}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -O3 --x-assign fast --x-initial fast -CFLAGS -O2 \
    -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module ecr_fifo_reset_tb \
    -Mdir "$build/obj" -o ecr_fifo_reset_tb \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    "$rtl/ecr_clock_gate.sv" \
    "$rtl/ecr_sync.sv" \
    "$rtl/ecr_reset_sync.sv" \
    "$rtl/ecr_async_fifo.sv" \
    "$root/tests/unit/ecr_fifo_reset_tb.sv" > "$build/build.log" 2>&1 \
    || { tail -40 "$build/build.log"; exit 1; }

# Eight seeds, two at a time, unless the arguments name one run
# (for example +seed=7 +pulses=400)
if [ $# -gt 0 ]; then
    runs=("$*")
else
    runs=("+seed=1" "+seed=2" "+seed=3" "+seed=4" "+seed=5" "+seed=6" "+seed=7" "+seed=8")
fi

index=0
for args in "${runs[@]}"; do
    # shellcheck disable=SC2086
    "$build/obj/ecr_fifo_reset_tb" $args > "$build/run_$index.log" 2>&1 &
    index=$((index + 1))
    if [ $((index % 2)) -eq 0 ]; then
        wait
    fi
done
wait

passed=0
failed=0
for ((i = 0; i < index; i++)); do
    grep -v -e '^- [A-Z/]' -e '^- S i m' "$build/run_$i.log" || true
    if grep -q '^PASS' "$build/run_$i.log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
