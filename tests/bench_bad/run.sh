#!/bin/sh
# Bench checks on bad inputs

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/bench_bad}
models=${MODELS:-$root/build/signoff/bench_top/bench/models.sv}
flags="--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --binary -j 4 --x-initial unique --x-assign unique"
failed=0
mkdir -p "$out"
cd "$root"

if [ ! -f "$models" ]; then
  echo "BENCH BAD FAIL: no macro models at $models; run the sign-off bench check first or set MODELS"
  exit 1
fi

top_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/dbf_top.json'))['files']))")
partition_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/dbf_partition.json'))['files']))")

# Build one bench from the given RTL files
build() {
  name=$1 top=$2
  shift 2
  echo "bench_bad: building $name"
  verilator $flags --Mdir "$out/$name" --prefix Vbench --top-module "$top" -o bench -I"$root/rtl" "$models" "$@" \
    > "$out/$name.build.log" 2>&1 || { echo "bench_bad: $name does not build"; tail -5 "$out/$name.build.log"; exit 1; }
}

# Expect a run to fail with the given message
expect_fail() {
  name=$1 log=$2 message=$3
  shift 3
  "$@" +period_ns=7.299 > "$log" 2>&1
  if tail -n 20 "$log" | grep -q "^BENCH FAIL" && grep -q "$message" "$log"; then
    echo "bench_bad: $name fails as it must: $(grep -m 1 "$message" "$log")"
  else
    echo "bench_bad: $name did not fail with '$message'"
    failed=1
  fi
}

# The loop check with the cancellation expected two cycles late
build top dbf_top_tb $top_files tb/dbf_top_tb.sv
expect_fail "loop taken as 8 cycles" "$out/loop_8.log" "cancellation loop" \
  "$out/top/bench" +test=loop +loop_cycles=8

# The ring reset synchronizer with its first stage never reset
mkdir -p "$out/rtl"
sed "/g_async_assert/,/end else begin/ { /stage1 <= 1'b0;/d }" rtl/reset_sync.sv > "$out/rtl/reset_sync.sv"
if cmp -s rtl/reset_sync.sv "$out/rtl/reset_sync.sv"; then
  echo "bench_bad: the synchronizer mutant was not made"
  exit 1
fi
mutant_top=$(echo "$top_files" | sed "s#rtl/reset_sync.sv#$out/rtl/reset_sync.sv#")
mutant_partition=$(echo "$partition_files" | sed "s#rtl/reset_sync.sv#$out/rtl/reset_sync.sv#")
build top_sync dbf_top_tb $mutant_top tb/dbf_top_tb.sv
expect_fail "top, early ring release" "$out/top_sync.log" "must be lost" \
  "$out/top_sync/bench" +test=reset_first
build phase_sync dbf_partition_phase_tb $mutant_partition tb/dbf_partition_phase_tb.sv
expect_fail "partition, early ring release" "$out/phase_sync.log" "must be lost" \
  "$out/phase_sync/bench" +skew=0

if [ $failed -ne 0 ]; then
  echo "BENCH BAD FAIL"
  exit 1
fi
echo "BENCH BAD PASS"
