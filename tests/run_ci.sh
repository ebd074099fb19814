#!/bin/bash
# runs each continuous-integration step and prints one line per step and a summary;
# the testbench, its coverage and its mutants run beside the flow steps, which use 4 threads each
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

run_step() {
    local step=$1
    local start
    start=$(date +%s)
    if make "$step" > "build/ci/$step.log" 2>&1; then
        echo "pass $(( $(date +%s) - start ))" > "build/ci/$step.result"
    else
        echo "FAIL $(( $(date +%s) - start ))" > "build/ci/$step.result"
    fi
}

rm -f build/ci/*.result
run_step mutants &
bench_job=$!
run_step revision-mutants &
revision_job=$!
run_step derivative-bench &
derivative_job=$!
run_step metal-bench &
metal_job=$!
for step in xprop masks-test ci-channel early floorplan-check bonding bonding-test; do
    run_step "$step"
done
wait $bench_job $revision_job $derivative_job $metal_job

passed=0
failed=0
for step in mutants revision-mutants derivative-bench metal-bench xprop masks-test ci-channel early floorplan-check bonding bonding-test; do
    read -r result seconds < "build/ci/$step.result"
    echo "$result $step ($seconds s)"
    if [ "$result" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        tail -n 40 "build/ci/$step.log"
    fi
    grep -E "^SIGNOFF|^(PASS|FAIL|ERROR|pass|FAIL) |XPROP" "build/ci/$step.log" | tail -n 30
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
