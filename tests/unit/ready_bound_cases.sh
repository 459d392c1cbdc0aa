#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
jobs=${UNIT_JOBS:-4}
cd "$root"

# SETTINGS
# READY_BOUND_DESIGN: the design description whose RTL is tested (default the grade's).
# READY_BOUND_NETLIST: a gate netlist of the block, tested in place of the RTL.
# READY_BOUND_CASES: the folder of failure cases. READY_BOUND_PLAIN=1: every test also runs on the
# undamaged design first and must pass.
design=${READY_BOUND_DESIGN:-build/grade/design.json}
netlist=${READY_BOUND_NETLIST:-}
plain=${READY_BOUND_PLAIN:-0}
if [ -n "$netlist" ]; then
  cases=${READY_BOUND_CASES:-tests/cases/ready_bound_netlist}
  out=${READY_BOUND_BUILD:-$root/build/unit/ready_bound_netlist}
else
  cases=${READY_BOUND_CASES:-tests/cases/ready_bound}
  out=${READY_BOUND_BUILD:-${UNIT_BUILD:-$root/build/unit}/ready_bound_cases}
fi
tests="linear_floor linear_default linear_mid linear_top rgb565_floor rgb565_mid yuyv_top tile_floor tile_mid tile_top"
models="models/fakeram_256x128.v models/fakeregfile_64x64.v models/fakeregfile_128x64.v"
flags="-Wno-fatal -Wno-lint -Wno-style"
runflags=""
mkdir -p "$out"

# SOURCES
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "ready_bound cases: FAIL (netlist $netlist missing)"
    exit 1
  fi

  # Cell models: the platform's stdcell Verilog for the gates, and tests/lockstep/asap7_seq_cells.v
  # for the flops, latches and clock gates, whose table models pass values through in Verilator.
  # Their RVT names are copied for each threshold flavour that the netlist uses.
  cells=${READY_BOUND_CELLS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
  gates=$(ls "$cells"/asap7sc7p5t_*.v 2>/dev/null | grep -v '_SEQ_' || true)
  if [ -z "$gates" ] || [ ! -f "$cells/empty.v" ]; then
    echo "ready_bound cases: FAIL (no cell models in $cells)"
    exit 1
  fi
  mkdir -p "$out/cells"
  flavours=$(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//')
  cell_files=""
  for flavour in $flavours; do
    cat $gates "$cells/empty.v" tests/lockstep/asap7_seq_cells.v | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      > "$out/cells/cells_$flavour.v"
    cell_files="$cell_files $out/cells/cells_$flavour.v"
  done
  missing=$(grep -o '^ *[A-Za-z0-9_]*_ASAP7_75t_[A-Z]* ' "$netlist" | tr -d ' ' | sort -u |
    while read -r cell; do grep -q "^\(module \|\`ASAP7_[A-Z]*(\)$cell\b" $cell_files || echo "$cell"; done)
  if [ -n "$missing" ]; then
    echo "ready_bound cases: FAIL (no model for $(echo $missing))"
    exit 1
  fi

  # Probe: the netlist keeps the drain's read strobe register under its RTL name. Its output is
  # QN on the kit's flops, so the probe inverts it; the bench checks that it is low in reset.
  strobe=${READY_BOUND_STROBE:-u_write_buffer.u_drain.read_valid}
  pattern=$(echo "$strobe" | sed 's/\./\\./g')
  flops=$(grep -o "^ *[A-Za-z0-9_]* \\\\$pattern\(\$[^ ]*\)\{0,1\} " "$netlist" | sed 's/^ *//; s/ *$//' || true)
  if [ "$(echo "$flops" | grep -c .)" -ne 1 ]; then
    echo "ready_bound cases: FAIL (no single register $strobe in $netlist: '$(echo $flops)')"
    exit 1
  fi
  cell=${flops%% *}
  instance=${flops#* }
  case $cell in
    SDFH*|SDFL*|DFFHQN*|DFFLQN*|DFFASRHQN*) pin=QN; invert="!" ;;
    DFFHQ*|DFFLQ*) pin=Q; invert="" ;;
    *)
      echo "ready_bound cases: FAIL ($strobe is a $cell, not a known flop)"
      exit 1
      ;;
  esac
  printf '`define READY_BOUND_READ_STROBE (%sdut.%s .%s)\n' "$invert" "$instance" "$pin" > "$out/probe.sv"
  echo "ready_bound: read strobe probe $(sed 's/^`define READY_BOUND_READ_STROBE //' "$out/probe.sv") ($cell)"
  sources="$netlist"
  support="$cell_files $models $out/probe.sv"
  flags="$flags -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-UNOPTFLAT --timescale 1ns/1ps --x-initial unique --x-assign unique"
  runflags="+verilator+rand+reset+2"
else
  if [ ! -f "$design" ]; then
    echo "ready_bound cases: FAIL ($design missing, run make grade-sources first)"
    exit 1
  fi
  sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  support="tests/unit/kit_cells.sv $models"
fi

# BUILD AND RUN
build() {
  dir=$1
  shift
  verilator --binary --timing $flags -j "$jobs" -Mdir "$dir/obj" --top-module ready_bound_tb \
    "$@" $support tests/unit/ready_bound_tb.sv > "$dir/build.log" 2>&1
}

result() {
  "$1/obj/Vready_bound_tb" +verilator+seed+1 $runflags +test="$2" > "$1/$2.log" 2>&1 || true
  grep "^ready_bound $2: \(PASS\|FAIL\)" "$1/$2.log" | tail -n 1
}

matched=0
missed=0

# UNDAMAGED
if [ "$plain" = 1 ]; then
  dir=$out/undamaged
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! build "$dir" $sources; then
    echo "NO BUILD: the undamaged design does not build (see $dir/build.log)"
    missed=$((missed + 1))
  else
    for test in $tests; do
      line=$(result "$dir" "$test")
      case $line in
        "ready_bound $test: PASS"*)
          echo "ok undamaged: $line"
          matched=$((matched + 1))
          ;;
        *)
          echo "NOT AS EXPECTED: undamaged $test: '${line:-no result}' (see $dir/$test.log)"
          missed=$((missed + 1))
          ;;
      esac
    done
  fi
fi

# CASES
# Each case damages one file of the sources ('# Damages:', or 'netlist' for the netlist) and every
# 'Expected:' line names a test of the bench and the start of the result line that it must print.
found=0
for case in "$cases"/*.sed; do
  [ -f "$case" ] || continue
  found=$((found + 1))
  name=$(basename "$case" .sed)
  dir=$out/$name
  damaged=$(sed -n 's/^# Damages: //p' "$case")
  if [ -n "$netlist" ] && [ "$damaged" = netlist ]; then
    original=$netlist
    damaged=$(basename "$netlist")
  elif [ -n "$netlist" ]; then
    original=""
  else
    original=$(echo "$sources" | tr ' ' '\n' | grep "/$damaged\$" || true)
  fi
  if [ -z "$damaged" ] || [ -z "$original" ]; then
    echo "NO DAMAGE: $case names no file of ${netlist:-$design}"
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

  files=$(echo "$sources" | tr ' ' '\n' | sed "s|^$original\$|$dir/$damaged|")
  if ! build "$dir" $files; then
    echo "NO BUILD: $case does not build (see $dir/build.log)"
    missed=$((missed + 1))
    continue
  fi

  sed -n 's/^# Expected: //p' "$case" > "$dir/expected"
  if [ ! -s "$dir/expected" ]; then
    echo "NOT AS EXPECTED: $case has no Expected line"
    missed=$((missed + 1))
  fi
  while read -r expected; do
    test=$(echo "$expected" | sed -n 's/^ready_bound \([a-z0-9_]*\): .*/\1/p')
    line=$(result "$dir" "$test")
    case $line in
      "$expected"*)
        echo "ok $name: $line"
        matched=$((matched + 1))
        ;;
      *)
        echo "NOT AS EXPECTED: $name expected '$expected', got '${line:-no result}' (see $dir/$test.log)"
        missed=$((missed + 1))
        ;;
    esac
  done < "$dir/expected"
done
if [ "$found" -eq 0 ]; then
  echo "NOT AS EXPECTED: no case in $cases"
  missed=$((missed + 1))
fi

echo "ready_bound cases: $matched as expected, $missed not"
[ "$missed" -eq 0 ]
