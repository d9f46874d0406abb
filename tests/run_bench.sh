#!/usr/bin/env bash
# Bench build and runs

set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

build="${BENCH_BUILD:-$root/build/bench}"
runs=(workload quarter idle average fullscale config malformed backpressure core_reset report_reset
  report_reset_idle report_reset_waiting)
if [ $# -gt 0 ]; then
  runs=("$@")
fi
period_ns=0.8138

# Extra plusargs such as +verilator+rand+reset+2 can be given in BENCH_ARGS.
# Take the package first, then the rest of the design and the kit cell models.
if [ -z "${BENCH_SOURCES:-}" ]; then
  BENCH_SOURCES="rtl/bmu_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/bmu_pkg.sv$' | tr '\n' ' ') $(ls tb/models/*.v | tr '\n' ' ')"
fi

# Bind the slice port checks into the design unless BENCH_CHECKS names other
# files or is set empty, as for a netlist that lacks the slices' macro pins.
checks="${BENCH_CHECKS-tb/slice_checks.sv}"

# build
mkdir -p "$build/logs"
echo "building the bench with Verilator"
build_start=$(date +%s.%N)
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module nyssa_bmu_tb -Mdir "$build/obj" -o nyssa_bmu_tb \
  $BENCH_SOURCES tb/nyssa_bmu_tb.sv $checks > "$build/logs/build.log" 2>&1 || {
  tail -n 30 "$build/logs/build.log"
  echo "build failed"
  exit 1
}
echo "build done in $(printf '%.0f' "$(echo "$(date +%s.%N) - $build_start" | bc)") s"

# runs
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log="$build/logs/$run.log"
  start=$(date +%s.%N)
  status=0
  "$build/obj/nyssa_bmu_tb" +verilator+seed+1 ${BENCH_ARGS:-} "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  seconds=$(printf '%.2f' "$(echo "$(date +%s.%N) - $start" | bc)")
  # Skip the summary that Verilator prints after $finish
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^slice checks: ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  checked=1
  if [ -n "$checks" ] && ! grep -q '^slice checks: .*, 0 errors$' "$log"; then
    checked=0
  fi
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$checked" -eq 1 ] \
    && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    echo "run $run: PASS in $seconds s"
  else
    failed=$((failed + 1))
    echo "run $run: FAIL in $seconds s (exit $status), log $log"
    grep -m 5 -e 'ERROR' -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/  /' || true
  fi
  grep -e '^FIGURE' -e '^slice checks: ' "$log" | sed 's/^/  /' || true
done
echo "all runs took $(printf '%.2f' "$(echo "$(date +%s.%N) - $total_start" | bc)") s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
