#!/usr/bin/env bash
# Report handshake unit test runner

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/handshake_unit}
threads=${THREADS:-4}
rtl_dir=${RTL_DIR:-$root/rtl}
mkdir -p "$build"
rm -f "$build"/*.log

sources=()
for name in bmu_pkg sync_bit reset_sync report_handover report_stream; do
  sources+=("$rtl_dir/$name.sv")
done
sources+=("$root/tests/unit/report_handshake_unit_tb.sv")

# build the testbench
echo "building the report handshake unit testbench in $build"
iverilog -g2012 -s report_handshake_unit_tb -o "$build/handshake.vvp" "${sources[@]}" \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "build failed"; exit 1; }

# One run is one report_clk rate and one reset side, longest first. The skew
# step is 25 ps at the two fast rates and 50 ps at the two slow ones.
runs=("122.88 50 core" "122.88 50 report" "327.68 25 core" "327.68 25 report"
      "245.76 50 core" "245.76 50 report" "491.52 25 core" "491.52 25 report")

declare -A job_logs=()
passed=0
failed=0

# print a finished job's lines and add up its result line
finish_job() {
  local log=${job_logs[$1]}
  local summary
  echo "finished ${log##*/} after $((SECONDS - start)) s"
  sed 's/^/  /' "$log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
  if [[ -z "$summary" ]]; then
    echo "  no result line"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + ${summary%% passed*}))
  summary=${summary#*, }
  failed=$((failed + ${summary%% failed}))
}

# run the jobs
start=$SECONDS
for run in "${runs[@]}"; do
  read -r mhz step side <<< "$run"
  log="$build/${mhz}_$side.log"
  echo "starting $mhz MHz, $side resets"
  vvp -n "$build/handshake.vvp" "+report_mhz=$mhz" "+step_ps=$step" "+side=$side" > "$log" 2>&1 &
  job_logs[$!]=$log
  if [ "$(jobs -rp | wc -l)" -ge "$threads" ]; then
    wait -n -p finished || true
    finish_job "$finished"
  fi
done
while [ "$(jobs -rp | wc -l)" -gt 0 ]; do
  wait -n -p finished || true
  finish_job "$finished"
done

echo "$passed passed, $failed failed"
if [[ "$failed" != "0" || "$passed" == "0" ]]; then
  exit 1
fi
