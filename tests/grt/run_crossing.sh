#!/usr/bin/env bash
# Global route crossing over a block, both layer modes

set -uo pipefail
cd "$(dirname "$0")/../.."

log_dir=${CROSSING_LOG_DIR:-$(mktemp -d -t grt_crossing.XXXXXX)}
mkdir -p "$log_dir"
modes=(m7_top m8_closed)
passed=0
failures=()

# Run one mode and require its exit status, its report line and its verdict
for mode in "${modes[@]}"; do
  log=$log_dir/$mode.log
  start=$SECONDS
  CROSSING_MODE=$mode timeout 300 openroad -no_splash -exit tests/grt/crossing.tcl > "$log" 2>&1
  status=$?
  report=$(grep '^crossing: mode' "$log")
  echo "grt_crossing: $mode exit $status in $((SECONDS - start)) s: ${report:-no crossing line}"
  if [ "$status" -eq 124 ]; then
    failures+=("$mode timed out (log $log)")
  elif [ "$status" -ne 0 ]; then
    failures+=("$mode exit $status (log $log)")
    grep '^crossing: FAIL' "$log"
  elif [ -z "$report" ] || ! grep -q "^crossing: PASS, mode $mode\$" "$log"; then
    failures+=("$mode printed no crossing result (log $log)")
  else
    passed=$((passed + 1))
  fi
done

if [ "${#failures[@]}" -eq 0 ]; then
  echo "grt_crossing: $passed of ${#modes[@]} modes pass"
  [ -n "${CROSSING_LOG_DIR:-}" ] || rm -r "$log_dir"
  exit 0
fi
for failure in "${failures[@]}"; do
  echo "grt_crossing: FAIL, $failure"
done
echo "grt_crossing: $passed of ${#modes[@]} modes pass"
exit 1
