#!/bin/sh
# ============================================================
# handoff_bad_cases.sh  Damaged hand-off views fail to read
# ============================================================

# Each case copies the good views, damages one and must end non-zero
# with a FAIL line. PNR_RUN is the layout tool's command from the make
# include. The good views and the one-instance top must exist.
: "${PNR_RUN:?PNR_RUN is not set}"
GOOD_DIR=${GOOD_DIR:-build/handoff}
GOOD_WORK=${GOOD_WORK:-build/flow/handoff}
LOG_DIR=${LOG_DIR:-build/flow/handoff_bad}
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"
status=0

expect_failure() {
    name=$1
    shift
    view_dir="$LOG_DIR/$name"
    if env "$@" VIEW_DIR="$view_dir" VIEW_WORK="$GOOD_WORK" $PNR_RUN scripts/read_handoff.tcl > "$LOG_DIR/$name.log" 2>&1; then
        echo "FAIL $name: the read-back passed a bad view"
        status=1
    elif grep -q "^FAIL" "$LOG_DIR/$name.log"; then
        echo "PASS $name: $(grep -m1 '^FAIL' "$LOG_DIR/$name.log")"
    elif grep -q "^Error" "$LOG_DIR/$name.log"; then
        echo "PASS $name: $(grep -m1 '^Error' "$LOG_DIR/$name.log")"
    else
        echo "FAIL $name: the read-back stopped without a FAIL line"
        tail -3 "$LOG_DIR/$name.log"
        status=1
    fi
}

copy_views() {
    mkdir -p "$LOG_DIR/$1"
    for view in ceanothus_ecr.lef ceanothus_ecr.v ceanothus_ecr_ss.lib ceanothus_ecr_func.sdc; do
        ln -sf "$(realpath "$GOOD_DIR/$view")" "$LOG_DIR/$1/$view"
    done
    ln -sf "$(realpath "$GOOD_DIR/ceanothus_ecr_ss.spef")" "$LOG_DIR/$1/ceanothus_ecr_ss.spef"
}

# abstract without its first signal pin
copy_views lef_pin
rm "$LOG_DIR/lef_pin/ceanothus_ecr.lef"
awk '/^  PIN / && !done && $2 !~ /^VPWR|^VGND/ { skip = 1; done = 1 } !skip { print } skip && /^  END / { skip = 0 }' \
    "$GOOD_DIR/ceanothus_ecr.lef" > "$LOG_DIR/lef_pin/ceanothus_ecr.lef"
expect_failure lef_pin VIEW_CHECK=layout

# abstract with met5 closed over the die
copy_views lef_met5
rm "$LOG_DIR/lef_met5/ceanothus_ecr.lef"
sed 's/^\(    LAYER met4 ;\)$/    LAYER met5 ;\n      RECT 0 0 10 10 ;\n\1/' \
    "$GOOD_DIR/ceanothus_ecr.lef" > "$LOG_DIR/lef_met5/ceanothus_ecr.lef"
expect_failure lef_met5 VIEW_CHECK=layout

# timing model cut off halfway
copy_views lib_cut
rm "$LOG_DIR/lib_cut/ceanothus_ecr_ss.lib"
head -c 200000 "$GOOD_DIR/ceanothus_ecr_ss.lib" > "$LOG_DIR/lib_cut/ceanothus_ecr_ss.lib"
expect_failure lib_cut VIEW_CHECK=liberty VIEW_CORNER=ss

# constraints missing
copy_views sdc_missing
rm "$LOG_DIR/sdc_missing/ceanothus_ecr_func.sdc"
expect_failure sdc_missing VIEW_CHECK=timing VIEW_MODE=func VIEW_CORNER=ss

exit $status
