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
step bench-top signoff run signoff/dbf_top.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci_top
step bench-partition signoff run signoff/dbf_partition.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci_partition
step flow-partition make ci-flow
step floorplan-bad make check-floorplan-bad
step early-partition make signoff-early-partition
step early-top make signoff-early-top-synth
step fourstate make fourstate

# Release 1.1: the patched RTL and bench
# The partition's run uses the top's bench, and the patch leaves the top's own modules as
# they are, so the top's run of the patched design is left to make signoff, which keeps
# CI near its 20 minutes on two threads
step eco-source make eco-source
step bench-partition-eco signoff run signoff/dbf_partition_eco.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff_ci_partition_eco

# Release 1.2: the spare configurations read and compared with the lock
step spare-configs signoff run signoff/dbf_partition_spare.toml --only lock,design --out build/signoff_ci_partition_spare
step spare-configs-top signoff run signoff/dbf_top_spare.toml --only lock,design --out build/signoff_ci_top_spare

# Release 1.3: the telemetry RTL and bench on the partition, and the top's configuration
step metal-source make metal-source
step bench-partition-metal signoff run signoff/dbf_partition_metal.toml --only lock,design,bench,coverage \
  --out build/signoff_ci_partition_metal
step metal-configs-top signoff run signoff/dbf_top_metal.toml --only lock,design --out build/signoff_ci_top_metal

# Release 2.0: its RTL and the locked bench at the top, and the power breakdown's bad inputs
step v2-source make v2-source
step bench-top-v2 signoff run signoff/dbf_top_v2.toml --only lock,design,bench,coverage --out build/signoff_ci_top_v2
step power-breakdown-bad make power-breakdown-bad
step v2-bench-enable make v2-bench-enable V2_BENCH_JOBS=2
step v2-mutants-bad make v2-mutants-bad V2_BENCH_JOBS=2

# Release 2.1: the 137 MHz and 150 MHz cases rebuilt, and the locked bench at 6.666 ns on its RTL
step v21-cases-137 make v21-cases-137
step v21-cases make v21-cases
step v21-source make v21-source
step bench-top-v21 signoff run signoff/dbf_top_150.toml --only lock,design,bench --out build/signoff_ci_top_v21

if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
