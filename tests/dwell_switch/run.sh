#!/usr/bin/env bash
# Dwell switch sweep over clock phases

set -u

# Take the bench binary and the work folder
bench=$1
work=$2
jobs=${DWELL_JOBS:-4}

# Phases: name, clk period in ns, ring_clk offset after a clk edge in ns
phases=${DWELL_PHASES:-"1 6.666 0.5
2 6.666 2.9
3 6.666 5.3
4 6.666 8.9
5 7.299 1.3"}

cases="A B C"
d_first=-12
d_last=50
points_per_case=$((d_last - d_first + 1))

mkdir -p "$work"
log=$work/sweep.log
: > "$log"
say() { echo "$*" | tee -a "$log"; }

# Run every case of every phase as its own simulation, in parallel
# Each case runs on its own, so that the runs share the jobs evenly and the last round is short.
start=$(date +%s)
say "dwell switch sweep: $(echo "$phases" | wc -l) phases, d $d_first to $d_last, cases $cases, $jobs at a time"
while read -r name period offset; do
  for case_name in $cases; do
    echo "$name $period $offset $case_name"
  done
done <<< "$phases" | xargs -P "$jobs" -L 1 sh -c '
  timeout 900 "$0" +phase=$1 +period_ns=$2 +ring_offset_ns=$3 +cases=$4 +d_first='"$d_first"' +d_last='"$d_last"' \
    > "'"$work"'/phase_$1_$4.log" 2>&1
  echo "phase $1 ($2 ns, offset $3 ns) case $4 done, exit $?"
' "$bench" | tee -a "$log"
say "runs took $(( $(date +%s) - start )) s"

# Check that every run finished with a verdict and judged every point
broken=0
failed=0
while read -r name period offset; do
  for case_name in $cases; do
    run_log=$work/phase_${name}_$case_name.log
    verdict=$(grep -v '^- ' "$run_log" 2>/dev/null | grep -v '^ *$' | grep '^DWELL SWITCH' | tail -n 1)
    judged=$(grep -c "^point $case_name phase $name d -\?[0-9]* position -\?[0-9]* \(BEFORE\|AFTER\|FAIL\)$" "$run_log" 2>/dev/null)
    if [ "${judged:-0}" -ne "$points_per_case" ]; then
      say "phase $name case $case_name: ${judged:-0} of $points_per_case points judged, see $run_log"
      broken=1
    fi
    case $verdict in
      "DWELL SWITCH PASS") ;;
      "DWELL SWITCH FAIL") failed=1 ;;
      *) say "phase $name case $case_name: no verdict (last '$verdict'), see $run_log"; broken=1 ;;
    esac
  done
done <<< "$phases"

# Outcome of every d, then the failing points in full
say ""
say "Outcome by d (a AFTER, b BEFORE, F FAIL, E ERROR), d from $d_first to $d_last"
while read -r name period offset; do
  edge=$(cat "$work"/phase_"$name"_*.log 2>/dev/null | grep -m 1 "^  edge 1 is" | sed 's/^  edge 1 is clk edge [0-9]*, //')
  say "phase $name, clk $period ns, ring_clk offset $offset ns: edge 1 $edge"
  for case_name in $cases; do
    map=$(awk -v c="$case_name" -v p="$name" '
      $1 == "point" && $2 == c && $4 == p {
        m = m (($9 == "AFTER") ? "a" : ($9 == "BEFORE") ? "b" : ($9 == "FAIL") ? "F" : "E")
      }
      END { print m }' "$work/phase_${name}_$case_name.log" 2>/dev/null)
    say "  case $case_name  $map"
  done
done <<< "$phases"

while read -r name period offset; do
  for case_name in $cases; do
    run_log=$work/phase_${name}_$case_name.log
    [ -f "$run_log" ] || continue
    if grep -q "^calibration FAIL" "$run_log"; then
      say ""
      say "Calibration of phase $name, run of case $case_name"
      awk '/^calibration FAIL/ { show = 1; print; next } show && /^  / { print; next } { show = 0 }' "$run_log" \
        | head -n 40 | tee -a "$log"
    fi
    if grep -q "^point .* \(FAIL\|ERROR\)$" "$run_log"; then
      say ""
      say "Failing points of phase $name, case $case_name"
      awk '/^point / { show = ($9 == "FAIL" || $9 == "ERROR") } show && !/^  edge 1 is/' "$run_log" | head -n 120 | tee -a "$log"
    fi
  done
done <<< "$phases"

# Summary per case and phase
say ""
printf "%-6s %-8s %-5s %7s %6s %5s %6s %16s %18s\n" Phase "clk ns" Case BEFORE AFTER FAIL ERROR "largest AFTER d" "smallest BEFORE d" | tee -a "$log"
while read -r name period offset; do
  for case_name in $cases; do
    awk -v c="$case_name" -v p="$name" -v t="$period" '
      $1 == "point" && $2 == c && $4 == p {
        n[$9]++
        if ($9 == "AFTER" && (!seen_after || $6 + 0 > after)) { after = $6 + 0; seen_after = 1 }
        if ($9 == "BEFORE" && (!seen_before || $6 + 0 < before)) { before = $6 + 0; seen_before = 1 }
      }
      END {
        printf "%-6s %-8s %-5s %7d %6d %5d %6d %16s %18s\n", p, t, c, n["BEFORE"], n["AFTER"], n["FAIL"], n["ERROR"],
          (seen_after ? after : "none"), (seen_before ? before : "none")
      }' "$work/phase_${name}_$case_name.log" 2>/dev/null | tee -a "$log"
  done
done <<< "$phases"

# Exit 1 only when every point was judged, so that a broken run never passes for a failing one
if [ $broken -ne 0 ]; then
  say "DWELL SWITCH FAIL: a run broke or left points unjudged"
  exit 2
elif [ $failed -ne 0 ]; then
  say "DWELL SWITCH FAIL"
  exit 1
fi
say "DWELL SWITCH PASS"
