#!/usr/bin/env bash
# Metal-only comparison on bad inputs
set -uo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
before="$1"
after="$2"
edited="$3"
older="$4"
work="$5"
mkdir -p "$work"
passed=0
failed=0

# Run the comparison and judge its exit status
run_case() {
  local case="$1" expected="$2"
  shift 2
  python3 "$root/flow/metal_wires.py" "$@" --report "$work/$case.txt" > "$work/$case.log" 2>&1
  local status=$?
  if { [ "$expected" = pass ] && [ $status -eq 0 ]; } || { [ "$expected" = fail ] && [ $status -eq 1 ]; }; then
    passed=$((passed + 1))
    echo "metal-wires test: $case: PASS (exit $status)"
  else
    failed=$((failed + 1))
    echo "metal-wires test: $case: FAIL (exit $status, $expected expected)"
  fi
  grep -m 1 "FAILED" "$work/$case.log" | sed 's/^/    /'
}

run_case good pass --before "$before" --after "$after" --edited "$edited"

# A net left out of the change list
tail -n +2 "$edited" > "$work/short.txt"
run_case net_not_edited fail --before "$before" --after "$after" --edited "$work/short.txt"

# Cells added, against an older layout
run_case cells_added fail --before "$older" --after "$after" --edited "$edited"

echo "metal-wires test: $passed passed, $failed failed"
[ $failed -eq 0 ]
