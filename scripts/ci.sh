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
# most of the cores, and the port fault runs need a bench build of their
# own, so both run beside the other steps, which need a few cores each.
steps=${CI_STEPS:-lock-design-bench port-faults unit erasure-mutants mutant-proofs reset-x flow equivalence early floorplan}

background=""
for step in lock-design-bench port-faults; do
    if [[ " $steps " == *" $step "* ]]; then
        make "ci-$step" >"build/ci/$step.log" 2>&1 &
        background="$background $step:$!:$SECONDS"
        steps=${steps/$step/}
    fi
done

for step in $steps; do
    run_step "$step" make "ci-$step"
done

for entry in $background; do
    IFS=: read -r step pid start <<< "$entry"
    wait "$pid"
    report "$step" $? $((SECONDS - start))
done

echo
[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
