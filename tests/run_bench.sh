#!/usr/bin/env bash
# ============================================================
# run_bench.sh  Build the top-level testbench and run tests
# ============================================================
#
# Usage: tests/run_bench.sh [TEST ...] [+seed=N]
#        tests/run_bench.sh all
# Set BENCH_REBUILD=0 to reuse the last build, and BENCH_DESIGN to take
# the design files from another list than design.json.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
watchdog=${BENCH_WATCHDOG:-600}
# short runs first, so a fault is reported early
all_tests="axi reset_cfg reset_cfg_read reset_tx reset_core reset_core_pulse first_start fade throughput reset_rx relock erasure reset_tx_relock workload relock_phases margin"

cd "$root"
mkdir -p "$build"

# Design files: design.json when present, else every RTL file
design=${BENCH_DESIGN:-design.json}
if [ -f "$design" ]; then
    mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
elif [ -n "${BENCH_DESIGN:-}" ]; then
    echo "no design file list at $design" >&2
    exit 1
else
    rtl_files=(rtl/*.sv)
fi

# The probes read RTL names, so they are built here and never with a netlist
bench_files=(model/ecr_model_pkg.sv tb/ecr_tb_pkg.sv tb/ecr_margin_probe.sv tb/ecr_slot_probe.sv tb/ceanothus_ecr_tb.sv)
cell_models=("$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v"
             "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")

if [ "${BENCH_REBUILD:-1}" != 0 ] || [ ! -x "$build/obj_dir/Vceanothus_ecr_tb" ]; then
    verilator --binary --timing -j 4 \
        --top-module ceanothus_ecr_tb \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
        -DFUNCTIONAL -DUNIT_DELAY= -DBENCH_PROBES \
        --Mdir "$build/obj_dir" \
        "${cell_models[@]}" tb/macros/*.v "${rtl_files[@]}" "${bench_files[@]}" \
        > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
fi

# Tests and extra plusargs from the command line
tests=()
extra=()
for word in "$@"; do
    case "$word" in
        all) tests+=($all_tests) ;;
        +*)  extra+=("$word") ;;
        *)   tests+=("$word") ;;
    esac
done
[ ${#tests[@]} -gt 0 ] || tests=(workload)

status=0
for test in "${tests[@]}"; do
    log="$build/$test.log"
    # The margin run simulates one field for each of eight tx phases.
    # With the coefficients held in place it took 590 s alone and
    # relock_phases over 300 s, against 425 s and 190 s before.
    limit=$watchdog
    [ "$test" != margin ] || limit=$((2 * watchdog))
    start=$(date +%s.%N)
    set +e
    timeout "$limit" "$build/obj_dir/Vceanothus_ecr_tb" "+test=$test" "${extra[@]}" +period_ns=12.5 \
        +verilator+error+limit+100 \
        > "$log" 2>&1
    code=$?
    set -e
    wall=$(python3 -c "import time; print(f'{time.time() - $start:.1f}')")
    # The simulator's own report follows the bench's last line, and a
    # run stopped by the watchdog may leave an empty log.
    verdict=$(grep -v '^- ' "$log" | tail -n 1 || true)
    printf '%-12s %6s s  exit %3d  %s\n' "$test" "$wall" "$code" "$verdict"
    if [ "$code" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
        status=1
    fi
done
exit $status
