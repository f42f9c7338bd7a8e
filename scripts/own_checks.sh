#!/usr/bin/env bash
# Project checks beside the sign-off command

set -u
build=${BUILD:-build}
make_command=${MAKE:-make}
logs=$build/own_checks
mkdir -p "$logs"
partition=$build/dbf_partition
top=$build/dbf_top
# A build that starts from routed databases has no placed or stitched one, so its checks
# name the final database here (FLOORPLAN_DATABASE, SCAN_DATABASE)
floorplan_database=${FLOORPLAN_DATABASE:-4_place.odb}
scan_database=${SCAN_DATABASE:-4_scan.odb}
failed=0
results=()

# Run one check, with its output in a log of its own
run_check() {
  local name=$1
  shift
  local log=$logs/$name.log
  local missing=""
  while [ "$1" != "--" ]; do
    [ -e "$1" ] || missing="$missing $1"
    shift
  done
  shift
  echo "Running $name"
  if [ -n "$missing" ]; then
    echo "missing:$missing" | tee "$log" | sed 's/^/  /'
    results+=("FAIL $name (missing$missing)")
    failed=1
    return
  fi
  if "$@" > "$log" 2>&1; then
    results+=("PASS $name")
  else
    results+=("FAIL $name (see $log)")
    failed=1
  fi
  tail -n 1 "$log" | sed 's/^/  /'
}

# Floorplan: the partition on its placed database, the top on its final one
run_check floorplan-partition "$partition/$floorplan_database" -- \
  env LEVEL=dbf_partition SETTINGS=flow/settings/dbf_partition.tcl DATABASE="$partition/$floorplan_database" \
  openroad -no_init -exit scripts/check_floorplan.tcl
run_check floorplan-top "$top/7_final.odb" -- \
  env LEVEL=dbf_top SETTINGS=flow/settings/dbf_top.tcl DATABASE="$top/7_final.odb" \
  openroad -no_init -exit scripts/check_floorplan.tcl

# Scan structure on the stitched databases
# The chain trace follows one port buffer only, so it reads the databases from before
# the clock tree, and the scan shift simulations below cover the final netlists. A final
# database needs SCAN_LINK_CELLS, which the trace then steps through.
run_check scan-structure-partition "$partition/$scan_database" -- \
  env LEVEL=dbf_partition BUILD_DIR="$partition" NUM_CORES=1 SCAN_ODB="$partition/$scan_database" \
  openroad -no_init -exit scripts/check_scan.tcl
run_check scan-structure-top "$top/$scan_database" -- \
  env LEVEL=dbf_top BUILD_DIR="$top" NUM_CORES=1 SCAN_ODB="$top/$scan_database" \
  openroad -no_init -exit scripts/check_scan.tcl

# Four-state reset check of the RTL
# Each make below gets the build folder on its command line, where it overrides one that
# was given to the make that started this script
run_check fourstate -- "$make_command" -s --no-print-directory fourstate BUILD="$build"

# Static IR drop of both levels together
run_check ir-levels "$build/signoff/dbf_partition/report.json" "$build/signoff/dbf_top/report.json" -- \
  python3 scripts/check_ir_levels.py --partition "$build/signoff/dbf_partition/report.json" \
  --top "$build/signoff/dbf_top/report.json" --suffix "${REPORT_SUFFIX:-}"

# Latency of every element in the RTL
run_check latency -- "$make_command" -s --no-print-directory latency BUILD="$build"

# SRAM input registers on the final netlists
run_check sram-resets-partition "$partition/7_final.v" -- \
  python3 scripts/check_sram_resets.py "$partition/7_final.v" --srams 4
run_check sram-resets-top "$top/7_final.v" -- \
  python3 scripts/check_sram_resets.py "$top/7_final.v" --srams 0

# Scan shift and flat timing
run_check scan-shift-partition -- "$make_command" -s --no-print-directory scan-shift-partition BUILD="$build"
run_check scan-shift-top -- "$make_command" -s --no-print-directory scan-shift-top BUILD="$build"
run_check flat-timing -- "$make_command" -s --no-print-directory flat-timing BUILD="$build"

echo "Own checks:"
for result in "${results[@]}"; do
  echo "$result"
done
if [ $failed -ne 0 ]; then
  echo "OWN CHECKS FAIL"
  exit 1
fi
echo "OWN CHECKS PASS"
