#!/usr/bin/env bash
# Spare groups on one level
set -uo pipefail
cd "$(dirname "$0")/.."

level=$1
start=$2
out=$3
threads=$4
python=${PYTHON:-python3}

# Run one step, with its log kept by round
step() {
    local name=$1
    shift
    if ! "$@" > "$out/${name}_$round.log" 2>&1; then
        grep -v swig "$out/${name}_$round.log" | tail
        echo "spare stage: $level $name failed in round $round"
        rm -f "$out/6_eco.odb"
        exit 1
    fi
    grep '^Spares: [0-9]' "$out/${name}_$round.log" | tail -n 2 | sed 's/^/  /'
}

# Place, route and splice, then check the routing and extract the tie nets
# The router sees the held wiring as special wires, and so passed two Metal2 spacing errors
# against it that the check of the spliced database finds (run p24). The extraction also
# splits a few of its routes in pieces, as it did for one tie net of run p23. Such groups
# are placed elsewhere in the next round.
mkdir -p "$out/reports"
rm -f "$out/spare_avoid.txt" "$out/6_eco.odb"
for round in 1 2 3; do
    echo "spare stage: $level round $round"
    step insert env LEVEL="$level" START_DIR="$start" BUILD_DIR="$out" NUM_CORES="$threads" \
      openroad -python -exit spare/insert.py
    step route env LEVEL="$level" BUILD_DIR="$out" NUM_CORES="$threads" openroad -python -exit spare/route.py
    step splice env BUILD_DIR="$out" openroad -python -exit spare/splice.py
    step drc env BUILD_DIR="$out" NUM_CORES="$threads" openroad -no_init -exit spare/drc.tcl
    step extract env LEVEL="$level" BUILD_DIR="$out" NUM_CORES="$threads" EXTRACT_INPUT=6_eco.odb \
      EXTRACT_OUTPUT=spare_check.spef openroad -no_init -exit flow/extract.tcl
    if "$python" spare/verify.py "$out/spare_check.spef" --drc "$out/reports/spare_check_drc.rpt" \
      --boxes "$out/spare_boxes.txt" --avoid "$out/spare_avoid.txt" | tee "$out/verify_$round.log"; then
        echo "spare stage: $level done in round $round"
        exit 0
    fi
done
rm -f "$out/6_eco.odb"
echo "spare stage: $level tie nets still open or in violation after three rounds"
exit 1
