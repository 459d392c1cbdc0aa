#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD:-$root/build/unit}/gated_storage
jobs=${UNIT_JOBS:-4}
cd "$root"

# SOURCES
# Release 2.1's FIFO and queue, which make lowpower-sources patches into build/lowpower.
design=build/lowpower/design.json
if [ ! -f "$design" ]; then
  echo "gated_storage: FAIL ($design missing, run make lowpower-sources first)"
  exit 1
fi
rtl=$(dirname "$design")/src/rtl
sources="$rtl/dipladenia_pkg.sv $rtl/gray_pointer.sv $rtl/sync_cell.sv $rtl/clock_gate.sv $rtl/descriptor_fifo.sv $rtl/flop_fifo.sv"

run_bench() {
  dir=$1
  shift
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" -Mdir "$dir/obj" \
      --top-module gated_storage_tb "$@" tests/unit/kit_cells.sv tests/unit/gated_storage_tb.sv \
      > "$dir/build.log" 2>&1; then
    echo "no build (see $dir/build.log)"
    return
  fi
  "$dir/obj/Vgated_storage_tb" +verilator+seed+1 > "$dir/run.log" 2>&1 || true
  grep "^gated_storage: \(PASS\|FAIL\)" "$dir/run.log" | tail -n 1 || echo "no result (see $dir/run.log)"
}

# UNDAMAGED
failed=0
result=$(run_bench "$out/undamaged" $sources)
case $result in
  "gated_storage: PASS"*) echo "ok undamaged: $result" ;;
  *) echo "NOT AS EXPECTED: undamaged: $result"; failed=$((failed + 1)) ;;
esac

# CASES
# Each case damages one file of the sources ('# Damages:') and must make the bench fail.
for case in tests/cases/gated_storage/*.sed; do
  name=$(basename "$case" .sed)
  damaged=$(sed -n 's/^# Damages: //p' "$case")
  if [ -z "$damaged" ] || [ ! -f "$rtl/$damaged" ]; then
    echo "NO DAMAGE: $case names no file of $rtl"
    failed=$((failed + 1))
    continue
  fi
  mkdir -p "$out/$name"
  sed -f "$case" "$rtl/$damaged" > "$out/$name/$damaged"
  if cmp -s "$out/$name/$damaged" "$rtl/$damaged"; then
    echo "NO DAMAGE: $case left $damaged as it was"
    failed=$((failed + 1))
    continue
  fi
  files=$(echo "$sources" | tr ' ' '\n' | sed "s|^$rtl/$damaged\$|$out/$name/$damaged|")
  result=$(run_bench "$out/$name/bench" $files)
  case $result in
    "gated_storage: FAIL"*) echo "caught $name: $result" ;;
    *) echo "NOT CAUGHT: $name: $result"; failed=$((failed + 1)) ;;
  esac
done

echo "gated_storage cases: $failed not as expected"
[ "$failed" -eq 0 ]
