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

# A new met3 wire 0.3 um beside a clock trunk whose rule asks 0.6 um
ndr_def() {
    cat <<DEF
VERSION 5.8 ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER met3 WIDTH 300 SPACING 600
    ;
END NONDEFAULTRULES
NETS 2 ;
    - trunk ( u1 X ) ( u2 A ) + USE CLOCK
      + ROUTED met3 ( 10000 20000 ) ( 60000 * )
      + NONDEFAULTRULE clock_trunk ;
    - changed ( u3 X ) ( u4 A ) + USE SIGNAL
      + ROUTED met3 ( 10000 $1 ) ( 60000 * ) ;
END NETS
END DESIGN
DEF
}
ndr_def 30000 > "$work/ndr_base.def"
ndr_def 20600 > "$work/ndr_near.def"
expect_fail ndr_spacing python3 scripts/check_ndr_spacing.py "$work/ndr_base.def" "$work/ndr_near.def"

# The proof against release 1.1 with read data bit 2 compared
expect_fail proof_read_bit2 make -o build/flow/6_final.odb -o "$eco_flow/6_final.odb" eco-proof-read

exit $status
