#!/bin/sh
# Usage: eco7.sh pass|loss OUT
set -eu

mode=$1
out=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

seeds=${ECO7_SEEDS:-1 2 3}
jobs=${ECO7_JOBS:-4}
[ "$jobs" -le 4 ] || jobs=4
label="eco7 $mode"
message="LIVE FRAME REFUSED"

die() {
  echo "$label: FAIL ($1)"
  exit 1
}

coverage_lines() {
  case $1 in
    restart_empty) echo 2 ;;
    restart_live) echo 5 ;;
    ready_change) echo 6 ;;
    *) echo 1 ;;
  esac
}

case $mode in
  pass) tests="restart_empty restart_live ready_change ready_sets" ;;
  loss) tests="restart_empty" ;;
  *) die "unknown mode $mode" ;;
esac
[ -n "${ECO7_PATCHES:-}" ] || die "ECO7_PATCHES not set"
if [ "$mode" = loss ]; then
  [ -n "${ECO7_RTL_PATCHES:-}" ] || die "ECO7_RTL_PATCHES not set"
fi
command -v patch > /dev/null || die "patch not on PATH"

# SOURCES
# Release 2.7's bench and model, on release 2.7's RTL or, for the loss run, on release 2.6's.
sh tests/eco4/sources.sh "$out/src" $ECO7_PATCHES || die "release 2.7 sources do not build"
if [ "$mode" = loss ]; then
  sh tests/eco4/sources.sh "$out/old" $ECO7_RTL_PATCHES || die "release 2.6 sources do not build"
  rm -rf "$out/src/rtl"
  cp -r "$out/old/rtl" "$out/src/rtl"
  if ! grep -q "32'h5742_0206" "$out/src/rtl/register_port.sv" || grep -q "32'h5742_0207" "$out/src/rtl/register_port.sv"; then
    die "the RTL copied in is not release 2.6's"
  fi
elif ! grep -q "32'h5742_0207" "$out/src/rtl/register_port.sv"; then
  die "the RTL is not release 2.7's (no ID 5742_0207)"
fi
for test in $tests; do
  grep -q "\"$test\"" "$out/src/tb/dipladenia_wb_tests.svh" || die "the bench has no $test test"
done

# BUILD
start=$(date +%s)
ECO4_JOBS=$jobs sh tests/eco4/build.sh "$out/src" "$out" || die "no build"
echo "$label: built in $(( $(date +%s) - start )) s"

# RUNS
# At the clk_core period of design.json, with three times the bench check's wall-clock limit. The
# loss runs keep the RTL assertions on: release 2.6 refuses the frame and overflows nothing, so a
# failed assertion there is a fault of its own and ends the run without a bench verdict.
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$out/src/design.json")
limit=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["seconds"])' "$out/src/design.json")
[ -n "$period" ] && [ -n "$limit" ] || die "no clock period or time limit in design.json"
limit=${ECO7_SECONDS:-$((3 * limit))}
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
  for seed in $seeds; do
    log=$out/runs/${test}_$seed.log
    rc=$(cat "$out/runs/${test}_$seed.rc" 2>/dev/null || echo none)
    seconds=$(cat "$out/runs/${test}_$seed.seconds" 2>/dev/null || echo "?")
    last=$(grep '^BENCH ' "$log" 2>/dev/null | tail -n 1 || true)
    count=$(grep -c "$message" "$log" 2>/dev/null || true)
    grep '^[0-9.]* ns: coverage' "$log" 2>/dev/null | sed 's/^[0-9.]* ns: /  /' || true
    case $mode in
      pass)
        if [ "$rc" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log" &&
           [ "$(grep -c ' ns: coverage' "$log")" -eq "$(coverage_lines "$test")" ]; then
          echo "$label $test seed=$seed: PASS in $seconds s"
        else
          echo "$label $test seed=$seed: FAIL (exit $rc, in $seconds s, $(grep -m 1 'BENCH FAIL\|%Error' "$log" 2>/dev/null || echo "ended '${last:-nothing}'"); see $log)"
          failed=$((failed + 1))
        fi
        ;;
      loss)
        # A crash or a time-out is no proof of the fault: the run must end in the bench's own verdict.
        echo "$label $test seed=$seed: exit $rc in $seconds s, ${count:-0} $message lines, ended '${last:-nothing}'"
        grep -m 3 "$message" "$log" 2>/dev/null | sed 's/^/  /' || true
        if [ "$rc" != 0 ] || grep -q '%Error' "$log" || [ -z "$last" ]; then
          echo "$label $test seed=$seed: run did not end in a bench verdict"
          failed=$((failed + 1))
        elif [ "${count:-0}" -eq 0 ]; then
          missing="$missing $test/$seed"
        fi
        ;;
    esac
  done
done

case $mode in
  pass)
    [ "$failed" -eq 0 ] || die "$failed runs failed"
    echo "$label: PASS"
    ;;
  loss)
    [ "$failed" -eq 0 ] || die "$failed runs did not end in a bench verdict"
    [ -z "$missing" ] || die "no $message on release 2.6 in$missing"
    echo "$label: PASS ($message seen on release 2.6 with every seed)"
    ;;
esac
