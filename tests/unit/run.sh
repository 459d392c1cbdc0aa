#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD:-$root/build/unit}
jobs=${UNIT_JOBS:-4}
mkdir -p "$out"
cd "$root"

package=rtl/dipladenia_pkg.sv
wrappers="rtl/clock_gate.sv rtl/clock_mux.sv rtl/sync_cell.sv rtl/reset_sync.sv rtl/bank_ram.sv rtl/regfile_64x64.sv rtl/regfile_128x64.sv"
models="tests/unit/kit_cells.sv models/fakeram_256x128.v models/fakeregfile_64x64.v models/fakeregfile_128x64.v"
path="rtl/pixel_input.sv rtl/color_converter.sv rtl/chroma_decimator.sv rtl/pixel_packer.sv rtl/panel_output.sv"

# LINT
for top in pixel_input color_converter chroma_decimator pixel_packer panel_output; do
  verilator --lint-only --quiet -Wall tests/unit/lint.vlt $package $path --top-module $top
done
for top in clock_gate clock_mux sync_cell reset_sync bank_ram regfile_64x64 regfile_128x64; do
  verilator --lint-only --quiet -Wall tests/unit/lint.vlt $models $wrappers --top-module $top
done
echo "lint: PASS"

# TESTS
passed=0
failed=0
run_test() {
  name=$1
  shift
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      -Mdir "$out/$name" --top-module "${name}_tb" "$@" "tests/unit/${name}_tb.sv" \
      > "$out/$name.build.log" 2>&1; then
    echo "$name: FAIL (build, see $out/$name.build.log)"
    failed=$((failed + 1))
    return
  fi
  "$out/$name/V${name}_tb" +verilator+seed+1 > "$out/$name.log" 2>&1 || true
  grep "^$name: " "$out/$name.log" | tail -n 1
  if grep -q "^$name: PASS" "$out/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

run_test wrappers $models $wrappers
run_test converter $package tests/unit/reference_pkg.sv rtl/color_converter.sv rtl/chroma_decimator.sv
run_test packer $package tests/unit/reference_pkg.sv rtl/pixel_packer.sv
run_test input $package rtl/pixel_input.sv
run_test panel rtl/panel_output.sv
run_test chain $package tests/unit/reference_pkg.sv rtl/pixel_input.sv rtl/color_converter.sv rtl/chroma_decimator.sv rtl/pixel_packer.sv

echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
