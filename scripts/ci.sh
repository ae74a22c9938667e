#!/usr/bin/env bash
# CI steps

set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-4}
passed=0
failed=0
failures=()
results=()

# run one step and count it
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: step $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        results+=("$name passed in $((SECONDS - start)) s")
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        results+=("$name FAILED after $((SECONDS - start)) s")
        echo "ci: step $name FAILED after $((SECONDS - start)) s"
    fi
}

# require a verdict line in a sign-off log
verdict() {
    local log=$1
    shift
    signoff "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)" "$log"
}

mkdir -p build/ci

# function: locked limits, bench and mutants on the RTL
step bench verdict build/ci/bench.log run signoff/fulvetta_xbar.toml --only lock,design,bench,mutants

# line and branch coverage of the RTL by the bench
step coverage verdict build/ci/coverage.log run signoff/fulvetta_xbar.toml --only lock,design,bench,coverage -j "$threads" \
    --out build/ci/coverage

# the bench on one-line RTL faults outside the mutants' draw, and the script rejecting a change
# that no run can see
step bench-faults make --no-print-directory THREADS="$threads" bench-faults
step bench-faults-fail make --no-print-directory THREADS="$threads" bench-faults-fail

# reference model
step reference-model python3 -m pytest -q tests/model

# partition flow through placement, with its own checks
step partition-place make --no-print-directory THREADS="$threads" port_agent-place
step partition-floorplan-check make --no-print-directory THREADS="$threads" port_agent-check
step partition-floorplan-check-fails make --no-print-directory THREADS="$threads" port_agent-check-fail
step partition-flow-checks-fail make --no-print-directory THREADS="$threads" port_agent-flow-checks-fail
step partition-early verdict build/ci/port_agent_early.log run signoff/port_agent.toml --early build/port_agent/3_place.odb

# top synthesis and its early sign-off
step top-synth make --no-print-directory THREADS="$threads" fulvetta_xbar-synth
step top-early verdict build/ci/fulvetta_xbar_early.log run signoff/fulvetta_xbar.toml --early build/fulvetta_xbar/1_synth.v

# top floorplan, and the own target checks, each seen to reject its bad input
step top-floorplan make --no-print-directory THREADS="$threads" fulvetta_xbar-pdn
step own-checks-fail make --no-print-directory THREADS="$threads" checks-fail \
    CHECKS_CASE_TOP_ODB=build/fulvetta_xbar/2_3_pdn.odb

echo "ci: summary"
for result in "${results[@]}"; do
    echo "ci:   $result"
done
if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
