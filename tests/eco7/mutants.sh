#!/bin/sh
# Usage: mutants.sh OUT
set -eu

out=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

cases=${ECO7_MUTANTS:-tests/cases/eco7_mutants}
jobs=${ECO7_JOBS:-4}
[ "$jobs" -le 4 ] || jobs=4
seeds=${ECO7_MUTANT_SEEDS:-1 2 3}
tests="restart_empty restart_live ready_sets ready_change"
label="eco7 mutants"

die() {
  echo "$label: FAIL ($1)"
  exit 1
}

[ -n "${ECO7_PATCHES:-}" ] || die "ECO7_PATCHES not set"
[ -n "${ECO7_RTL_PATCHES:-}" ] || die "ECO7_RTL_PATCHES not set"
command -v patch > /dev/null || die "patch not on PATH"
ls "$cases"/*.sed > /dev/null 2>&1 || die "no mutants in $cases"

# SOURCES
# A mutant must change a line where release 2.7's RTL differs from release 2.6's.
rm -rf "$out"
mkdir -p "$out"
sh tests/eco4/sources.sh "$out/src" $ECO7_PATCHES || die "release 2.7 sources do not build"
sh tests/eco4/sources.sh "$out/old" $ECO7_RTL_PATCHES || die "release 2.6 sources do not build"
grep -q "32'h5742_0207" "$out/src/rtl/register_port.sv" || die "the RTL is not release 2.7's (no ID 5742_0207)"
for test in $tests; do
  grep -q "\"$test\"" "$out/src/tb/dipladenia_wb_tests.svh" || die "the bench has no $test test"
done
diff -r "$out/old/rtl" "$out/src/rtl" | sed -n 's/^> //p' | grep -v '^ *$' > "$out/new_lines.txt" || true
[ -s "$out/new_lines.txt" ] || die "release 2.7's RTL has no new lines"

# MUTANTS
: > "$out/mutants.list"
for case_file in "$cases"/*.sed; do
  name=$(basename "$case_file" .sed)
  damaged=$(sed -n 's/^# Damages: //p' "$case_file")
  [ -n "$damaged" ] && [ -f "$out/src/rtl/$damaged" ] || die "$case_file names no file of the RTL"
  mkdir -p "$out/$name"
  cp -r "$out/src" "$out/$name/src"
  sed -f "$case_file" "$out/src/rtl/$damaged" > "$out/$name/src/rtl/$damaged"
  if cmp -s "$out/src/rtl/$damaged" "$out/$name/src/rtl/$damaged"; then
    die "NO DAMAGE: $case_file left $damaged as it was"
  fi
  changed=$(diff "$out/src/rtl/$damaged" "$out/$name/src/rtl/$damaged" | sed -n 's/^< //p')
  [ "$(echo "$changed" | wc -l)" -eq 1 ] || die "$case_file changes more than one line"
  echo "$changed" | grep -qxF -f "$out/new_lines.txt" || die "$case_file changes no line that release 2.7 added"
  echo "$name" >> "$out/mutants.list"
done

# UNDAMAGED
# The undamaged copy must pass every test and seed, so that any failure of a mutant kills it.
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$out/src/design.json")
limit=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["seconds"])' "$out/src/design.json")
[ -n "$period" ] && [ -n "$limit" ] || die "no clock period or time limit in design.json"
seconds=${ECO7_MUTANT_SECONDS:-$((3 * limit))}
start=$(date +%s)
ECO4_JOBS=$jobs sh tests/eco4/build.sh "$out/src" "$out/reference" || die "undamaged copy does not build"
mkdir -p "$out/reference/runs"
export out seconds period
for test in $tests; do
  for seed in $seeds; do
    printf '%s_%s\0' "$test" "$seed"
  done
done | xargs -0 -P "$jobs" -n 1 sh -c '
  test=${1%_*}
  seed=${1##*_}
  timeout "$seconds" "$out/reference/obj/bench" +test=$test +seed=$seed +period_ns=$period > "$out/reference/runs/$1.log" 2>&1
  echo $? > "$out/reference/runs/$1.rc"' reference || true
for test in $tests; do
  for seed in $seeds; do
    log=$out/reference/runs/${test}_$seed.log
    if [ "$(cat "$out/reference/runs/${test}_$seed.rc" 2>/dev/null)" != 0 ] || grep -q '%Error\|BENCH FAIL' "$log" ||
       [ "$(grep '^BENCH ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
      die "undamaged copy does not pass $test seed $seed (see $log)"
    fi
  done
done
echo "$label: undamaged copy passes every test and seed, run in $(( $(date +%s) - start )) s"

# RUNS
# Each mutant builds and runs on one thread, four at a time, until a run fails. The wall-clock limit
# is three times the bench's own, as for the undamaged copy. A failed assertion of the RTL ends the
# run before the bench's verdict and counts as a kill by that assertion.
start=$(date +%s)
export seeds tests
tr '\n' '\0' < "$out/mutants.list" | xargs -0 -P "$jobs" -n 1 sh -c '
  dir=$out/$1
  if ! ECO4_JOBS=1 sh tests/eco4/build.sh "$dir/src" "$dir" > "$dir/build.out" 2>&1; then
    echo "no build" > "$dir/verdict"
    exit 0
  fi
  for seed in $seeds; do
    for test in $tests; do
      log=$dir/${test}_$seed.log
      begin=$(date +%s)
      timeout "$seconds" "$dir/obj/bench" +test=$test +seed=$seed +period_ns=$period > "$log" 2>&1
      rc=$?
      first=$(grep -m 1 "^BENCH FAIL: [0-9.]* ns: " "$log" | sed "s/^BENCH FAIL: [0-9.]* ns: //" | cut -c1-160)
      if [ "$rc" = 124 ]; then
        echo "time-out in $test seed $seed after $(( $(date +%s) - begin )) s${first:+ (first failure: $first)}" > "$dir/verdict"
        exit 0
      elif [ -n "$first" ]; then
        echo "killed by $test seed $seed: $first" > "$dir/verdict"
        exit 0
      elif grep -q "%Error: .*Assertion failed" "$log"; then
        assertion=$(grep -m 1 "%Error: .*Assertion failed" "$log" | sed "s/^.*%Error: //" | cut -c1-110)
        echo "killed by an assertion in $test seed $seed: $assertion" > "$dir/verdict"
        exit 0
      elif [ "$rc" != 0 ] || grep -q "%Error" "$log" || [ "$(grep "^BENCH " "$log" | tail -n 1)" != "BENCH PASS" ]; then
        error=$(grep -m 1 "%Error" "$log" | cut -c1-110)
        echo "crash in $test seed $seed: exit $rc${error:+, $error}" > "$dir/verdict"
        exit 0
      fi
    done
  done
  echo "survived" > "$dir/verdict"' mutant || true
echo "$label: $(wc -l < "$out/mutants.list") mutants in $(( $(date +%s) - start )) s"

# VERDICTS
# A mutant whose case file gives a reason on a "# Survives:" line is a listed miss. It must still
# survive, so that the list stays true.
killed=0
survived=0
listed=0
broken=0
total=0
stale=""
while read -r name; do
  verdict=$(cat "$out/$name/verdict" 2>/dev/null || echo "no verdict")
  reason=$(sed -n 's/^# Survives: //p' "$cases/$name.sed")
  total=$((total + 1))
  case $verdict in
    killed*)
      killed=$((killed + 1))
      [ -z "$reason" ] || stale="$stale $name"
      ;;
    survived)
      if [ -n "$reason" ]; then
        listed=$((listed + 1))
        verdict="survived, listed: $reason"
      else
        survived=$((survived + 1))
      fi
      ;;
    *) broken=$((broken + 1)) ;;
  esac
  echo "$label $name ($(sed -n 2p "$cases/$name.sed" | sed 's/^# //')): $verdict"
done < "$out/mutants.list"
echo "$label: $killed of $total killed, $listed listed misses, $survived survived, $broken with no verdict (no build, crash or time-out)"
[ "$broken" -eq 0 ] || die "$broken mutants did not build or run to a bench verdict"
[ "$survived" -eq 0 ] || die "$survived mutants survived"
[ -z "$stale" ] || die "killed although listed as surviving:$stale"
echo "$label: PASS ($listed listed misses)"
