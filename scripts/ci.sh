#!/usr/bin/env bash
# Integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
results=build/ci/results
: > "$results"

# run one named step and record its result
step() {
  local name=$1
  shift
  echo "ci: $name"
  local start=$SECONDS
  if "$@"; then
    echo "passed $name" >> "$results"
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo "failed $name" >> "$results"
    echo "ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# fail a sign-off step unless its verdict is PASS or PARTIAL
signoff_step() {
  local log
  log=$(mktemp)
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(tail -n 1 "$log")
  rm -f "$log"
  [ "$status" -eq 0 ] && [[ "$verdict" == "SIGNOFF PASS"* || "$verdict" == "SIGNOFF PARTIAL"* ]]
}

# place the partition and hold it to its floorplan, beside the checks below
# The placement and the function checks take about ten minutes each and share no files, so the placement
# runs in the background with its output held until the end.
placement() {
  step place_band_slice make place-band_slice
  step check_floorplan make check-band_slice
  step early_band_slice signoff_step signoff/band_slice.toml --early build/band_slice/results/asap7/band_slice/base/3_place.odb
}
placement > build/ci/placement.log 2>&1 &
placement_pid=$!

# check the model and the generated cases
step model python3 -m pytest -q model/test_model.py
step grid_demo python3 model/grid_demo.py
step cases_current bash -c 'python3 tests/gen_cases.py >/dev/null && git diff --exit-code --stat -- tests/cases'

# run the unit benches and the four-state check
step slice_unit bash tests/unit/run_slice_unit.sh
step top_unit bash tests/unit/run_top_unit.sh
step handshake_unit bash tests/unit/run_handshake_unit.sh
step xcheck bash tests/xcheck/run_xcheck.sh
step flat_join bash tests/flat/run_join_cases.sh
step parasitics_choice bash tests/flat/run_parasitics_choice.sh
step clock_gate_cases bash tests/flat/run_clock_gate_cases.sh
step reference_cases bash tests/flat/run_reference_cases.sh
step stamp_cases bash tests/flow/run_stamp_cases.sh
step grt_crossing bash tests/grt/run_crossing.sh
step bench_checks bash tests/run_bench.sh

# run the sign-off function checks
step signoff_function signoff_step signoff/nyssa_bmu.toml -j 7 --out build/signoff/ci_nyssa_bmu --only lock,design,bench,coverage,mutants
step signoff_slice_design signoff_step signoff/band_slice.toml --out build/signoff/ci_band_slice --only lock,design

# synthesize the top and check its constraints
step synth_nyssa_bmu make synth-nyssa_bmu
step early_nyssa_bmu signoff_step signoff/nyssa_bmu.toml --early build/nyssa_bmu/results/asap7/nyssa_bmu/base/1_2_yosys.v

# join the placement
wait "$placement_pid"
echo "ci: placement steps"
cat build/ci/placement.log
for name in place_band_slice check_floorplan early_band_slice; do
  grep -qx "passed $name\|failed $name" "$results" || echo "failed $name" >> "$results"
done

passed=$(grep -c "^passed " "$results")
failed=$(grep -c "^failed " "$results")
echo "ci: failed steps: $(grep "^failed " "$results" | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
