#!/usr/bin/env bash
# Telemetry gates on the partition, in metal only
set -uo pipefail
cd "$(dirname "$0")/.."

start=$1
out=$2
threads=$3
python=${PYTHON:-python3}
export LEVEL=dbf_partition BUILD_DIR="$out" NUM_CORES="$threads" START_DB="$start"

# Run one step, with its log kept by name
step() {
    local name=$1
    shift
    if ! "$@" > "$out/$name.log" 2>&1; then
        grep -v swig "$out/$name.log" | tail
        echo "metal stage: $name failed"
        rm -f "$out/6_eco.odb"
        exit 1
    fi
    grep '^Metal: [0-9]' "$out/$name.log" | sed 's/^/  /'
}

# Route one list of nets, splice the wiring and check the result
# A round fails on a violation that the check of the spliced database finds, and its boxes
# go to obstructions.txt
route_round() {
    local name=$1 nets=$2
    ROUTE_NAME=$name ROUTE_NETS=$nets openroad -python -exit metal/route.py > "$out/route_$name.log" 2>&1
    local routed=$?
    grep '^Metal: [0-9]' "$out/route_$name.log" | sed 's/^/  /'
    if [ ! -s "$out/6_2_${name}_scratch.odb" ]; then
        grep -v swig "$out/route_$name.log" | tail
        echo "metal stage: route $name wrote no database"
        exit 1
    fi
    if [ $routed -ne 0 ]; then
        grep -v swig "$out/route_$name.log" | tail
        echo "metal stage: route $name failed"
        exit 1
    fi
    if [ -s "$out/${name}_antenna_nets.txt" ]; then
        return 2
    fi
    step "splice_$name" env ROUTE_NAME="$name" ROUTE_NETS="$nets" openroad -python -exit metal/splice.py
    step "check_$name" env ROUTE_NAME="$name" openroad -no_init -exit metal/check.tcl
    "$python" metal/obstruct.py "$out/reports/${name}_check_drc.rpt" "$nets" "$out/obstructions.txt" || return 1
    if ! grep -q "Found 0 net violations" "$out/check_$name.log"; then
        echo "metal stage: the spliced database of $name breaks an antenna rule"
        exit 1
    fi
    return 0
}

mkdir -p "$out/reports"
rm -f "$out/diodes.tsv" "$out/obstructions.txt" "$out/6_eco.odb" "$out"/6_2_*_scratch.odb

# Choose the groups and map the eight functions
echo "metal stage: choosing spares"
step choose openroad -python -exit metal/choose.py

# Trial routes
# Each round rewires the start database, lists its changed nets and routes them. A net
# that breaks an antenna rule takes a diode of its group, and a violation in the spliced
# database becomes an obstruction for the next round.
for round in 1 2 3 4; do
    echo "metal stage: trial round $round"
    step "edit_$round" openroad -python -exit metal/edit.py
    step "trial_nets_$round" openroad -python -exit metal/changed_nets.py "$start" "$out/6_1_edited.odb" \
      "$out/trial_nets.txt"
    route_round "trial_$round" "$out/trial_nets.txt"
    case $? in
        0) break ;;
        2) step "diodes_$round" "$python" metal/diodes.py "$out/trial_${round}_antenna_nets.txt" \
             "$out/connections.tsv" "$out/diodes.tsv" ;;
    esac
    if [ "$round" = 4 ]; then
        echo "metal stage: still in violation after four trial rounds"
        rm -f "$out/6_eco.odb"
        exit 1
    fi
done

# Write the change's list from the connectivity against the start
echo "metal stage: listing the changed nets"
step changed_nets openroad -python -exit metal/changed_nets.py "$start" "$out/6_1_edited.odb" "$out/changed_nets.txt"
cmp -s "$out/changed_nets.txt" "$out/trial_nets.txt" || { echo "metal stage: the list differs from the trial's"; exit 1; }

# Route the change for the record, then extract it
echo "metal stage: recorded route"
if ! route_round record "$out/changed_nets.txt"; then
    rm -f "$out/6_eco.odb"
    echo "metal stage: the recorded route broke a rule that its trial passed"
    exit 1
fi
step extract env EXTRACT_INPUT=6_eco.odb EXTRACT_OUTPUT=metal_check.spef openroad -no_init -exit flow/extract.tcl
if ! "$python" metal/verify.py "$out/metal_check.spef" "$out/changed_nets.txt" | tee "$out/verify.log"; then
    rm -f "$out/6_eco.odb"
    echo "metal stage: a changed net is open in the extraction"
    exit 1
fi
echo "metal stage: done, $(wc -l < "$out/changed_nets.txt") changed nets"
