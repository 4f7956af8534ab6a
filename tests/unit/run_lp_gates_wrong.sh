#!/bin/sh
# usage: run_lp_gates_wrong.sh engine|regs GATE RANK; passes only when the bench, run with GATE's
# enable held wrong, fails on that gate's enable and on the registers or outputs behind it
bench=$1
gate=$2
rank=$3
here=$(dirname "$0")
output=$(sh "$here/run_lp_gates.sh" "$bench" "$rank" "+wrong_enable=$gate" 2>&1)
status=$?
verdict=$(echo "$output" | grep '^FAIL: ' | tail -n 1)
first=$(echo "$output" | grep "^ERROR cycle [0-9]*: .*$gate enable" | head -n 1)
effect=$(echo "$output" | grep "^ERROR cycle [0-9]*: \(output\|.*window\[\|active_taps\|tap_q\)" | head -n 1)

if [ $status -ne 0 ] && echo "$output" | grep -q "^wrong enable: $gate\$" && [ -n "$verdict" ] && [ -n "$first" ] &&
   [ -n "$effect" ]; then
  echo "PASS wrong enable of $gate in the $bench bench at RANK $rank failed as it must"
  echo "  $first"
  echo "  $effect"
  echo "  $verdict"
  exit 0
fi
echo "$output" | tail -n 20
echo "FAIL wrong enable of $gate in the $bench bench at RANK $rank was not seen to fail on that gate"
exit 1
