#!/usr/bin/env bash
# Choice of sign-off's parasitics, good and bad cases

set -uo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Build a sign-off folder whose report names a database with the given content
folder() {
  local name=$1 content=$2
  mkdir -p "$work/$name/level/parasitics"
  printf '*SPEF "IEEE 1481-1998"\n' > "$work/$name/level/parasitics/SS.spef"
  local sum
  sum=$(printf '%s' "$content" | sha256sum | cut -d ' ' -f 1)
  printf '{"inputs": {"build/level/6_final.odb": "%s", "constraints/level.sdc": "0"}}\n' "$sum" \
    > "$work/$name/level/report.json"
}

# Run one case and compare its exit and words with the expected ones
check() {
  local name=$1 signoff=$2 expected_exit=$3 expected_text=$4
  echo "parasitics choice: $name"
  local output
  output=$(python3 scripts/signoff_parasitics.py --level level --odb "$work/6_final.odb" \
    --signoff "$work/$signoff" --corner SS 2>&1)
  local status=$?
  if [ "$status" -eq "$expected_exit" ] && grep -q -- "$expected_text" <<< "$output"; then
    echo "parasitics choice: $name ok, exit $status"
    passed=$((passed + 1))
  else
    echo "parasitics choice: $name FAIL, exit $status, expected $expected_exit with '$expected_text': $output"
    failed=$((failed + 1))
  fi
}

printf 'routed database' > "$work/6_final.odb"
folder same 'routed database'
folder other 'routed database, one more buffer'
mkdir -p "$work/none/level/parasitics"

check same_database same 0 "same/level/parasitics/SS.spef"
check other_database other 1 "belong to another database"
check no_report none 1 "missing or empty"
rm "$work/same/level/parasitics/SS.spef"
check no_spef same 1 "SS.spef"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
