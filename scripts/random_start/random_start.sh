#!/bin/bash
set -u

sim=$1
out=$2
seconds=$3
tests=$4
seeds=$5

if [ ! -x "$sim" ]; then
  echo "random-start: simulator $sim is missing"
  echo "RANDOM-START FAIL"
  exit 1
fi
if [ -z "$tests" ] || [ -z "$seeds" ]; then
  echo "random-start: no tests or no seeds given"
  echo "RANDOM-START FAIL"
  exit 1
fi
mkdir -p "$out"
rm -f "$out"/*.log
failures=0

# one bench run, judged on its status, its assertions and its verdict
run() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$EPOCHREALTIME
  local status
  local reason=

  timeout "$seconds" "$sim" "$@" > "$log" 2>&1
  status=$?
  local took
  took=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }')

  local failed
  failed=$(grep -m 1 -E 'Assertion failed|%Error|%Fatal' "$log")
  if [ "$status" -eq 124 ]; then
    reason="no verdict after $seconds s"
  elif [ -n "$failed" ]; then
    reason=$failed
  elif [ "$status" -ne 0 ]; then
    reason="ended with status $status"
  elif ! grep -q '^BENCH PASS' "$log"; then
    reason=$(grep -m 1 -E '^BENCH FAIL|ERROR' "$log" || echo "no bench verdict")
  fi

  if [ -z "$reason" ]; then
    echo "random-start: $name PASS in $took s"
  else
    echo "random-start: $name FAIL in $took s: $reason"
    failures=$((failures + 1))
  fi
}

for test in $tests; do
  run "$test.ones" "+test=$test" +verilator+rand+reset+1
  for seed in $seeds; do
    run "$test.seed$seed" "+test=$test" +verilator+rand+reset+2 "+verilator+seed+$seed"
  done
done

if [ "$failures" -ne 0 ]; then
  echo "RANDOM-START FAIL: $failures runs failed, logs in $out"
  exit 1
fi
echo "RANDOM-START PASS"
