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
axi="rtl/axi_write_master.sv rtl/burst_tracker.sv"
crossing="rtl/reset_sync.sv rtl/sync_cell.sv rtl/settings_cdc.sv rtl/event_cdc.sv"
buffer="rtl/write_buffer.sv rtl/frame_admission.sv rtl/occupancy_counter.sv rtl/word_writer.sv rtl/drain_scheduler.sv
  rtl/tile_sequencer.sv rtl/flop_fifo.sv rtl/bank_ram.sv rtl/clock_gate.sv"
fifos="rtl/reset_sync.sv rtl/sync_cell.sv rtl/link_clear.sv rtl/drain_fifo.sv rtl/descriptor_fifo.sv rtl/panel_fifo.sv
  rtl/panel_output.sv rtl/gray_pointer.sv rtl/regfile_64x64.sv rtl/regfile_128x64.sv rtl/clock_gate.sv"

# LINT
for top in pixel_input color_converter chroma_decimator pixel_packer panel_output; do
  verilator --lint-only --quiet -Wall tests/unit/lint.vlt $package $path --top-module $top
done
for top in clock_gate clock_mux sync_cell reset_sync bank_ram regfile_64x64 regfile_128x64; do
  verilator --lint-only --quiet -Wall tests/unit/lint.vlt $models $wrappers --top-module $top
done
echo "lint: PASS"

# TESTS
# A bench that does not build counts as one failure, and a run passes only on its own PASS line.
passed=0
failed=0
built=""

build() {
  name=$1
  shift
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      -Mdir "$out/$name" --top-module "${name}_tb" "$@" "tests/unit/${name}_tb.sv" \
      > "$out/$name.build.log" 2>&1; then
    built=$name
  else
    echo "$name: FAIL (build, see $out/$name.build.log)"
    failed=$((failed + 1))
    built=""
  fi
}

run() {
  label=$1
  shift
  [ -n "$built" ] || return 0
  log="$out/$(echo "$label" | tr ' ' '.').log"
  "$out/$built/V${built}_tb" +verilator+seed+1 "$@" > "$log" 2>&1 || true
  if grep -q "^$label: PASS" "$log"; then
    grep "^$label: PASS" "$log" | tail -n 1
    passed=$((passed + 1))
  else
    echo "$label: FAIL (see $log)"
    failed=$((failed + 1))
  fi
}

build wrappers $models $wrappers
run wrappers
build converter $package tests/unit/reference_pkg.sv rtl/color_converter.sv rtl/chroma_decimator.sv
run converter
build packer $package tests/unit/reference_pkg.sv rtl/pixel_packer.sv
run packer
build input $package rtl/pixel_input.sv
run input
build panel rtl/panel_output.sv
run panel
build chain $package tests/unit/reference_pkg.sv rtl/pixel_input.sv rtl/color_converter.sv rtl/chroma_decimator.sv rtl/pixel_packer.sv
run chain

build cfg_register $package rtl/register_port.sv
run cfg_register
build cfg_crossing $package $crossing
run cfg_crossing
build axi_master $package $axi
run axi_master

build wb_buffer $package $buffer tests/unit/kit_cells.sv models/fakeram_256x128.v
for test in linear tile rate slow threshold leak stall short cut live layout own_reset clear; do
  run "wb_buffer $test" +test=$test
done
build wb_fifos $package $fifos tests/unit/kit_cells.sv models/fakeregfile_64x64.v models/fakeregfile_128x64.v
for test in traffic together; do
  run "wb_fifos $test" +test=$test
done

# The whole block from the release 2.0 sources, which make grade-sources patches into build/grade,
# or from the design description in READY_BOUND_DESIGN.
grade_design=${READY_BOUND_DESIGN:-build/grade/design.json}
if [ -f "$grade_design" ]; then
  grade_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$grade_design")
  build ready_bound $grade_files $models
  for test in linear_floor linear_default linear_mid linear_top rgb565_floor rgb565_mid yuyv_top \
      tile_floor tile_mid tile_top; do
    run "ready_bound $test" +test=$test
  done
else
  echo "ready_bound: FAIL ($grade_design missing, run make grade-sources first)"
  failed=$((failed + 1))
fi

echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
