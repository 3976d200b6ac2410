#!/bin/bash
# ============================================================
# eco_bad_cases.sh  Bad inputs for the ECO's own checks
# ============================================================

set -u
eco_flow=${ECO_FLOW:-build/eco/flow}
work=$eco_flow/bad_cases
mkdir -p "$work"
status=0

expect_fail() {
    local name="$1"
    shift
    if "$@" > "$work/$name.log" 2>&1; then
        echo "FAIL $name: the bad input passed"
        status=1
    else
        echo "PASS $name: $(grep -E '^FAIL|Verdict|spare cells used' "$work/$name.log" | head -1 | cut -c1-150)"
    fi
}

# A met4 wire of an unchanged net moved
sed '0,/NEW met4 ( /s//NEW met4 ( 1/' "$eco_flow/6_final.def" > "$work/met4_moved.def"
expect_fail masks_met4 python3 scripts/compare_masks.py build/flow/6_final.def "$work/met4_moved.def"

# A used spare cell that the layout does not hold
{ cat "$eco_flow/eco_cells.txt"; echo "spare_c99r9_inv_0 sky130_fd_sc_hd__inv_2 0 0 missing"; } > "$work/cells_extra.txt"
expect_fail spare_listed env FPCHECK_DEF="$eco_flow/6_final.def" FPCHECK_USED="$work/cells_extra.txt" \
    openroad -exit -no_init scripts/check_floorplan.tcl

# The proof against release 1.1 with read data bit 2 compared
expect_fail proof_read_bit2 make -o build/flow/6_final.odb -o "$eco_flow/6_final.odb" eco-proof-read

exit $status
