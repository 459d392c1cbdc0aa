#!/bin/sh
# Usage: eco4.sh pass|loss OUT
set -eu

mode=$1
out=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

seeds=${ECO4_SEEDS:-1 2 3}
jobs=${ECO4_JOBS:-4}
[ "$jobs" -le 4 ] || jobs=4
label="eco4 $mode"

die() {
  echo "$label: FAIL ($1)"
  exit 1
}

# The message each test gives for release 2.3's fault, and its number of coverage lines.
message() {
  case $1 in
    queue_skid | queue_threshold) echo "FRAME LOST" ;;
    *) echo "STATUS MISMATCH" ;;
  esac
}

coverage_lines() {
  case $1 in
    queue_skid) echo 11 ;;
    queue_threshold) echo 1 ;;
    cfg_reset_status) echo 2 ;;
    *) echo 5 ;;
  esac
}

# Release 2.3 does not have the fault that the configuration reset status test looks for, and the
# threshold test looks for none of its faults.
case $mode in
  pass) tests="queue_skid queue_threshold core_reset_status cfg_reset_status" ;;
  loss) tests="queue_skid core_reset_status" ;;
  *) die "unknown mode $mode" ;;
esac
[ -n "${ECO4_PATCHES:-}" ] || die "ECO4_PATCHES not set"
if [ "$mode" = loss ]; then
  [ -n "${ECO4_RTL_PATCHES:-}" ] || die "ECO4_RTL_PATCHES not set"
fi
command -v patch > /dev/null || die "patch not on PATH"

# SOURCES
# Release 2.4's bench and model, on release 2.4's RTL or, for the loss run, on release 2.3's.
sh tests/eco4/sources.sh "$out/src" $ECO4_PATCHES || die "release 2.4 sources do not build"
if [ "$mode" = loss ]; then
  sh tests/eco4/sources.sh "$out/old" $ECO4_RTL_PATCHES || die "release 2.3 sources do not build"
  rm -rf "$out/src/rtl"
  cp -r "$out/old/rtl" "$out/src/rtl"
  if ! grep -q "32'h5742_0203" "$out/src/rtl/register_port.sv" || grep -q "32'h5742_0204" "$out/src/rtl/register_port.sv"; then
    die "the RTL copied in is not release 2.3's"
  fi
elif ! grep -q "32'h5742_0204" "$out/src/rtl/register_port.sv"; then
  die "the RTL is not release 2.4's (no ID 5742_0204)"
fi
for test in $tests; do
  grep -q "\"$test\"" "$out/src/tb/dipladenia_wb_tests.svh" || die "the bench has no $test test"
done

# BUILD
start=$(date +%s)
ECO4_JOBS=$jobs sh tests/eco4/build.sh "$out/src" "$out" tests/eco4/cfg_status_probe.sv tests/eco4/room_probe.sv ||
  die "no build"
echo "$label: built in $(( $(date +%s) - start )) s"

# RUNS
# At the clk_core period of design.json. The wall-clock limit is three times the bench check's,
# because on release 2.3 the runs go on after each failure and CI shares the machine with other
# runs; a bench that hangs still meets its own watchdog first.
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$out/src/design.json")
limit=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["seconds"])' "$out/src/design.json")
[ -n "$period" ] && [ -n "$limit" ] || die "no clock period or time limit in design.json"
limit=${ECO4_SECONDS:-$((3 * limit))}
mkdir -p "$out/runs"
rm -f "$out/runs"/*
start=$(date +%s)
export out limit period
for test in $tests; do
  for seed in $seeds; do
    printf '%s_%s\0' "$test" "$seed"
  done
done | xargs -0 -P "$jobs" -n 1 sh -c '
  test=${1%_*}
  seed=${1##*_}
  begin=$(date +%s)
  timeout "$limit" "$out/obj/bench" +test=$test +seed=$seed +period_ns=$period > "$out/runs/$1.log" 2>&1
  echo $? > "$out/runs/$1.rc"
  echo $(( $(date +%s) - begin )) > "$out/runs/$1.seconds"' run || true
echo "$label: runs in $(( $(date +%s) - start )) s"

# VERDICTS
failed=0
missing=""
for test in $tests; do
  text=$(message "$test")
  seen=0
  for seed in $seeds; do
    log=$out/runs/${test}_$seed.log
    rc=$(cat "$out/runs/${test}_$seed.rc" 2>/dev/null || echo none)
    seconds=$(cat "$out/runs/${test}_$seed.seconds" 2>/dev/null || echo "?")
    last=$(grep '^BENCH ' "$log" | tail -n 1 || true)
    count=$(grep -c "$text" "$log" || true)
    grep '^[0-9.]* ns: coverage' "$log" | sed 's/^[0-9.]* ns: /  /' || true
    if [ "$mode" = pass ]; then
      if [ "$rc" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log" &&
         [ "$(grep -c ' ns: coverage' "$log")" -eq "$(coverage_lines "$test")" ]; then
        echo "$label $test seed=$seed: PASS in $seconds s"
      else
        echo "$label $test seed=$seed: FAIL (exit $rc, in $seconds s, $(grep -m 1 'BENCH FAIL\|%Error' "$log" || echo "ended '${last:-nothing}'"); see $log)"
        failed=$((failed + 1))
      fi
    else
      # A crash or a time-out is no proof of the fault: the run must end in the bench's own verdict.
      echo "$label $test seed=$seed: exit $rc in $seconds s, $count $text lines, ended '${last:-nothing}'"
      grep -m 3 "$text" "$log" | sed 's/^/  /' || true
      if [ "$rc" != 0 ] || grep -q '%Error' "$log" || [ -z "$last" ]; then
        echo "$label $test seed=$seed: run did not end in a bench verdict"
        failed=$((failed + 1))
      elif [ "$count" -gt 0 ]; then
        seen=$((seen + 1))
      fi
    fi
  done
  if [ "$mode" = loss ]; then
    if [ "$seen" -gt 0 ]; then
      echo "$label $test: $text seen with $seen of $(echo $seeds | wc -w) seeds"
    else
      missing="$missing $test"
    fi
  fi
done

if [ "$mode" = pass ]; then
  [ "$failed" -eq 0 ] || die "$failed runs failed"
  echo "$label: PASS"
else
  [ "$failed" -eq 0 ] || die "$failed runs did not end in a bench verdict"
  [ -z "$missing" ] || die "no failure seen on release 2.3 by:$missing"
  echo "$label: PASS (each test saw its failure on release 2.3)"
fi
