#!/usr/bin/env bash
# ============================================================
# run_unit_mutants.sh  Unit tests on mutated copies of the RTL
# ============================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/unit_mutants}

# MUTANT_SOURCES is the tree whose rtl/ is mutated and whose unit tests
# run, by default this one. MUTANT_CASES names a folder of sed scripts
# with a file cases.txt of "mutant test" lines; by default the list
# below and tests/cases/mutants.
src=${MUTANT_SOURCES:-$root}
seds=${MUTANT_CASES:-$root/tests/cases/mutants}

# Mutant (sed script in $seds) and the unit test that must fail on it.
# Names on the command line pick mutants.
if [ -n "${MUTANT_CASES:-}" ]; then
    if [ ! -s "$seds/cases.txt" ]; then
        echo "FAIL  no case list $seds/cases.txt"
        exit 1
    fi
    mapfile -t cases < <(grep -v -e '^#' -e '^ *$' "$seds/cases.txt")
else
    cases=(
        "ref_delay_strobe transmit"
        "clean_fifo_sync clean_fifo"
        "regen_debt regen_pacing"
        "interleave_finish interleavers"
        "regs_rs_failed regs_counters"
        "canceller_readback_increment canceller"
        "rx_if_soft front"
    )
fi

caught=0
missed=0
for entry in "${cases[@]}"; do
    read -r mutant test <<< "$entry"
    if [ $# -gt 0 ] && [[ " $* " != *" $mutant "* ]]; then
        continue
    fi

    # Mutated copy of the RTL
    copy=$build/$mutant
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    changed=""
    for file in "$src"/rtl/*.sv; do
        name=$(basename "$file")
        sed -f "$seds/$mutant.sed" "$file" > "$copy/rtl/$name"
        cmp -s "$file" "$copy/rtl/$name" || changed="$changed $name"
    done
    if [ -z "$changed" ]; then
        echo "FAIL  $mutant: the sed script changes no RTL file"
        missed=$((missed + 1))
        continue
    fi

    # A run that fails without an error line of its testbench (a build
    # error, say) does not count as caught.
    start=$SECONDS
    if RTL_DIR="$copy/rtl" BUILD_DIR="$copy/test" bash "$src/tests/unit/run_$test.sh" > "$copy/test.log" 2>&1; then
        echo "FAIL  $mutant: run_$test.sh passed ($((SECONDS - start)) s)"
        missed=$((missed + 1))
    elif line=$(grep -m1 -E '^(- error at|ERROR |FAIL: |0 passed, [0-9]+ failed)' "$copy/test.log"); then
        echo "PASS  $mutant caught by run_$test.sh ($((SECONDS - start)) s), changed:$changed"
        echo "      $line"
        caught=$((caught + 1))
    else
        echo "FAIL  $mutant: run_$test.sh failed with no error line, last lines of $copy/test.log:"
        tail -n 5 "$copy/test.log" | sed 's/^/      /'
        missed=$((missed + 1))
    fi
done

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
