#!/usr/bin/env bash
# Reference pins against sign-off's, good and bad cases

set -uo pipefail
cd "$(dirname "$0")/../.."

cases=tests/cases/reference_pins
passed=0
failed=0

# Run one case and compare its exit and words with the expected ones
check() {
  local name=$1 ours=$2 expected_exit=$3 expected_text=$4
  echo "reference cases: $name"
  local output
  output=$(tclsh tests/flat/reference_case.tcl "$cases/$ours" "$cases/signoff.sdc" 2>&1)
  local status=$?
  if [ "$status" -eq "$expected_exit" ] && grep -qF -- "$expected_text" <<< "$output"; then
    echo "reference cases: $name ok, exit $status"
    passed=$((passed + 1))
  else
    echo "reference cases: $name FAIL, exit $status, expected $expected_exit with '$expected_text': $output"
    failed=$((failed + 1))
  fi
}

check same same.sdc 0 'core_clk count from u_summer.pair_sum[51]$_DFF_P_/CLK, as sign-off'
check other other.sdc 1 "core_clk count from u_summer.return_valid\$_DFF_P_/CLK, sign-off's from u_summer.pair_sum[51]"
check mixed mixed.sdc 1 "sign-off's from u_summer.pair_sum[51]"
check none none.sdc 1 "gives no input delay a reference pin"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
