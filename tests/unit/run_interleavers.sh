#!/usr/bin/env bash
# ============================================================
# run_interleavers.sh  Build and run the interleaver unit test
# ============================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/interleave/unit}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
seed=${SEED:-1}
ack_wait=${ACK_WAIT_MAX:-8}
read_delay=${READ_DELAY:-2}

mkdir -p "$build"

verilator --binary --timing -j 2 \
    --top-module ecr_interleavers_tb \
    --Mdir "$build/obj" -o ecr_interleavers_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -DFUNCTIONAL -DUNIT_DELAY= \
    -GSEED="$seed" -GACK_WAIT_MAX="$ack_wait" -GREAD_DELAY="$read_delay" \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    "$root"/tb/macros/*.v \
    "$rtl/ecr_sram_32x512.sv" \
    "$rtl/ecr_clock_gate.sv" \
    "$rtl/ecr_interleave_commutator.sv" \
    "$rtl/ecr_deinterleave.sv" \
    "$rtl/ecr_interleave.sv" \
    "$root/tests/unit/ecr_interleavers_tb.sv" \
    > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/ecr_interleavers_tb" +verilator+seed+"$seed" | tee "$build/run.log"
