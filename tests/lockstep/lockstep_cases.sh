#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${LOCKSTEP_CASES_BUILD:-$root/build/lockstep/cases}
cases=${LOCKSTEP_CASES:-tests/cases/lockstep}
plain=${LOCKSTEP_PLAIN:-0}
cd "$root"

mkdir -p "$out"
matched=0
missed=0

# UNDAMAGED
# Release 2.1 as it is must pass every run.
if LOCKSTEP_BUILD="$out/undamaged" sh tests/lockstep/lockstep.sh > "$out/undamaged.log" 2>&1; then
  echo "ok undamaged: $(tail -n 1 "$out/undamaged.log")"
  matched=$((matched + 1))
else
  echo "NOT AS EXPECTED: undamaged: $(tail -n 1 "$out/undamaged.log") (see $out/undamaged.log)"
  missed=$((missed + 1))
fi

# CASES
# Each case damages one file of release 2.1's sources ('# Damages:'). The lockstep must fail on
# mismatches, and every 'Expected:' line must start one of its verdict lines. The locked bench's own
# verdict in the same runs is listed beside it; LOCKSTEP_PLAIN=1 also builds the bench alone.
found=0
for case in "$cases"/*.sed; do
  [ -f "$case" ] || continue
  found=$((found + 1))
  name=$(basename "$case" .sed)
  log=$out/$name.log
  if LOCKSTEP_CASE="$case" LOCKSTEP_BUILD="$out/$name" sh tests/lockstep/lockstep.sh > "$log" 2>&1; then
    echo "NOT CAUGHT: $name: $(tail -n 1 "$log") (see $log)"
    missed=$((missed + 1))
    continue
  fi
  if grep -q 'NO DAMAGE\|NO BUILD' "$log" || ! grep -q '^lockstep .*: FAIL ([0-9]* compares, [1-9][0-9]* mismatches' "$log"; then
    echo "NOT AS EXPECTED: $name failed without a mismatch: $(grep -m 1 'FAIL' "$log" || tail -n 1 "$log") (see $log)"
    missed=$((missed + 1))
    continue
  fi
  bad=0
  sed -n 's/^# Expected: //p' "$case" > "$out/$name.expected"
  [ -s "$out/$name.expected" ] || { echo "NOT AS EXPECTED: $case has no Expected line"; bad=1; }
  while read -r expected; do
    if ! awk -v e="$expected" 'index($0, e) == 1 { found = 1 } END { exit !found }' "$log"; then
      echo "NOT AS EXPECTED: $name expected '$expected' (see $log)"
      bad=1
    fi
  done < "$out/$name.expected"
  caught=$(grep -c '^lockstep .*: FAIL (' "$log" || true)
  runs=$(grep -c '^lockstep .*: \(PASS\|FAIL\) (' "$log" || true)
  bench_failed=$(grep '^lockstep .*: FAIL (' "$log" | grep -v 'bench: BENCH PASS' | sed 's/^lockstep \([^:]*\):.*/\1/' | tr '\n' ' ')
  if [ "$bad" -eq 0 ]; then
    echo "ok $name: lockstep fails $caught of $runs runs; the bench's own verdict fails in: ${bench_failed:-none}"
    echo "  $(grep -m 1 '^  LOCKSTEP MISMATCH' "$log" | sed 's/^ *//')"
    matched=$((matched + 1))
  else
    missed=$((missed + 1))
  fi

  # BENCH ALONE
  if [ "$plain" = 1 ]; then
    LOCKSTEP_CHECK=0 LOCKSTEP_CASE="$case" LOCKSTEP_BUILD="$out/$name.bench" sh tests/lockstep/lockstep.sh \
      > "$out/$name.bench.log" 2>&1 || true
    if grep -q '^bench: [0-9]* passed, [0-9]* failed' "$out/$name.bench.log"; then
      alone=$(grep '^bench .*: FAIL (' "$out/$name.bench.log" | sed 's/^bench \([^:]*\):.*/\1/' | tr '\n' ' ')
      echo "  $name, bench alone: $(tail -n 1 "$out/$name.bench.log"); failing runs: ${alone:-none}"
    else
      echo "NOT AS EXPECTED: $name, bench alone did not run: $(tail -n 1 "$out/$name.bench.log")"
      missed=$((missed + 1))
    fi
  fi
done
if [ "$found" -lt 2 ]; then
  echo "NOT AS EXPECTED: $found cases in $cases, at least 2 needed"
  missed=$((missed + 1))
fi

echo "lockstep cases: $matched as expected, $missed not"
[ "$missed" -eq 0 ]
