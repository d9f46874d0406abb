#!/usr/bin/env bash
# Scan shift simulation of every chain

set -euo pipefail
source "$(dirname "$0")/common.sh"

# SCAN_SHIFT_BREAK=1 cuts one chain in a copy of each netlist and passes only
# when exactly that chain fails. It runs the partition alone unless
# SCAN_LEVELS asks for more.
break_chain=""
if [ "${SCAN_SHIFT_BREAK:-0}" = "1" ]; then
  break_chain="${SCAN_SHIFT_BREAK_CHAIN:-1}"
  levels="${SCAN_LEVELS:-band_slice}"
else
  levels="${SCAN_LEVELS:-band_slice nyssa_bmu}"
fi

slice_odb="${SCAN_SLICE_ODB:-$SLICE_RESULTS/6_final.odb}"
top_odb="${SCAN_TOP_ODB:-$TOP_RESULTS/6_final.odb}"
partition_netlist="${SCAN_PARTITION_NETLIST:-${BAND_SLICE_VIEWS:-build/band_slice/views}/band_slice.v}"
# Take the declared chain counts from the package.
slice_chains=$(sed -n 's/^ *localparam int SLICE_CHAINS = \([0-9]*\);.*/\1/p' rtl/bmu_pkg.sv)
top_expression=$(sed -n 's/^ *localparam int TOP_CHAINS = \([A-Z_0-9 +]*\);.*/\1/p' rtl/bmu_pkg.sv)
if [ -z "$slice_chains" ] || [ -z "$top_expression" ]; then
  echo "scan shift: chain counts not found in rtl/bmu_pkg.sv"
  exit 1
fi
top_chains=$((${top_expression//SLICE_CHAINS/$slice_chains}))
scan="$build/scan"
mkdir -p "$scan/netlists"

# Write a level's netlist from its database, named by stage and path so that
# two runs of one level do not share a file.
netlist_from_odb() {
  local level="$1"
  local odb="$2"
  if [ ! -s "$odb" ]; then
    echo "$level: missing database $odb" >&2
    return 1
  fi
  local key
  key=$(realpath "$odb" | md5sum | cut -c1-8)
  local netlist="$scan/netlists/${level}_$(basename "$odb" .odb)_$key.v"
  if [ ! -s "$netlist" ] || [ "$odb" -nt "$netlist" ]; then
    echo "$level: writing the netlist of $odb" >&2
    ODB="$odb" NETLIST="$netlist.full" openroad -no_init -no_splash -exit -threads "$threads" \
      "$root/tests/gatesim/write_netlist.tcl" > "$scan/netlists/${level}_write.log" 2>&1 || {
      tail -n 20 "$scan/netlists/${level}_write.log" >&2
      echo "$level: netlist not written from $odb" >&2
      return 1
    }

    # Drop the fill, decap and tap cells, which have no pins.
    sed -E '/^ *[A-Za-z0-9_]+ +[^ ]+ *\(\);$/d' "$netlist.full" > "$netlist"
    rm -f "$netlist.full"
  fi
  [ -s "$netlist" ] || { echo "$level: empty netlist $netlist" >&2; return 1; }
  echo "$netlist"
}

# Build one level's simulation, keyed by the netlists it reads.
build_level() {
  local level="$1"
  local bench="$2"
  shift 2
  local netlists=("$@")
  local tag="$level"
  local netlist
  for netlist in "${netlists[@]}"; do
    tag="${tag}_$(basename "$netlist" .v)"
  done
  local defines=()
  if [ "${SCAN_SHIFT_FLOP_DELAY:-0}" = "1" ]; then
    defines=(+define+FLOP_CLOCK_TO_Q=#0.001)
    tag="${tag}_delay"
  fi
  local objects="$scan/obj_$tag"
  local binary="$objects/$bench"
  local copies=()
  for netlist in "${netlists[@]}"; do
    simulation_copy "$netlist" "$scan/$(basename "$netlist" .v).sim.v"
    copies+=("$scan/$(basename "$netlist" .v).sim.v")
  done
  local sources=($(cell_models) "${copies[@]}" tests/gatesim/scan_shift_check.sv)
  if [ "$bench" = "scan_shift_top_tb" ]; then
    sources+=(tests/gatesim/scan_shift_probe.sv)
  fi
  sources+=("tests/gatesim/$bench.sv")
  local stale=0
  [ -x "$binary" ] || stale=1
  for source in "${sources[@]}"; do
    if [ "$stale" -eq 0 ] && [ "$source" -nt "$binary" ]; then
      stale=1
    fi
  done
  if [ "$stale" -eq 1 ]; then
    echo "$level: building the scan shift simulation ($threads jobs)"
    local start
    start=$(date +%s.%N)
    # Compile with little optimization, because the shift runs only a few
    # thousand cycles and the build is most of the time. The scan flops get no
    # clock-to-output delay unless SCAN_SHIFT_FLOP_DELAY=1, because the delayed
    # assignments make the top's build five times and its shift a hundred
    # times slower. A race in the zero-delay clock tree could only make a bit
    # skip a flop, which the check reports as a failure.
    verilator --binary --timing -j "$threads" --timescale 1ns/1ps "${defines[@]}" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
      --top-module "$bench" -Mdir "$objects" -o "$bench" "${sources[@]}" > "$scan/build_$tag.log" 2>&1 || {
      grep -A 3 '%Error' "$scan/build_$tag.log" | head -n 30 || tail -n 30 "$scan/build_$tag.log"
      echo "$level: scan shift build failed"
      return 1
    }
    echo "$level: build done in $(elapsed "$start") s"
  fi
  built_binary="$binary"
  built_tag="$tag"
}

# Trace the chains of the reference netlist, then shift through the simulated one.
trace_level() {
  local level="$1"
  local json="$2"
  shift 2
  echo "$level: tracing the chains"
  if ! python3 tests/gatesim/scan_chains.py "$@" --top "$level" --json "$json" 2>&1 | sed 's/^/  /'; then
    echo "$level: netlist not traced"
    return 1
  fi
}

shift_level() {
  local level="$1"
  local json="$2"
  local log="$scan/$built_tag.log"
  local plusargs
  plusargs=$(python3 -c "
import json
chains = json.load(open('$json'))
print(' '.join(f\"+length{c['chain']}={c['length'] if c['status'] == 'traced' else 0} +inverted{c['chain']}={c['inverted']}\" for c in chains))")
  echo "$level: shifting"
  local start
  start=$(date +%s.%N)
  "$built_binary" $plusargs > "$log" 2>&1 || true
  echo "$level: shift simulation took $(elapsed "$start") s"
  grep -e '^chain' -e '^  the output' -e '^record' -e 'passed,' "$log" | sed 's/^/  /' || true
  if ! grep -q -e '^SCAN PASS' -e '^SCAN FAIL' "$log"; then
    tail -n 20 "$log" | sed 's/^/  /'
    echo "$level: the shift simulation did not finish, log $log"
    return 2
  fi
  if grep -q '^SCAN PASS' "$log"; then
    return 0
  fi
  grep '^probe' "$log" | sed 's/^/  /' || true
  return 1
}

# Compare a run on a cut netlist with the cut: exactly the cut chain fails.
judge_cut() {
  local level="$1"
  local chains="$2"
  local log="$scan/$built_tag.log"
  local chain
  local wrong=0
  for ((chain = 0; chain < chains; chain++)); do
    if [ "$chain" -eq "$break_chain" ]; then
      grep -q "^chain $chain: FAIL" "$log" || wrong=1
    else
      grep -q "^chain $chain: PASS" "$log" || wrong=1
    fi
  done
  if [ "$wrong" -eq 0 ]; then
    echo "$level: cut chain $break_chain failed and the others passed, as they must"
    return 0
  fi
  echo "$level: the check missed the cut in chain $break_chain, log $log"
  return 1
}

# Run one level, either intact or with one chain cut.
run_level() {
  local level="$1"
  local bench="$2"
  local chains="$3"
  local netlist="$4"
  shift 4
  local blocks=("$@")
  local block_arguments=()
  local block_netlists=()
  local block
  for block in "${blocks[@]}"; do
    block_arguments+=(--block "$block")
    block_netlists+=("$(echo "$block" | sed 's/^[^=]*=\(.*\):[0-9]*$/\1/')")
  done
  local simulated="$netlist"
  local cut_arguments=()
  if [ -n "$break_chain" ]; then
    simulated="$scan/netlists/$(basename "$netlist" .v)_cut$break_chain.v"
    cut_arguments=(--cut-chain "$break_chain" --cut-copy "$simulated")
  fi
  local json="$scan/$(basename "$simulated" .v)_chains.json"
  trace_level "$level" "$json" "$netlist" --chains "$chains" "${block_arguments[@]}" "${cut_arguments[@]}" || return 1
  build_level "$level" "$bench" "$simulated" "${block_netlists[@]}" || return 1
  local status=0
  shift_level "$level" "$json" || status=$?
  if [ -n "$break_chain" ]; then
    [ "$status" -le 1 ] && judge_cut "$level" "$chains"
    return
  fi
  if [ "$status" -ne 0 ]; then
    echo "$level: scan shift FAIL, log $scan/$built_tag.log"
  fi
  return "$status"
}

failed=0
passed=0
for level in $levels; do
  status=0
  case "$level" in
    band_slice)
      echo "band_slice: database $slice_odb"
      if netlist=$(netlist_from_odb band_slice "$slice_odb"); then
        run_level band_slice scan_shift_slice_tb "$slice_chains" "$netlist" || status=1
      else
        status=1
      fi
      ;;
    nyssa_bmu)
      echo "nyssa_bmu: database $top_odb, partition netlist $partition_netlist"
      if [ ! -s "$partition_netlist" ]; then
        echo "nyssa_bmu: missing partition netlist $partition_netlist"
        status=1
      elif netlist=$(netlist_from_odb nyssa_bmu "$top_odb"); then
        run_level nyssa_bmu scan_shift_top_tb "$top_chains" "$netlist" \
          "band_slice=$partition_netlist:$slice_chains" || status=1
      else
        status=1
      fi
      ;;
    *)
      echo "unknown level $level"
      status=1
      ;;
  esac
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "scan shift: $passed of $((passed + failed)) levels passed"
[ "$failed" -eq 0 ]
