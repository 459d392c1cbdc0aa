#!/bin/sh
# Usage: mutants.sh OUT
set -eu

out=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

cases=${PANEL_CLEAR_MUTANTS:-tests/cases/panel_clear}
jobs=${PANEL_CLEAR_JOBS:-4}
[ "$jobs" -le 4 ] || jobs=4
label="panel_clear mutants"

die() {
  echo "$label: FAIL ($1)"
  exit 1
}

[ -n "${PANEL_CLEAR_PATCHES:-}" ] || die "PANEL_CLEAR_PATCHES not set"
ls "$cases"/*.sed > /dev/null 2>&1 || die "no mutants in $cases"

# UNDAMAGED
# The new lines are those where release 2.3's RTL differs from release 2.2's, and each mutant must
# change one of them. The undamaged copy must pass first.
rm -rf "$out"
mkdir -p "$out"
sh tests/panel_clear/sources.sh "$out/src" $PANEL_CLEAR_PATCHES || die "release 2.3 sources do not build"
if [ -n "${PANEL_CLEAR_RTL_PATCHES:-}" ]; then
  sh tests/panel_clear/sources.sh "$out/old" $PANEL_CLEAR_RTL_PATCHES || die "release 2.2 sources do not build"
  diff -r "$out/old/rtl" "$out/src/rtl" | sed -n 's/^> //p' > "$out/new_lines.txt" || true
  [ -s "$out/new_lines.txt" ] || die "release 2.3's RTL has no new lines"
fi
start=$(date +%s)
PANEL_CLEAR_JOBS=$jobs sh tests/panel_clear/build.sh "$out/src" "$out/reference" tests/panel_clear/panel_clear_probe.sv ||
  die "undamaged copy does not build"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$out/src/design.json")
limit=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["seconds"])' "$out/src/design.json")
timeout "$limit" "$out/reference/obj/bench" +test=panel_clear +seed=1 +period_ns=$period > "$out/reference.log" 2>&1 ||
  die "undamaged copy fails the panel clear test (see $out/reference.log)"
grep -q '^BENCH PASS' "$out/reference.log" || die "undamaged copy fails the panel clear test (see $out/reference.log)"
echo "$label: undamaged copy passes, $(( $(date +%s) - start )) s"

# MUTANTS
# One thread for each build, so that four mutants build at once. A survivor of the new test also
# runs the locked bench's reset tests.
for case_file in "$cases"/*.sed; do
  name=$(basename "$case_file" .sed)
  damaged=$(sed -n 's/^# Damages: //p' "$case_file")
  [ -f "$out/src/rtl/$damaged" ] || die "$case_file names no file of the RTL"
  mkdir -p "$out/$name"
  cp -r "$out/src" "$out/$name/src"
  sed -f "$case_file" "$out/src/rtl/$damaged" > "$out/$name/src/rtl/$damaged"
  if cmp -s "$out/src/rtl/$damaged" "$out/$name/src/rtl/$damaged"; then
    die "NO DAMAGE: $case_file left $damaged as it was"
  fi
  changed=$(diff "$out/src/rtl/$damaged" "$out/$name/src/rtl/$damaged" | sed -n 's/^< //p')
  if [ -s "$out/new_lines.txt" ] && ! echo "$changed" | grep -qxF -f "$out/new_lines.txt"; then
    die "$case_file changes no line that release 2.3 added"
  fi
  echo "$name"
done > "$out/mutants.list"

start=$(date +%s)
export out limit period
tr '\n' '\0' < "$out/mutants.list" | xargs -0 -P "$jobs" -n 1 sh -c '
  dir=$out/$1
  if ! PANEL_CLEAR_JOBS=1 sh tests/panel_clear/build.sh "$dir/src" "$dir" tests/panel_clear/panel_clear_probe.sv > "$dir/build.out" 2>&1; then
    echo "no build" > "$dir/verdict"
    exit 0
  fi
  timeout "$limit" "$dir/obj/bench" +test=panel_clear +seed=1 +period_ns=$period > "$dir/panel_clear.log" 2>&1
  rc=$?
  if [ "$rc" != 0 ] || ! grep -q "^BENCH PASS" "$dir/panel_clear.log" || grep -q "BENCH FAIL\|%Error" "$dir/panel_clear.log"; then
    why=$(grep -m 1 "PANEL LOSS\|ID MISMATCH\|COVERAGE\|BENCH FAIL\|%Error" "$dir/panel_clear.log" | sed "s/^BENCH FAIL: [0-9.]* ns: //" | cut -c1-110)
    [ "$rc" = 124 ] && why="time-out"
    echo "killed by panel_clear: ${why:-exit $rc}" > "$dir/verdict"
    exit 0
  fi
  for run in "reset_alone 2" "reset_all 1" "reset_sweep 1" "core_reset_cut 1" "panel_clear 2" "panel_clear 3"; do
    set -- $run
    timeout "$limit" "$dir/obj/bench" +test=$1 +seed=$2 +period_ns=$period > "$dir/$1_$2.log" 2>&1
    rc=$?
    if [ "$rc" != 0 ] || ! grep -q "^BENCH PASS" "$dir/$1_$2.log" || grep -q "BENCH FAIL\|%Error" "$dir/$1_$2.log"; then
      echo "killed by $1 seed $2: $(grep -m 1 "BENCH FAIL\|%Error" "$dir/$1_$2.log" | sed "s/^BENCH FAIL: [0-9.]* ns: //" | cut -c1-110)" > "$dir/verdict"
      exit 0
    fi
  done
  echo "survived" > "$dir/verdict"' mutant || true
echo "$label: $(wc -l < "$out/mutants.list") mutants in $(( $(date +%s) - start )) s"

# VERDICTS
killed=0
survived=0
broken=0
while read -r name; do
  verdict=$(cat "$out/$name/verdict" 2>/dev/null || echo "no verdict")
  case $verdict in
    killed*) killed=$((killed + 1)) ;;
    survived) survived=$((survived + 1)) ;;
    *) broken=$((broken + 1)) ;;
  esac
  echo "$label $name ($(sed -n 2p "$cases/$name.sed" | sed 's/^# //')): $verdict"
done < "$out/mutants.list"
echo "$label: $killed killed, $survived survived, $broken without a verdict"
[ "$broken" -eq 0 ] || die "$broken mutants did not build or run"
[ "$survived" -eq 0 ] || die "$survived mutants survived"
echo "$label: PASS"
