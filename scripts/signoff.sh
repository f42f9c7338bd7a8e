#!/usr/bin/env bash
# Full sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

# Release 2.1 by default. An earlier release judges that release itself, as at its release.
release=${1:-2.1}
case "$release" in
    1.0|1.1|1.2|1.3|2.0|2.1) ;;
    *) echo "signoff: no release $release, only 1.0, 1.1, 1.2, 1.3, 2.0 or 2.1"; exit 1 ;;
esac
threads=${FLOW_THREADS:-8}
results=()
status=0

# Record one level's verdict from the last line of its run
verdict() {
    local name=$1 log=$2
    local last
    last=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
    if [ -z "$last" ]; then
        last="SIGNOFF ERROR (no verdict in $log)"
    fi
    echo "signoff: $name: $last"
    results+=("$name: $last")
    # The verdict line goes on after the word PASS with the level's name and counts
    case "$last" in
        "SIGNOFF PASS"|"SIGNOFF PASS "*) ;;
        *) status=1 ;;
    esac
}

# Build an earlier release at both levels and compare it with its release build
# Later releases start from these databases, so a difference is a failure of the release.
rebuild() {
    local name=$1
    shift
    echo "signoff: building release $name at both levels"
    if ! make "$@" FLOW_THREADS="$threads"; then
        echo "signoff: release $name build FAILED"
        exit 1
    fi
    if make release-$name-check; then
        results+=("release $name rebuilt byte for byte: PASS")
    else
        results+=("release $name rebuilt byte for byte: FAIL")
        status=1
    fi
}

# Build a changed release's levels and judge each with its own configuration
# The partition is judged in the background while the top is built. The top is judged once
# the partition's verdict is in, since its levels check reads that report.
judge_levels() {
    local folder=$1 suffix=$2 partition_target=$3 top_target=$4
    echo "signoff: building dbf_partition with make $partition_target"
    if ! make "$partition_target" FLOW_THREADS="$threads"; then
        echo "signoff: dbf_partition build FAILED"
        exit 1
    fi
    mkdir -p "build/$folder"
    echo "signoff: judging dbf_partition_$suffix in the background, log in build/$folder/signoff_dbf_partition.log"
    signoff run "signoff/dbf_partition_$suffix.toml" --record -j "${SIGNOFF_JOBS:-4}" \
      --out "build/$folder/signoff/dbf_partition" > "build/$folder/signoff_dbf_partition.log" 2>&1 &
    local partition_run=$!
    echo "signoff: building dbf_top with make $top_target"
    if ! make "$top_target" FLOW_THREADS="$threads"; then
        echo "signoff: dbf_top build FAILED"
        wait $partition_run
        exit 1
    fi

    wait $partition_run
    tail -n 3 "build/$folder/signoff_dbf_partition.log"
    verdict "dbf_partition_$suffix" "build/$folder/signoff_dbf_partition.log"
    signoff run "signoff/dbf_top_$suffix.toml" --record --out "build/$folder/signoff/dbf_top" 2>&1 \
      | tee "build/$folder/signoff_dbf_top.log"
    verdict "dbf_top_$suffix" "build/$folder/signoff_dbf_top.log"
}

# Run a release's own checks
# A check that fails with its row in signoff/pending leaves them open, not passed, and a
# run without its verdict line fails.
own_checks() {
    local target=$1 label=$2 log=$3
    if make "$target" FLOW_THREADS="$threads" 2>&1 | tee "$log"; then
        if grep -qx "OWN CHECKS $label OPEN" "$log"; then
            results+=("own checks: OPEN, $(grep -c '^OPEN ' "$log") listed in signoff/pending")
        elif grep -qx "OWN CHECKS $label PASS" "$log"; then
            results+=("own checks: PASS")
        else
            results+=("own checks: FAIL, no line OWN CHECKS $label PASS or OPEN in $log")
            status=1
        fi
    else
        results+=("own checks: FAIL")
        status=1
    fi
}

mkdir -p build

if [ "$release" = 1.0 ]; then
    # Build and judge the partition
    echo "signoff: building dbf_partition to GDS and its views"
    if ! make finish-partition views-partition FLOW_THREADS="$threads"; then
        echo "signoff: dbf_partition build FAILED"
        exit 1
    fi
    # Judge the partition while the top is built on its views
    # Both verdicts write their figures to runs/signoff.csv, which is committed with the run's
    # record, so that later runs of the same build compare against them.
    echo "signoff: judging dbf_partition in the background, log in build/signoff_dbf_partition.log"
    signoff run signoff/dbf_partition.toml --record -j "${SIGNOFF_JOBS:-4}" > build/signoff_dbf_partition.log 2>&1 &
    partition_run=$!

    # Build and judge the top on the partition's views
    echo "signoff: building dbf_top to GDS"
    if ! make finish-top FLOW_THREADS="$threads"; then
        echo "signoff: dbf_top build FAILED"
        wait $partition_run
        exit 1
    fi
    wait $partition_run
    tail -n 3 build/signoff_dbf_partition.log
    verdict dbf_partition build/signoff_dbf_partition.log
    signoff run signoff/dbf_top.toml --record 2>&1 | tee build/signoff_dbf_top.log
    verdict dbf_top build/signoff_dbf_top.log

    # Run the project's own checks
    if make own-checks FLOW_THREADS="$threads"; then
        results+=("own checks: PASS")
    else
        results+=("own checks: FAIL")
        status=1
    fi
elif [ "$release" = 1.1 ]; then
    rebuild 1.0 finish-partition views-partition finish-top

    # Change both levels and judge them
    judge_levels eco eco eco-partition eco-top

    # Run the project's own checks on the changed databases and the patched RTL
    if make own-checks-eco FLOW_THREADS="$threads"; then
        results+=("own checks: PASS")
    else
        results+=("own checks: FAIL")
        status=1
    fi
elif [ "$release" = 1.2 ]; then
    rebuild 1.0 finish-partition views-partition finish-top
    rebuild 1.1 eco-partition eco-top

    # Add the spares to both levels and judge them
    judge_levels spare spare spare-partition spare-top

    # Run the project's own checks on the databases with spares
    mkdir -p build/spare
    own_checks own-checks-spare SPARE build/spare/own_checks.log
elif [ "$release" = 1.3 ]; then
    rebuild 1.0 finish-partition views-partition finish-top
    rebuild 1.1 eco-partition eco-top
    rebuild 1.2 spare-partition spare-top

    # Make the metal-only change at both levels and judge them
    judge_levels metal metal metal-partition metal-top

    # Run the project's own checks on the release 1.3 databases and RTL
    mkdir -p build/metal
    own_checks own-checks-metal METAL build/metal/own_checks.log
elif [ "$release" = 2.0 ]; then
    # Build release 2.0 from its RTL at both levels and judge them
    # The earlier releases are rebuilt and compared by make releases, not here.
    judge_levels v2 v2 v2-partition v2-top

    # Run the project's own checks on the release 2.0 databases and RTL
    mkdir -p build/v2
    own_checks own-checks-v2 V2 build/v2/own_checks.log
else
    # Build the 150 MHz speed grade from its RTL at both levels and judge them
    # Release 2.0 keeps its own target, signoff-2.0, and make releases compares it.
    judge_levels v21 150 v21-partition v21-top

    # Run the project's own checks on the speed grade's databases and RTL
    mkdir -p build/v21
    own_checks own-checks-v21 V21 build/v21/own_checks.log
fi

echo "signoff: summary"
for line in "${results[@]}"; do
    echo "  $line"
done
exit $status
