#!/usr/bin/env bash
# Stage stamps, touch and edit cases

set -uo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Write two stages with the flow's stamp macros
# The late stage's stamp carries a line of settings, as the ECO's does. The
# first recipe that finds the file edit_late edits late.tcl, as a commit made
# while make runs would.
cat > "$work/Makefile" <<MAKEFILE
include $PWD/flow/common/orfs.mk
MARGIN ?= 5

stamps/early.inputs: FORCE
	\$(call content_stamp,early.tcl)

stamps/early.done: stamps/early.inputs
	\$(call stamp_start)
	@echo early >> runs.log
	@if test -f edit_late; then echo "# edited as early ran" >> late.tcl; rm edit_late; fi
	\$(call stamp_end)
	@touch \$@

stamps/late.inputs: FORCE
	\$(call content_stamp,late.tcl,MARGIN=\$(MARGIN))

stamps/late.done: stamps/late.inputs stamps/early.done
	\$(call stamp_start)
	@cp late.tcl late_ran.tcl
	@echo late >> runs.log
	@if test -f edit_late; then echo "# edited as late ran" >> late.tcl; rm edit_late; fi
	\$(call stamp_end)
	@touch \$@
MAKEFILE
echo "puts early" > "$work/early.tcl"
echo "puts late" > "$work/late.tcl"

# Run make and compare the stages that ran with the expected ones
# The pause lets the clock move on, because file times on Linux advance in
# steps of a few milliseconds.
check() {
  local name=$1 expected=$2
  shift 2
  sleep 0.05
  : > "$work/runs.log"
  if ! make --no-print-directory -C "$work" "$@" stamps/late.done > "$work/make.log" 2>&1; then
    echo "stamp cases: $name FAIL, make stopped: $(tail -n 1 "$work/make.log")"
    failed=$((failed + 1))
    return
  fi
  local ran
  ran=$(tr '\n' ' ' < "$work/runs.log" | sed 's/ $//')
  if [ "$ran" = "$expected" ]; then
    echo "stamp cases: $name ok, ran: ${ran:-nothing}"
    passed=$((passed + 1))
  else
    echo "stamp cases: $name FAIL, ran: ${ran:-nothing}, expected: ${expected:-nothing}"
    failed=$((failed + 1))
  fi
}

# Compare the late stamp with the script that the late stage read
stamp_matches_run() {
  local name=$1
  local expected
  expected="$(cd "$work" && sha256sum late_ran.tcl | sed 's/late_ran.tcl$/late.tcl/')"
  if [ "$(head -n 1 "$work/stamps/late.inputs")" = "$expected" ]; then
    echo "stamp cases: $name ok, the stamp holds the script that ran"
    passed=$((passed + 1))
  else
    echo "stamp cases: $name FAIL, the stamp holds another script than the one that ran"
    failed=$((failed + 1))
  fi
}

check first_build "early late"
check again ""

# Compare the stamp with the format that the build folders hold
if [ "$(cat "$work/stamps/late.inputs")" = "$(cd "$work" && sha256sum late.tcl && echo MARGIN=5)" ]; then
  echo "stamp cases: stamp_format ok"
  passed=$((passed + 1))
else
  echo "stamp cases: stamp_format FAIL: $(cat "$work/stamps/late.inputs")"
  failed=$((failed + 1))
fi

touch "$work/early.tcl" "$work/late.tcl"
check touch ""
echo "puts late, edited" > "$work/late.tcl"
check edit "late"
check margin "late" MARGIN=6
check same_margin "" MARGIN=6

# Edit the late script while its own recipe runs
touch "$work/edit_late"
echo "# late edit" >> "$work/late.tcl"
check edit_during_stage "late" MARGIN=6
stamp_matches_run stamp_during_stage
check after_edit_during_stage "late" MARGIN=6
check settled_during_stage "" MARGIN=6

# Edit the late script after make has stamped it, as the early stage runs
touch "$work/edit_late"
echo "puts early, edited" > "$work/early.tcl"
check edit_before_stage "early late" MARGIN=6
stamp_matches_run stamp_before_stage
check after_edit_before_stage "" MARGIN=6

echo "stamp cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
