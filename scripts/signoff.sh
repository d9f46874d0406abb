#!/usr/bin/env bash
# Whole sign-off of both levels

set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
slice_odb=build/band_slice/results/asap7/band_slice/base/6_final.odb
top_odb=build/nyssa_bmu/results/asap7/nyssa_bmu/base/6_final.odb
log_dir=build/signoff/logs
mkdir -p "$log_dir"

summary=()
failed=0

# run one step, keep its log and its last line
step() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  local start=$SECONDS
  echo "signoff: $name"
  "$@" > "$log" 2>&1
  local status=$?
  local last
  last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
  if [ "$status" -eq 0 ]; then
    summary+=("pass  $name  ($((SECONDS - start)) s)  $last")
  else
    summary+=("FAIL  $name  ($((SECONDS - start)) s)  $last")
    failed=$((failed + 1))
  fi
  echo "signoff: $name exit $status: $last"
}

# Start a chain of steps in the background, each with its log and exit status
begin_chain() {
  (
    for name in "$@"; do
      local start=$SECONDS
      echo "signoff: $name, beside the top's signoff run"
      make --no-print-directory "${name//_/-}" > "$log_dir/$name.log" 2>&1
      echo "$? $((SECONDS - start))" > "$log_dir/$name.exit"
    done
  ) &
}

# Count a chain's steps once it has ended
end_chain() {
  wait "$1"
  shift
  local name status seconds last
  for name in "$@"; do
    if ! read -r status seconds < "$log_dir/$name.exit"; then
      status=1
      seconds=0
    fi
    last=$(grep -v '^[[:space:]]*$' "$log_dir/$name.log" | tail -n 1)
    if [ "$status" -eq 0 ]; then
      summary+=("pass  $name  ($seconds s)  $last")
    else
      summary+=("FAIL  $name  ($seconds s)  $last")
      failed=$((failed + 1))
    fi
    echo "signoff: $name exit $status: $last"
  done
}

# Count a level as passed only on SIGNOFF PASS, although OPEN also exits 0.
level() {
  local output
  output=$(mktemp)
  signoff run "$@" 2>&1 | tee "$output"
  local status=${PIPESTATUS[0]}
  local last
  last=$(tail -n 1 "$output")
  rm -f "$output"
  [ "$status" -eq 0 ] && [[ "$last" == "SIGNOFF PASS"* ]]
}

# Read a level's verdict from a signoff run that make ran beside the flow
level_log() {
  local log=$1
  cat "$log" || return 1
  local status last
  status=$(cat "$log.exit") || return 1
  last=$(tail -n 1 "$log")
  [ "$status" -eq 0 ] && [[ "$last" == "SIGNOFF PASS"* ]]
}

# the tool's own checks, partition first
if [ -n "${SIGNOFF_SLICE_LOG:-}" ]; then
  step signoff_band_slice level_log "$SIGNOFF_SLICE_LOG"
else
  step signoff_band_slice level signoff/band_slice.toml -j "$jobs" "${record[@]}"
fi

# Simulate the final netlists beside the top's signoff run
# The simulations read only the final netlists and the flow's extraction, so they need nothing that the
# signoff run writes. The enable runs and the activity runs share their folder and stay in one chain.
rm -f "$log_dir"/{scan_shift,sram_enables,activity}.exit
begin_chain scan_shift
scan_chain=$!
begin_chain sram_enables activity
simulation_chain=$!
step signoff_nyssa_bmu level signoff/nyssa_bmu.toml -j "$jobs" "${record[@]}"

# the project's own checks
step flat_timing make --no-print-directory flat-timing
step clock_report make --no-print-directory clock-report
step four_state bash tests/xcheck/run_xcheck.sh
end_chain "$scan_chain" scan_shift
step channels python3 scripts/check_channels.py --slice "$slice_odb" --top "$top_odb"
step clock_gating python3 scripts/clock_gating.py --slice "$slice_odb" --top "$top_odb"
end_chain "$simulation_chain" sram_enables activity
step ir_maps make --no-print-directory ir-maps
step slvt_share python3 scripts/vt_share.py --slice "$slice_odb" --top "$top_odb"

echo
echo "signoff: summary (logs in $log_dir)"
printf '%s\n' "${summary[@]}"
echo "$(( ${#summary[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
