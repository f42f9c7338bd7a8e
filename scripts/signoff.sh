#!/usr/bin/env bash
# Full sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

# Release 1.2 by default. 1.0 and 1.1 judge that release itself, as at its release.
release=${1:-1.2}
case "$release" in
    1.0|1.1|1.2) ;;
    *) echo "signoff: no release $release, only 1.0, 1.1 or 1.2"; exit 1 ;;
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

# Rebuild release 1.0 and compare it with the release build
# Later releases start from these databases, so a difference is a failure of the release.
rebuild_1_0() {
    echo "signoff: building release 1.0 at both levels"
    if ! make finish-partition views-partition finish-top FLOW_THREADS="$threads"; then
        echo "signoff: release 1.0 build FAILED"
        exit 1
    fi
    if make release-1.0-check; then
        results+=("release 1.0 rebuilt byte for byte: PASS")
    else
        results+=("release 1.0 rebuilt byte for byte: FAIL")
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
    rebuild_1_0

    # Change the partition, and judge it while the top is taken over
    echo "signoff: changing dbf_partition"
    if ! make eco-partition FLOW_THREADS="$threads"; then
        echo "signoff: dbf_partition change FAILED"
        exit 1
    fi
    mkdir -p build/eco
    echo "signoff: judging the changed dbf_partition in the background, log in build/eco/signoff_dbf_partition.log"
    signoff run signoff/dbf_partition_eco.toml --record -j "${SIGNOFF_JOBS:-4}" --out build/eco/signoff/dbf_partition \
      > build/eco/signoff_dbf_partition.log 2>&1 &
    partition_run=$!
    echo "signoff: taking over dbf_top"
    if ! make eco-top FLOW_THREADS="$threads"; then
        echo "signoff: dbf_top change FAILED"
        wait $partition_run
        exit 1
    fi

    # Judge the top once the partition's verdict is in, since the top reads it
    wait $partition_run
    tail -n 3 build/eco/signoff_dbf_partition.log
    verdict dbf_partition_eco build/eco/signoff_dbf_partition.log
    signoff run signoff/dbf_top_eco.toml --record --out build/eco/signoff/dbf_top 2>&1 | tee build/eco/signoff_dbf_top.log
    verdict dbf_top_eco build/eco/signoff_dbf_top.log

    # Run the project's own checks on the changed databases and the patched RTL
    if make own-checks-eco FLOW_THREADS="$threads"; then
        results+=("own checks: PASS")
    else
        results+=("own checks: FAIL")
        status=1
    fi
else
    rebuild_1_0

    # Rebuild release 1.1 and compare it with runs p19 and t15
    # The spares start from these databases.
    echo "signoff: building release 1.1 at both levels"
    if ! make eco-partition eco-top FLOW_THREADS="$threads"; then
        echo "signoff: release 1.1 build FAILED"
        exit 1
    fi
    if make release-1.1-check; then
        results+=("release 1.1 rebuilt byte for byte: PASS")
    else
        results+=("release 1.1 rebuilt byte for byte: FAIL")
        status=1
    fi

    # Add the spares to the partition, and judge it while the top gets its own
    echo "signoff: adding spares to dbf_partition"
    if ! make spare-partition FLOW_THREADS="$threads"; then
        echo "signoff: dbf_partition spares FAILED"
        exit 1
    fi
    mkdir -p build/spare
    echo "signoff: judging dbf_partition with spares in the background, log in build/spare/signoff_dbf_partition.log"
    signoff run signoff/dbf_partition_spare.toml --record -j "${SIGNOFF_JOBS:-4}" --out build/spare/signoff/dbf_partition \
      > build/spare/signoff_dbf_partition.log 2>&1 &
    partition_run=$!
    echo "signoff: adding spares to dbf_top"
    if ! make spare-top FLOW_THREADS="$threads"; then
        echo "signoff: dbf_top spares FAILED"
        wait $partition_run
        exit 1
    fi

    # Judge the top once the partition's verdict is in, since the top reads it
    wait $partition_run
    tail -n 3 build/spare/signoff_dbf_partition.log
    verdict dbf_partition_spare build/spare/signoff_dbf_partition.log
    signoff run signoff/dbf_top_spare.toml --record --out build/spare/signoff/dbf_top 2>&1 | tee build/spare/signoff_dbf_top.log
    verdict dbf_top_spare build/spare/signoff_dbf_top.log

    # Run the project's own checks on the databases with spares
    # A check that fails with its row in signoff/pending leaves them open, not passed
    if make own-checks-spare FLOW_THREADS="$threads" 2>&1 | tee build/spare/own_checks.log; then
        if grep -qx "OWN CHECKS SPARE OPEN" build/spare/own_checks.log; then
            results+=("own checks: OPEN, $(grep -c '^OPEN ' build/spare/own_checks.log) listed in signoff/pending")
        else
            results+=("own checks: PASS")
        fi
    else
        results+=("own checks: FAIL")
        status=1
    fi
fi

echo "signoff: summary"
for line in "${results[@]}"; do
    echo "  $line"
done
exit $status
