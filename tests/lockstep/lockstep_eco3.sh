#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

design=${LOCKSTEP_ECO3_DESIGN:-build/eco3/design.json}
reference=${LOCKSTEP_ECO3_REFERENCE:-build/lowpower/design.json}
out=${LOCKSTEP_ECO3_BUILD:-build/lockstep_eco3/run}
case_file=${LOCKSTEP_ECO3_CASE:-}
inits=${LOCKSTEP_ECO3_INITS:-zeros ones}
jobs=${LOCKSTEP_ECO3_JOBS:-4}
limit=${LOCKSTEP_ECO3_TIMEOUT:-600}
checker=tests/lockstep/lockstep_eco3_check.sv
models="tests/unit/kit_cells.sv"
prefix=rel22_
label=lockstep_eco3
[ "$jobs" -le 4 ] || jobs=4

die() {
  echo "$label: FAIL ($1)"
  exit 1
}

# FAILURE CASES
# With the argument 'cases', every case in tests/cases/lockstep_eco3 damages release 2.3 in its
# own build, and the comparison must fail with each of the case's Expected lines.
if [ "${1:-}" = cases ]; then
  cases=${LOCKSTEP_ECO3_CASES:-tests/cases/lockstep_eco3}
  base=${LOCKSTEP_ECO3_CASES_BUILD:-build/lockstep_eco3/cases}
  mkdir -p "$base"
  matched=0
  missed=0
  found=0
  for case in "$cases"/*.sed; do
    [ -f "$case" ] || continue
    found=$((found + 1))
    name=$(basename "$case" .sed)
    log=$base/$name.log
    start=$(date +%s)
    if LOCKSTEP_ECO3_CASE="$case" LOCKSTEP_ECO3_BUILD="$base/$name" sh "$0" > "$log" 2>&1; then
      echo "NOT CAUGHT: $name: $(tail -n 1 "$log") (see $log)"
      missed=$((missed + 1))
      continue
    fi
    seconds=$(( $(date +%s) - start ))
    if grep -q 'NO DAMAGE\|NO BUILD' "$log" || ! grep -q "^$label .*: FAIL (first other difference" "$log"; then
      echo "NOT AS EXPECTED: $name failed without a difference: $(grep -m 1 'FAIL' "$log" || tail -n 1 "$log") (see $log)"
      missed=$((missed + 1))
      continue
    fi
    sed -n 's/^# Expected: //p' "$case" > "$base/$name.expected"
    bad=0
    [ -s "$base/$name.expected" ] || { echo "NOT AS EXPECTED: $case has no Expected line"; bad=1; }
    while read -r expected; do
      if ! awk -v e="$expected" 'index($0, e) == 1 { found = 1 } END { exit !found }' "$log"; then
        echo "NOT AS EXPECTED: $name expected '$expected' (see $log)"
        bad=1
      fi
    done < "$base/$name.expected"
    if [ "$bad" -eq 0 ]; then
      caught=$(grep -c "^$label .*: FAIL (" "$log" || true)
      runs=$(grep -c "^$label [^:]*init=[a-z]*: " "$log" || true)
      echo "ok $name: fails $caught of $runs runs in $seconds s"
      echo "  $(grep -m 1 '^  LOCKSTEP MISMATCH' "$log" | sed 's/^ *//')"
      matched=$((matched + 1))
    else
      missed=$((missed + 1))
    fi
  done
  if [ "$found" -lt 2 ]; then
    echo "NOT AS EXPECTED: $found cases in $cases, at least 2 needed"
    missed=$((missed + 1))
  fi
  echo "$label cases: $matched as expected, $missed not"
  [ "$missed" -eq 0 ]
  exit
fi

command -v verilator > /dev/null || die "verilator not on PATH"
command -v python3 > /dev/null || die "python3 not on PATH"
for f in "$design" "$reference" "$checker" $models tests/lockstep/bench_build.mk; do
  [ -f "$f" ] || die "$f missing"
done

rm -rf "$out"
mkdir -p "$out/reference" "$out/runs"

# DESIGN DESCRIPTIONS
# Release 2.3 gives only its RTL. The bench, its runs and the clk_core period are release 2.2's.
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
bench_files=$(sed -n 's/^bench //p' "$out/reference.list")
bench_inc=$(sed -n 's/^inc /-I/p' "$out/reference.list")
bench_top=$(sed -n 's/^top //p' "$out/reference.list")
period=$(sed -n 's/^period //p' "$out/reference.list")
[ -n "$design_files" ] && [ -n "$reference_files" ] && [ -n "$bench_files" ] && [ -n "$bench_top" ] \
  && [ -n "$period" ] || die "incomplete design description"
sed -n 's/^run //p' "$out/reference.list" > "$out/runs.list"
[ -s "$out/runs.list" ] || die "$reference lists no bench runs"
for f in $design_files $reference_files $bench_files; do
  [ -f "$f" ] || die "$f missing"
done

# SNAPSHOT
# Release 2.3's sources are copied before the build, since make eco3-sources can rewrite them
# while a run is under way.
mkdir -p "$out/design"
snapshot=""
for f in $design_files; do
  cp "$f" "$out/design/$(basename "$f")"
  snapshot="$snapshot $out/design/$(basename "$f")"
done
design_files=$(echo $snapshot | tr ' ' '\n')
echo "$label: release 2.3 RTL $(cat $design_files | sha256sum | cut -c 1-16), release 2.2 RTL $(cat $reference_files | sha256sum | cut -c 1-16)"

# DAMAGE
# A case names one file of release 2.3's sources ('# Damages:') that its sed script changes.
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || die "$case_file missing"
  damaged=$(sed -n 's/^# Damages: //p' "$case_file")
  original=$(echo "$design_files" | grep "/$damaged\$" || true)
  [ -n "$damaged" ] && [ -n "$original" ] || die "NO DAMAGE: $case_file names no file of $design"
  sed -f "$case_file" "$original" > "$out/damaged.sv"
  if cmp -s "$out/damaged.sv" "$original"; then
    die "NO DAMAGE: $case_file left $damaged as it was"
  fi
  mv "$out/damaged.sv" "$original"
  echo "$label: $damaged damaged by $case_file"
fi

# REFERENCE COPY
# Every module and package of release 2.2 gets the prefix, so that both releases build together.
names=$(sed -n 's/^[[:space:]]*\(module\|package\)[[:space:]]\+\([A-Za-z_][A-Za-z0-9_$]*\).*/\2/p' $reference_files | sort -u)
[ -n "$names" ] || die "no module found in $reference"
: > "$out/rename.sed"
for name in $names; do
  printf 's/\\b%s\\b/%s%s/g\n' "$name" "$prefix" "$name" >> "$out/rename.sed"
done
renamed=""
for f in $reference_files; do
  sed -f "$out/rename.sed" "$f" > "$out/reference/$(basename "$f")"
  renamed="$renamed $out/reference/$(basename "$f")"
done
left=$(sed -n 's/^[[:space:]]*\(module\|package\)[[:space:]]\+\([A-Za-z_][A-Za-z0-9_$]*\).*/\2/p' $renamed | grep -v "^$prefix" || true)
[ -z "$left" ] || die "reference names not renamed: $left"
grep -q "^[[:space:]]*module[[:space:]]\+${prefix}dipladenia_wb\b" $renamed || die "no ${prefix}dipladenia_wb in the copy"

# PORTS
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

# BUILD
start=$(date +%s)
echo verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  -j "$jobs" -Mdir "$out/obj" --prefix Vbench --top-module "$bench_top" -o lockstep $bench_inc \
  $models $design_files $renamed $bench_files $checker > "$out/build.cmd"
if ! { sh "$out/build.cmd" &&
       make -C "$out/obj" -f "$root/tests/lockstep/bench_build.mk" -j "$jobs" Vbench__pch.h.fast.gch Vbench__pch.h.slow.gch &&
       make -C "$out/obj" -f "$root/tests/lockstep/bench_build.mk" -j "$jobs"; } > "$out/build.log" 2>&1; then
  die "NO BUILD (see $out/build.log)"
fi
[ -x "$out/obj/lockstep" ] || die "NO BUILD (no $out/obj/lockstep)"
echo "$label: built in $(( $(date +%s) - start )) s"

# RUNS
# Each run of release 2.2's bench with its clk_core period added last, from all-zero and from
# all-one initial state of every variable without a reset value.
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
  begin=$(date +%s)
  timeout "$limit" "$out/obj/lockstep" $args > "$out/runs/$n.log" 2>&1
  echo $? > "$out/runs/$n.rc"
  echo $(( $(date +%s) - begin )) > "$out/runs/$n.seconds"' run || true
seconds=$(( $(date +%s) - start ))

# VERDICTS
# Release 2.2's bench expects ID 0x5742_0201, so its failures on release 2.3's ID reads are allowed
# where their count matches the ID reads that the comparison excused. Any other bench failure, an
# early stop, an error or a bad exit fails the run.
cat > "$out/id_failures" <<'EOF'
: register 007[cf] reads 57420203, expected 57420201$
: ok 1, ID 57420203$
: ID reads 57420203 in the first access after the release, expected 57420201$
EOF
identical=0
id_only=0
held=0
failed=0
while IFS='|' read -r n name init args; do
  log=$out/runs/$n.log
  rc=$(cat "$out/runs/$n.rc" 2>/dev/null || echo none)
  took=$(cat "$out/runs/$n.seconds" 2>/dev/null || echo "?")
  bench=$(grep -v '^LOCKSTEP \|^- \|^$' "$log" | tail -n 1 || true)
  grep '^BENCH FAIL: [0-9.]* ns: ' "$log" > "$out/runs/$n.failures" || true
  id_failures=$(grep -c -f "$out/id_failures" "$out/runs/$n.failures" || true)
  other_failure=$(grep -v -f "$out/id_failures" "$out/runs/$n.failures" | head -n 1 || true)
  why=""
  [ "$rc" = 0 ] || why="$why, exit $rc"
  if grep -q '%Error\|Assertion failed' "$log"; then
    why="$why, $(grep -m 1 '%Error\|Assertion failed' "$log")"
  fi
  [ -z "$other_failure" ] || why="$why, bench: $other_failure"
  case $bench in
    "BENCH PASS") ;;
    "BENCH FAIL: $id_failures failures") ;;
    *) why="$why, bench ended '${bench:-nothing}'" ;;
  esac
  summary=$(grep '^LOCKSTEP SUMMARY: ' "$log" | tail -n 1 || true)
  compares=$(echo "$summary" | sed -n 's/^LOCKSTEP SUMMARY: \([0-9]*\) compares.*/\1/p')
  count=$(echo "$summary" | sed -n 's/.* compares, \([0-9]*\) mismatches.*/\1/p')
  reads=$(echo "$summary" | sed -n 's/.* mismatches, \([0-9]*\) ID reads excused.*/\1/p')
  ended=$(echo "$summary" | sed -n 's/.*, ended \([01]\) at .*/\1/p')
  armed=$(echo "$summary" | sed -n 's/.*, armed \([01]\)$/\1/p')
  if [ -z "$compares" ] || [ -z "$count" ] || [ -z "$reads" ] || [ -z "$ended" ] || [ "$armed" != 1 ]; then
    why="$why, no lockstep summary"
  elif [ "$compares" -eq 0 ]; then
    why="$why, nothing compared"
  elif [ "$count" -ne 0 ]; then
    why="first other difference $(grep -m 1 '^LOCKSTEP FIRST MISMATCH' "$log" | sed 's/^LOCKSTEP FIRST MISMATCH: //')$why"
  elif [ "$ended" = 0 ] && [ "$id_failures" -ne "$reads" ]; then
    why="$why, the bench failed $id_failures ID reads and the comparison excused $reads"
  fi
  bench_note="bench: ${bench:-nothing}"
  [ "$id_failures" -eq 0 ] || bench_note="$bench_note, all on ID reads"
  if [ -n "$why" ]; then
    echo "$label $name init=$init: FAIL (${why#, }; ${compares:-no} compares; $bench_note; $took s; see $log)"
    grep '^LOCKSTEP MISMATCH' "$log" | head -n 3 | sed 's/^/  /'
    failed=$((failed + 1))
  elif [ "$ended" = 1 ]; then
    at=$(grep -m 1 '^LOCKSTEP HOLD DIFFERENCE at ' "$log" | sed 's/^LOCKSTEP HOLD DIFFERENCE at \([0-9.]* ns\).*/\1/')
    echo "$label $name init=$init: first hold difference at $at, comparison ended ($compares compares, ID reads before it $reads; $bench_note; $took s)"
    grep -m 1 '^LOCKSTEP HOLD DIFFERENCE' "$log" | sed 's/^/  /'
    held=$((held + 1))
  elif [ "$reads" -gt 0 ]; then
    echo "$label $name init=$init: differs only in ID reads (count $reads; $compares compares; $bench_note; $took s)"
    id_only=$((id_only + 1))
  else
    echo "$label $name init=$init: identical ($compares compares; $bench_note; $took s)"
    identical=$((identical + 1))
  fi
done < "$out/commands"

echo "$label: $identical identical, $id_only only in ID reads, $held ended at a hold difference, $failed failed, runs in $seconds s"
[ "$failed" -eq 0 ] && [ $((identical + id_only + held)) -gt 0 ]
