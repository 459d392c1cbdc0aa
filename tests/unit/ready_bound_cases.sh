#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD:-$root/build/unit}/ready_bound_cases
jobs=${UNIT_JOBS:-4}
cd "$root"

# SOURCES
grade_design=build/grade/design.json
if [ ! -f "$grade_design" ]; then
  echo "ready_bound cases: FAIL ($grade_design missing, run make grade-sources first)"
  exit 1
fi
grade_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$grade_design")
models="tests/unit/kit_cells.sv models/fakeram_256x128.v models/fakeregfile_64x64.v models/fakeregfile_128x64.v"

# CASES
# Each case damages one file of the grade's sources ('# Damages:') and every 'Expected:' line names a
# test of the bench and the start of the result line that it must print.
matched=0
missed=0
for case in tests/cases/ready_bound/*.sed; do
  name=$(basename "$case" .sed)
  dir=$out/$name
  damaged=$(sed -n 's/^# Damages: //p' "$case")
  original=$(echo "$grade_files" | tr ' ' '\n' | grep "/$damaged\$" || true)
  if [ -z "$damaged" ] || [ -z "$original" ]; then
    echo "NO DAMAGE: $case names no file of $grade_design"
    missed=$((missed + 1))
    continue
  fi

  rm -rf "$dir"
  mkdir -p "$dir"
  sed -f "$case" "$original" > "$dir/$damaged"
  if cmp -s "$dir/$damaged" "$original"; then
    echo "NO DAMAGE: $case left $damaged as it was"
    missed=$((missed + 1))
    continue
  fi

  files=$(echo "$grade_files" | tr ' ' '\n' | sed "s|^$original\$|$dir/$damaged|")
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      -Mdir "$dir/obj" --top-module ready_bound_tb $files $models tests/unit/ready_bound_tb.sv \
      > "$dir/build.log" 2>&1; then
    echo "NO BUILD: $case does not build (see $dir/build.log)"
    missed=$((missed + 1))
    continue
  fi

  sed -n 's/^# Expected: //p' "$case" > "$dir/expected"
  while read -r expected; do
    test=$(echo "$expected" | sed -n 's/^ready_bound \([a-z0-9_]*\): .*/\1/p')
    log=$dir/$test.log
    "$dir/obj/Vready_bound_tb" +verilator+seed+1 +test="$test" > "$log" 2>&1 || true
    result=$(grep "^ready_bound $test: \(PASS\|FAIL\)" "$log" | tail -n 1)
    case $result in
      "$expected"*)
        echo "ok $name: $result"
        matched=$((matched + 1))
        ;;
      *)
        echo "NOT AS EXPECTED: $name expected '$expected', got '${result:-no result}' (see $log)"
        missed=$((missed + 1))
        ;;
    esac
  done < "$dir/expected"
done

echo "ready_bound cases: $matched as expected, $missed not"
[ "$missed" -eq 0 ]
