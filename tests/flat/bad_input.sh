#!/usr/bin/env bash
# Usage: tests/flat/bad_input.sh SLACK_FILE
set -u

cd "$(dirname "$0")/../.."
source_file=${1:?a boundary slack file written by boundary_slack.tcl}
work=${WORK:-build/own_checks/flat_bad_input}
mkdir -p "$work"

# DAMAGED MODELS
# The first finite setup slack moves by 30 ps, a line loses a field, and one file is absent. The same file
# against itself must pass.
awk 'BEGIN { done = 0 } !/^#/ && !done && $3 != "INF" { $3 = sprintf("%.2f", $3 + 30); done = 1 } { print }' \
  "$source_file" > "$work/shifted.txt"
awk 'NR == 2 { $4 = "" } { print }' "$source_file" > "$work/garbled.txt"
rm -f "$work/absent.txt"

missed=0
expect() {
  local wanted=$1 name=$2 model=$3
  python3 tests/flat/compare.py "$source_file" "$model" --label "$name" --show 1 > "$work/$name.log" 2>&1
  local code=$?
  local verdict
  verdict=$(tail -n 1 "$work/$name.log")
  if { [[ $wanted == pass ]] && [[ $code -eq 0 ]]; } || { [[ $wanted == fail ]] && [[ $code -ne 0 ]]; }; then
    echo "$name: expected $wanted, got it ($verdict)"
  else
    echo "$name: expected $wanted, MISSED ($verdict)"
    missed=1
  fi
}

expect pass identical "$source_file"
expect fail shifted "$work/shifted.txt"
expect fail garbled "$work/garbled.txt"
expect fail absent "$work/absent.txt"

if [[ $missed -eq 0 ]]; then
  echo "BAD INPUT PASS"
else
  echo "BAD INPUT FAIL"
fi
exit $missed
