#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

design=${LOCKSTEP_DESIGN:-build/lowpower/design.json}
reference=${LOCKSTEP_REFERENCE:-build/grade/design.json}
out=${LOCKSTEP_BUILD:-build/lockstep/run}
case_file=${LOCKSTEP_CASE:-}
inits=${LOCKSTEP_INITS:-zeros ones}
jobs=${LOCKSTEP_JOBS:-4}
limit=${LOCKSTEP_TIMEOUT:-600}
check=${LOCKSTEP_CHECK:-1}
checker=tests/lockstep/lockstep_check.sv
models="tests/unit/kit_cells.sv"
prefix=rel20_

label=lockstep
[ "$check" = 1 ] || label=bench
[ "$jobs" -le 4 ] || jobs=4

die() {
  echo "$label: FAIL ($1)"
  exit 1
}

command -v verilator > /dev/null || die "verilator not on PATH"
command -v python3 > /dev/null || die "python3 not on PATH"
for f in "$design" "$reference" "$checker" $models; do
  [ -f "$f" ] || die "$f missing"
done

rm -rf "$out"
mkdir -p "$out/reference" "$out/runs"

# DESIGN DESCRIPTIONS
# One line per item: 'file', 'bench', 'inc', 'top', 'run' or 'period', then its value.
describe() {
  python3 - "$1" <<'EOF'
import json, sys
d = json.load(open(sys.argv[1]))
for f in d["files"]:
    print("file", f)
b = d["bench"]
for f in b["files"]:
    print("bench", f)
for i in b.get("inc") or []:
    print("inc", i)
print("top", b["top"])
for p in b["plusargs"]:
    print("run", p)
print("period", d["clocks"][0]["period_ns"])
EOF
}
describe "$design" > "$out/design.list" || die "$design does not read"
describe "$reference" > "$out/reference.list" || die "$reference does not read"

design_files=$(sed -n 's/^file //p' "$out/design.list")
reference_files=$(sed -n 's/^file //p' "$out/reference.list")
bench_files=$(sed -n 's/^bench //p' "$out/design.list")
bench_inc=$(sed -n 's/^inc /-I/p' "$out/design.list")
bench_top=$(sed -n 's/^top //p' "$out/design.list")
period=$(sed -n 's/^period //p' "$out/design.list")
[ -n "$design_files" ] && [ -n "$reference_files" ] && [ -n "$bench_files" ] && [ -n "$bench_top" ] \
  && [ -n "$period" ] || die "incomplete design description"
sed -n 's/^run //p' "$out/design.list" > "$out/runs.list"
[ -s "$out/runs.list" ] || die "$design lists no bench runs"
for f in $design_files $reference_files $bench_files; do
  [ -f "$f" ] || die "$f missing"
done

# DAMAGE
# A case names one file of the design's sources ('# Damages:') that its sed script changes.
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || die "$case_file missing"
  damaged=$(sed -n 's/^# Damages: //p' "$case_file")
  original=$(echo "$design_files" | grep "/$damaged\$" || true)
  [ -n "$damaged" ] && [ -n "$original" ] || die "NO DAMAGE: $case_file names no file of $design"
  mkdir -p "$out/damaged"
  sed -f "$case_file" "$original" > "$out/damaged/$damaged"
  if cmp -s "$out/damaged/$damaged" "$original"; then
    die "NO DAMAGE: $case_file left $damaged as it was"
  fi
  design_files=$(echo "$design_files" | sed "s|^$original\$|$out/damaged/$damaged|")
  echo "$label: $damaged damaged by $case_file"
fi

# REFERENCE COPY
# Without the check (LOCKSTEP_CHECK=0), the locked bench runs alone on the design.
renamed=""
checked=""
if [ "$check" = 1 ]; then
  # Every module and package of the reference gets the prefix, so that both releases build together.
  names=$(sed -n 's/^[[:space:]]*\(module\|package\)[[:space:]]\+\([A-Za-z_][A-Za-z0-9_$]*\).*/\2/p' $reference_files | sort -u)
  [ -n "$names" ] || die "no module found in $reference"
  : > "$out/rename.sed"
  for name in $names; do
    printf 's/\\b%s\\b/%s%s/g\n' "$name" "$prefix" "$name" >> "$out/rename.sed"
  done
  for f in $reference_files; do
    sed -f "$out/rename.sed" "$f" > "$out/reference/$(basename "$f")"
    renamed="$renamed $out/reference/$(basename "$f")"
  done
  left=$(sed -n 's/^[[:space:]]*\(module\|package\)[[:space:]]\+\([A-Za-z_][A-Za-z0-9_$]*\).*/\2/p' $renamed | grep -v "^$prefix" || true)
  [ -z "$left" ] || die "reference names not renamed: $left"
  grep -q "^[[:space:]]*module[[:space:]]\+${prefix}dipladenia_wb\b" $renamed || die "no ${prefix}dipladenia_wb in the copy"

  # PORTS
  # Both tops have the same ports, and the checker compares every output of them.
  ports() {
    sed -n '/^module dipladenia_wb\b/,/^);/p' "$1" |
      sed -n 's/^[[:space:]]*\(input\|output\)[[:space:]]\+logic[[:space:]]*\(\[[^]]*\]\)\{0,1\}[[:space:]]*\([A-Za-z_0-9]*\).*/\1 \3/p'
  }
  design_top=$(echo "$design_files" | grep '/dipladenia_wb\.sv$' || true)
  reference_top=$(echo "$reference_files" | grep '/dipladenia_wb\.sv$' || true)
  [ -n "$design_top" ] && [ -n "$reference_top" ] || die "no dipladenia_wb.sv among the sources"
  ports "$design_top" > "$out/design.ports"
  ports "$reference_top" > "$out/reference.ports"
  [ -s "$out/design.ports" ] || die "no ports read from $design_top"
  cmp -s "$out/design.ports" "$out/reference.ports" || die "the two releases have different ports"
  sed -n 's/^output //p' "$out/design.ports" | sort > "$out/outputs"
  sed -n 's/.*if (ref_\([a-z_0-9]*\) !== \1).*/\1/p' "$checker" | sort -u > "$out/compared"
  cmp -s "$out/outputs" "$out/compared" || die "the checker does not compare exactly the outputs: $(diff "$out/outputs" "$out/compared" | sed -n 's/^[<>] //p' | tr '\n' ' ')"
  checked=$checker
fi

# BUILD
# As verilator --binary --timing, with the C++ build split as bench_build.mk says.
start=$(date +%s)
echo verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  -j "$jobs" -Mdir "$out/obj" --prefix Vbench --top-module "$bench_top" -o lockstep $bench_inc \
  $models $design_files $renamed $bench_files $checked > "$out/build.cmd"
if ! { sh "$out/build.cmd" &&
       make -C "$out/obj" -f "$root/tests/lockstep/bench_build.mk" -j "$jobs" Vbench__pch.h.fast.gch Vbench__pch.h.slow.gch &&
       make -C "$out/obj" -f "$root/tests/lockstep/bench_build.mk" -j "$jobs"; } > "$out/build.log" 2>&1; then
  die "NO BUILD (see $out/build.log)"
fi
[ -x "$out/obj/lockstep" ] || die "NO BUILD (no $out/obj/lockstep)"
echo "$label: built in $(( $(date +%s) - start )) s"

# RUNS
# Each run of the bench, with its clk_core period added last as the bench check does, from all-zero
# and from all-one initial state of every variable without a reset value.
: > "$out/commands"
n=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  for init in $inits; do
    case $init in
      zeros) mode=0 ;;
      ones) mode=1 ;;
      *) die "unknown initial state $init" ;;
    esac
    n=$((n + 1))
    echo "$n|$name|$init|+verilator+rand+reset+$mode $plusargs +period_ns=$period" >> "$out/commands"
  done
done < "$out/runs.list"

start=$(date +%s)
export out limit
tr '\n' '\0' < "$out/commands" | xargs -0 -P "$jobs" -n 1 sh -c '
  n=${1%%|*}; args=${1##*|}
  timeout "$limit" "$out/obj/lockstep" $args > "$out/runs/$n.log" 2>&1
  echo $? > "$out/runs/$n.rc"' run || true
seconds=$(( $(date +%s) - start ))

# VERDICTS
# A run passes on the bench's own BENCH PASS as its last bench line, no BENCH FAIL or error, a clean
# exit, and with the check, a lockstep summary with compares and no mismatch.
passed=0
failed=0
while IFS='|' read -r n name init args; do
  log=$out/runs/$n.log
  rc=$(cat "$out/runs/$n.rc" 2>/dev/null || echo none)
  bench=$(grep -v '^LOCKSTEP \|^- \|^$' "$log" | tail -n 1 || true)
  why=""
  [ "$rc" = 0 ] || why="$why, exit $rc"
  if [ "$bench" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    why="$why, bench: $(grep -m 1 'BENCH FAIL\|%Error\|Assertion failed' "$log" || echo "ended '${bench:-nothing}'")"
  fi
  counts=""
  if [ "$check" = 1 ]; then
    summary=$(grep '^LOCKSTEP SUMMARY: ' "$log" | tail -n 1 || true)
    compares=$(echo "$summary" | sed -n 's/^LOCKSTEP SUMMARY: \([0-9]*\) compares.*/\1/p')
    count=$(echo "$summary" | sed -n 's/.* compares, \([0-9]*\) mismatches.*/\1/p')
    armed=$(echo "$summary" | sed -n 's/.*, armed \([01]\)$/\1/p')
    if [ -z "$compares" ] || [ -z "$count" ] || [ "$armed" != 1 ]; then
      why="$why, no lockstep summary"
    elif [ "$compares" -eq 0 ]; then
      why="$why, nothing compared"
    elif [ "$count" -ne 0 ]; then
      why="$why, $(grep -m 1 '^LOCKSTEP FIRST MISMATCH' "$log" | sed 's/^LOCKSTEP FIRST MISMATCH: /first on /')"
    fi
    counts="${compares:-no} compares, ${count:-unknown} mismatches"
  else
    counts="$(grep -c '^BENCH FAIL' "$log" || true) BENCH FAIL lines"
  fi
  if [ -z "$why" ]; then
    [ "$check" = 1 ] || counts="BENCH PASS"
    echo "$label $name init=$init: PASS ($counts)"
    passed=$((passed + 1))
  else
    case $why in
      *"bench: "*) ;;
      *) why="$why, bench: BENCH PASS" ;;
    esac
    echo "$label $name init=$init: FAIL ($counts$why; see $log)"
    grep '^LOCKSTEP MISMATCH' "$log" | head -n 3 | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done < "$out/commands"

echo "$label: $passed passed, $failed failed, runs in $seconds s"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
