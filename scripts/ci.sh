#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step, log it, and count the result
step() {
    local name=$1
    shift
    echo "ci: step $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED in $((SECONDS - start)) s"
    fi
}

step model make model-test

# Release 1.0: the frozen RTL and bench at the top
# Mutants and coverage run on release 2.1, whose RTL is release 1.0's with every patch applied
step bench-top signoff run signoff/dbf_top.toml --only lock,design,bench --out build/signoff_ci_top

# Release 2.0: its RTL and the locked bench at the top, and the power breakdown's bad inputs
# The enable bench's bad mutants run in the own checks, which keeps CI near its 20 minutes
step v2-source make v2-source
step bench-top-v2 signoff run signoff/dbf_top_v2.toml --only lock,design,bench,coverage --out build/signoff_ci_top_v2
step power-breakdown-bad make power-breakdown-bad

# Release 2.1: the 137 MHz and 150 MHz cases rebuilt, the locked bench at 6.666 ns on its RTL with
# mutants and coverage at the top, whose design holds the partition's RTL, the partition's own
# benches, and the four-state simulation
step v21-cases-137 make v21-cases-137
step v21-cases make v21-cases
step v21-source make v21-source
step bench-top-v21 signoff run signoff/dbf_top_150.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff_ci_top_v21
step bench-partition-v21 signoff run signoff/dbf_partition_150.toml --only lock,design,bench \
  --out build/signoff_ci_partition_v21
step fourstate-v21 make v21-fourstate
step v21-bench-enable make v21-bench-enable V21_BENCH_JOBS=2
step dwell-switch-v21 make v21-dwell-switch

# Release 2.1: the partition through global placement and its checks, the early sign-off of both
# levels, and the bad inputs of the floorplan check and the hand-off's budget copy
# The placement copies its pins from release 1.0's placed partition, which make builds first
step flow-partition-v21 make v21-ci-flow
step floorplan-bad-v21 make v21-ci-check-floorplan-bad
step early-partition-v21 make v21-signoff-early-partition
step early-top-v21 make v21-signoff-early-top-synth
step handoff-v21-bad make handoff-v21-bad

if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
