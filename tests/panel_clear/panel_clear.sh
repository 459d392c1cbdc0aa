#!/bin/sh
# Usage: panel_clear.sh pass|loss OUT
set -eu

mode=$1
out=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

seeds=${PANEL_CLEAR_SEEDS:-1 2 3}
jobs=${PANEL_CLEAR_JOBS:-4}
[ "$jobs" -le 4 ] || jobs=4
label="panel_clear $mode"

die() {
  echo "$label: FAIL ($1)"
  exit 1
}

case $mode in
  pass|loss) ;;
  *) die "unknown mode $mode" ;;
esac
[ -n "${PANEL_CLEAR_PATCHES:-}" ] || die "PANEL_CLEAR_PATCHES not set"
if [ "$mode" = loss ]; then
  [ -n "${PANEL_CLEAR_RTL_PATCHES:-}" ] || die "PANEL_CLEAR_RTL_PATCHES not set"
fi
command -v patch > /dev/null || die "patch not on PATH"

# SOURCES
# Release 2.3's bench and model, on release 2.3's RTL or, for the loss run, on release 2.2's.
sh tests/panel_clear/sources.sh "$out/src" $PANEL_CLEAR_PATCHES || die "release 2.3 sources do not build"
if [ "$mode" = loss ]; then
  sh tests/panel_clear/sources.sh "$out/old" $PANEL_CLEAR_RTL_PATCHES || die "release 2.2 sources do not build"
  rm -rf "$out/src/rtl"
  cp -r "$out/old/rtl" "$out/src/rtl"
  grep -q "5742_0201" "$out/src/rtl/register_port.sv" || die "the RTL copied in is not release 2.2's"
fi
grep -q '"panel_clear"' "$out/src/tb/dipladenia_wb_tests.svh" || die "the bench has no panel_clear test"

# BUILD
start=$(date +%s)
PANEL_CLEAR_JOBS=$jobs sh tests/panel_clear/build.sh "$out/src" "$out" tests/panel_clear/panel_clear_probe.sv ||
  die "no build"
echo "$label: built in $(( $(date +%s) - start )) s"

# RUNS
# As the bench check runs them: the clk_core period of design.json last, within its time limit.
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$out/src/design.json")
limit=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["seconds"])' "$out/src/design.json")
[ -n "$period" ] && [ -n "$limit" ] || die "no clock period or time limit in design.json"
mkdir -p "$out/runs"
rm -f "$out/runs"/*
start=$(date +%s)
export out limit period
for seed in $seeds; do
  printf '%s\0' "$seed"
done | xargs -0 -P "$jobs" -n 1 sh -c '
  begin=$(date +%s)
  timeout "$limit" "$out/obj/bench" +test=panel_clear +seed=$1 +period_ns=$period > "$out/runs/$1.log" 2>&1
  echo $? > "$out/runs/$1.rc"
  echo $(( $(date +%s) - begin )) > "$out/runs/$1.seconds"' run || true
echo "$label: runs in $(( $(date +%s) - start )) s"

# VERDICTS
failed=0
lost=0
for seed in $seeds; do
  log=$out/runs/$seed.log
  rc=$(cat "$out/runs/$seed.rc" 2>/dev/null || echo none)
  seconds=$(cat "$out/runs/$seed.seconds" 2>/dev/null || echo "?")
  last=$(grep '^BENCH ' "$log" | tail -n 1 || true)
  losses=$(grep -c 'PANEL LOSS' "$log" || true)
  ids=$(grep -c 'ID MISMATCH' "$log" || true)
  if [ "$mode" = pass ]; then
    grep '^[0-9.]* ns: coverage ' "$log" | sed 's/^[0-9.]* ns: /  /' || true
    if [ "$rc" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log" &&
       [ "$(grep -c ' ns: coverage ' "$log")" -eq 7 ]; then
      echo "$label seed=$seed: PASS in $seconds s"
    else
      echo "$label seed=$seed: FAIL (exit $rc, in $seconds s, $(grep -m 1 'BENCH FAIL\|%Error' "$log" || echo "ended '${last:-nothing}'"); see $log)"
      failed=$((failed + 1))
    fi
  else
    # A crash or a time-out is no proof of the loss: the run must end in the bench's own verdict.
    echo "$label seed=$seed: exit $rc in $seconds s, $losses PANEL LOSS and $ids ID MISMATCH lines, ended '${last:-nothing}'"
    grep -m 3 "PANEL LOSS" "$log" | sed "s/^/  /" || true
    grep " ns: coverage " "$log" | sed "s/^[0-9.]* ns: /  /" || true
    grep -m 1 'ID MISMATCH' "$log" | sed 's/^/  /' || true
    if [ "$rc" = 124 ] || grep -q '%Error' "$log" || [ -z "$last" ]; then
      echo "$label seed=$seed: run did not end in a bench verdict"
      failed=$((failed + 1))
    elif [ "$losses" -gt 0 ]; then
      lost=$((lost + 1))
    fi
  fi
done

if [ "$mode" = pass ]; then
  [ "$failed" -eq 0 ] || die "$failed of $(echo $seeds | wc -w) seeds failed"
  echo "$label: PASS"
else
  [ "$failed" -eq 0 ] || die "$failed runs did not end in a bench verdict"
  [ "$lost" -gt 0 ] || die "no seed saw a panel frame lost on release 2.2"
  echo "$label: PASS (the panel loss was seen on release 2.2 with $lost of $(echo $seeds | wc -w) seeds)"
fi
