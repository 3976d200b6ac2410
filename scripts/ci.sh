#!/bin/bash
# ============================================================
# ci.sh  Run the integration checks and count the results
# ============================================================

set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

report() {
    local name="$1" status="$2" seconds="$3"
    local log="build/ci/$name.log"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name  ($seconds s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name  ($seconds s), last lines of $log:"
        tail -n 20 "$log" | sed 's/^/    /'
    fi
}

run_step() {
    local name="$1"
    shift
    local start=$SECONDS
    "$@" >"build/ci/$name.log" 2>&1
    report "$name" $? $((SECONDS - start))
}

# The function checks of the sign-off command take most of the time and
# most of the cores, so they run beside the other steps, which need a
# few cores each.
steps=${CI_STEPS:-lock-design-bench unit erasure-mutants mutant-proofs reset-x flow equivalence early floorplan}

background=""
if [[ " $steps " == *" lock-design-bench "* ]]; then
    background_start=$SECONDS
    make ci-lock-design-bench >build/ci/lock-design-bench.log 2>&1 &
    background=$!
    steps=${steps/lock-design-bench/}
fi

for step in $steps; do
    run_step "$step" make "ci-$step"
done

if [ -n "$background" ]; then
    wait "$background"
    report lock-design-bench $? $((SECONDS - background_start))
fi

echo
[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
