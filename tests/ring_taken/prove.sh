#!/bin/sh
# Ring node frame flag proof

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/ring_taken}
mkdir -p "$out"
cd "$root/tests/ring_taken"

# Prove the check with the specified answer time
echo "ring_taken: legal, the clk side answers within 12 cycles (expect PASS)"
sby -f -d "$out/legal" ring_taken.sby legal > "$out/legal.log" 2>&1
legal=$(cat "$out/legal/status" 2>/dev/null || echo "NO STATUS")
echo "ring_taken: legal: $legal"

# Show the check failing when the clk side may take 60 cycles
echo "ring_taken: slow_answer, the clk side may take 60 cycles (expect FAIL)"
sby -f -d "$out/slow_answer" ring_taken.sby slow_answer > "$out/slow_answer.log" 2>&1
slow=$(cat "$out/slow_answer/status" 2>/dev/null || echo "NO STATUS")
echo "ring_taken: slow_answer: $slow"

case "$legal" in
  PASS*) ;;
  *) echo "RING TAKEN FAIL: the proof did not pass"; exit 1 ;;
esac
case "$slow" in
  FAIL*) ;;
  *) echo "RING TAKEN FAIL: the check did not fail on slow answers"; exit 1 ;;
esac
echo "RING TAKEN PASS"
