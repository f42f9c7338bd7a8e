#!/usr/bin/env bash
# Hand-off views
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=${HANDOFF:-$build/handoff}
work=${out}_work
flat=${FLAT:-$build/flat}
integration=${HANDOFF_BUDGETS:-doc/integration.rst}
threads=${HANDOFF_THREADS:-4}
python=${PYTHON:-python3}
klayout_python=${PYTHON_EXE:?PYTHON_EXE names the Python that has the klayout module}
# Each release has a date of its own for the GDS headers, which make passes in
date=${SOURCE_DATE_EPOCH:?SOURCE_DATE_EPOCH must give the date of the release}
# Release 1.2 on also writes that date into the parasitics' header, since the flow writes
# the time of extraction there and a rebuilt level would otherwise change the hand-off
spef_date=${HANDOFF_SPEF_DATE:-}
spare_tables=${HANDOFF_SPARE_TABLES:-}
# Release 1.3 on also names each used spare's nets in the spare tables, holds the levels in
# HANDOFF_USED_SPARES to the change's list of used spares, and compares each level's GDS
# with the release in HANDOFF_LAYERS_BASE layer by layer
spare_nets=${HANDOFF_SPARE_NETS:-}
used_spares_levels=${HANDOFF_USED_SPARES:-}
layers_base=${HANDOFF_LAYERS_BASE:-}
# A speed grade names its sign-off configurations with a suffix (_150), takes its budget
# table from the named section of HANDOFF_BUDGETS and judges flat timing against the
# plan's section of that name
signoff_suffix=${HANDOFF_SIGNOFF_SUFFIX:-}
budget_section=${HANDOFF_BUDGET_SECTION:-}
corners="slow fast typ"
declare -A corner_name=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C [typ]=typ_1p20V_25C)
# Sign-off extracts once with the kit's nominal rules and scales capacitance by corner
declare -A corner_scale=([slow]=1.12 [fast]=0.88 [typ]=1)
levels="dbf_partition dbf_top"
layer_map=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
layer_names=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

passed=0
failed=0
failures=()

# Run one step, log it, and count the result
step() {
    local name=$1
    shift
    local log=$work/logs/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "handoff: $name passed in $((SECONDS - start)) s"
        echo "$name PASS" >> "$work/verdicts.txt"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "handoff: $name FAILED in $((SECONDS - start)) s, log in $log"
        tail -n 5 "$log" | sed 's/^/    /'
        echo "$name FAIL" >> "$work/verdicts.txt"
    fi
}

# Stop a step on a missing input
require() {
    local path
    for path in "$@"; do
        if [ ! -s "$path" ]; then
            echo "missing input $path"
            return 1
        fi
    done
}

copy() {
    require "$1" && cp "$1" "$2"
}

scale_spef() {
    local source=$1 target=$2 scale=$3
    require "$source" || return 1
    local header=""
    if [ -n "$spef_date" ]; then
        grep -q '^\*DATE ' <(sed -n 3p "$source") || { echo "$source has no date on line 3"; return 1; }
        header="3s/^\*DATE .*/*DATE \"$(date -u -d @"$date" '+%H:%M:%S %A %B %-d, %Y')\"/;"
    fi
    sed "${header}12s/^\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" "$source" > "$target"
    grep -qx "\*C_UNIT $scale PF" <(sed -n 12p "$target") || { echo "$source has no '*C_UNIT 1 PF' on line 12"; return 1; }
}

echo "handoff: building $out from $build at $(git rev-parse --short HEAD), dates $(date -u -d @"$date" '+%Y-%m-%d %H:%M:%S') UTC"
rm -rf "$out" "$work"
mkdir -p "$out/constraints" "$out/flat" "$work/logs" "$work/facts" "$work/arcs"
for level in $levels; do
    mkdir -p "$out/$level"
done
partition=$build/dbf_partition
top=$build/dbf_top

# Copy the partition's views
# The flow builds them, with the timing models from each corner's parasitics
step partition-netlist copy "$partition/7_final.v" "$out/dbf_partition/dbf_partition.v"
step partition-abstract copy "$partition/dbf_partition.lef" "$out/dbf_partition/dbf_partition.lef"
for corner in $corners; do
    step partition-model-$corner copy "$partition/dbf_partition_$corner.lib" \
      "$out/dbf_partition/dbf_partition_${corner_name[$corner]}.lib"
done

# Write each level's parasitics by corner
for level in $levels; do
    for corner in $corners; do
        step $level-parasitics-$corner scale_spef "$build/$level/7_final.spef" \
          "$out/$level/${level}_${corner_name[$corner]}.spef" "${corner_scale[$corner]}"
    done
done

# Write the top's views
# Each timing model reads the partition's model and the top's parasitics of its corner
step top-netlist copy "$top/7_final.v" "$out/dbf_top/dbf_top.v"
step top-abstract env LEVEL=dbf_top BUILD_DIR="$top" NUM_CORES="$threads" VIEW=lef \
  VIEW_FILE="$out/dbf_top/dbf_top.lef" openroad -no_init -exit flow/views_top.tcl
for corner in $corners; do
    step top-model-$corner env LEVEL=dbf_top BUILD_DIR="$top" NUM_CORES="$threads" VIEW=$corner \
      VIEW_SPEF="$out/dbf_top/dbf_top_${corner_name[$corner]}.spef" \
      PARTITION_MODEL="$out/dbf_partition/dbf_partition_${corner_name[$corner]}.lib" \
      VIEW_FILE="$out/dbf_top/dbf_top_${corner_name[$corner]}.lib" openroad -no_init -exit flow/views_top.tcl
done

# Copy each level's GDS with the commit's date in its headers
for level in $levels; do
    step $level-gds $python scripts/handoff_gds_dates.py "$build/$level/final.gds" "$out/$level/$level.gds" \
      --epoch "$date"
done

# Write each level's spare table
if [ -n "$spare_tables" ]; then
    for level in $levels; do
        used_spares=""
        if [[ " $used_spares_levels " == *" $level "* ]]; then
            used_spares=$build/$level/used_spares.tsv
        fi
        step $level-spares env LEVEL=$level DATABASE="$build/$level/7_final.odb" \
          TABLE="$out/$level/${level}_spares.tsv" SPARE_TABLE_NETS="$spare_nets" USED_SPARES="$used_spares" \
          openroad -no_init -exit scripts/spare_table.tcl
    done
fi

# Compare each level's GDS with the earlier release's, layer by layer
compare_layers() {
    require "$1" "$2" || return 1
    $klayout_python scripts/compare_gds_layers.py "$1" "$2" --layers "$layer_names" --threads "$threads" > "$3"
}
if [ -n "$layers_base" ]; then
    for level in $levels; do
        step $level-layers compare_layers "$layers_base/$level/final.gds" "$build/$level/final.gds" \
          "$out/$level/${level}_layers.txt"
    done
fi

# Copy the constraints by mode, the budget table and the flat timing reports
for level in $levels; do
    step $level-constraints $python scripts/check_handoff.py constraints "signoff/$level$signoff_suffix.toml" \
      "$out/constraints/$level"
done
step budgets $python scripts/check_handoff.py budgets "$integration" "$out/budgets.rst" \
  ${budget_section:+--section "$budget_section"}
copy_flat() {
    require "$flat/flat_timing.rst" && cp "$flat/flat_timing.rst" "$out/flat/" || return 1
    local session name
    for session in func_slow func_fast shift_slow shift_fast; do
        mkdir -p "$out/flat/$session"
        for name in summary.txt ports.txt setup_paths.txt hold_paths.txt port_paths.txt; do
            copy "$flat/$session/$name" "$out/flat/$session/$name" || return 1
        done
    done
    $python scripts/check_handoff.py flat "$out/flat" || return 1
    # Judge the copied sessions again, against the plan's budgets
    $python scripts/flat_report.py --plan doc/plan.rst ${budget_section:+--section "$budget_section"} \
      --out "$work/flat_verdict.rst" \
      "$out/flat/func_slow" "$out/flat/func_fast" "$out/flat/shift_slow" "$out/flat/shift_fast"
}
step flat copy_flat

# Check the parasitics against the ones that each level's sign-off timed
for level in $levels; do
    for corner in $corners; do
        step check-$level-parasitics-$corner $python scripts/check_handoff.py spef \
          "$out/$level/${level}_${corner_name[$corner]}.spef" \
          "$build/signoff/$level/parasitics/${corner_name[$corner]}.spef" "${corner_scale[$corner]}"
    done
done

# Check each abstract and GDS against its database
for level in $levels; do
    step $level-facts env DATABASE="$build/$level/7_final.odb" FACTS="$work/facts/$level.txt" \
      openroad -no_init -exit scripts/check_layout_facts.tcl
    step check-$level-abstract $klayout_python scripts/check_abstract.py --lef "$out/$level/$level.lef" \
      --facts "$work/facts/$level.txt"
done
step check-dbf_partition-gds $klayout_python scripts/check_gds.py --gds "$out/dbf_partition/dbf_partition.gds" \
  --facts "$work/facts/dbf_partition.txt" --map "$layer_map"
step check-dbf_top-gds $klayout_python scripts/check_gds.py --gds "$out/dbf_top/dbf_top.gds" \
  --facts "$work/facts/dbf_top.txt" --map "$layer_map" --cell dbf_partition="$out/dbf_partition/dbf_partition.gds"

# Check each timing model against its level's timing at the same corner
# A model must match within 2 ps. Its rounding, its output tables, linear between load
# points, and the lumped output load account for under 1 ps, while a model written with
# the nominal parasitics or the kit's newer cell library was off by 5 to 100 ps.
tolerance_ps=2
for corner in $corners; do
    name=${corner_name[$corner]}
    block_model=$out/dbf_partition/dbf_partition_$name.lib
    for level in $levels; do
        block=$([ $level = dbf_top ] && echo "$block_model" || true)
        step $level-arcs-$corner env LEVEL=$level CORNER=$corner DATABASE="$build/$level/7_final.odb" \
          SPEF="$out/$level/${level}_$name.spef" BLOCK_MODEL="$block" ARCS="$work/arcs/${level}_$corner.txt" \
          NUM_CORES="$threads" openroad -no_init -exit scripts/check_model_arcs.tcl
        step check-$level-model-$corner $python scripts/check_model.py --model "$out/$level/${level}_$name.lib" \
          --arcs "$work/arcs/${level}_$corner.txt" ${block:+--block-model "$block"} --tolerance-ps $tolerance_ps
    done
done

# List every check's verdict, and every file with its checksum
cp "$work/verdicts.txt" "$out/CHECKS"
step manifest $python scripts/check_handoff.py manifest "$out"

if [ "$failed" -gt 0 ]; then
    echo "handoff: failed steps: ${failures[*]}"
fi
echo "handoff: $passed passed, $failed failed, logs in $work/logs"
[ "$failed" -eq 0 ] && echo "HANDOFF PASS $out" || echo "HANDOFF FAIL $out"
[ "$failed" -eq 0 ]
