#!/usr/bin/env bash
# Clock gate libraries for shift, good and bad cases

set -uo pipefail
cd "$(dirname "$0")/../.."

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
cases=tests/cases/clock_gate
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Compare a command's exit and words with the expected ones
check() {
  local name=$1 expected_exit=$2 expected_text=$3
  shift 3
  echo "clock gate cases: $name"
  local output
  output=$("$@" 2>&1)
  local status=$?
  if [ "$status" -eq "$expected_exit" ] && grep -q -- "$expected_text" <<< "$output"; then
    echo "clock gate cases: $name ok, exit $status"
    passed=$((passed + 1))
  else
    echo "clock gate cases: $name FAIL, exit $status, expected $expected_exit with '$expected_text'"
    tail -n 5 <<< "$output"
    failed=$((failed + 1))
  fi
}

# write the copies of the kit's sequential libraries
check copy_slow 0 "condition dropped from 10 arcs of 10 cells" \
  python3 scripts/clock_gate_liberty.py --out "$work/slow" "$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
check copy_listed 0 "$work/slow/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
  python3 scripts/clock_gate_liberty.py --out "$work/slow" "$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
check copy_passes_others 0 "$kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" \
  python3 scripts/clock_gate_liberty.py --out "$work/slow" "$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
  "$kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"

# time a gate held open by scan_en, with the copy and with the kit's library
check timed_with_copy 0 "clock_gate_case: PASS" \
  env CASE_SEQ_LIB="$work/slow/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
  sta -no_splash -no_init -threads 1 -exit tests/flat/clock_gate_case.tcl
check untimed_with_kit 1 "no clock at u_register/CLK" \
  env CASE_SEQ_LIB="$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
  sta -no_splash -no_init -threads 1 -exit tests/flat/clock_gate_case.tcl

# refuse libraries that the copy can't serve
check no_gate 1 "no library holds a clock gate" \
  python3 scripts/clock_gate_liberty.py --out "$work/bad" "$cases/no_gate.lib"
check gate_without_condition 1 "1 clock gate outputs, but 0 arcs" \
  python3 scripts/clock_gate_liberty.py --out "$work/bad" "$cases/gate_without_condition.lib"
check missing_library 1 "missing library" \
  python3 scripts/clock_gate_liberty.py --out "$work/bad" "$cases/absent.lib"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
