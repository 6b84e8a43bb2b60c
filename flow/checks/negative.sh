#!/usr/bin/env bash
# The floorplan check must fail, with its own message, on a missing input,
# a changed setting and a damaged database.
set -euo pipefail
level=$1
build=build/$level
work=$build/check_negative
mkdir -p "$work"
openroad="openroad -no_init -no_splash -threads ${THREADS:-6} -exit"
passed=0
failed=0

expect_failure() {
  local what=$1 message=$2
  shift 2
  if env LEVEL="$level" "$@" $openroad flow/checks/floorplan.tcl > "$work/$what.log" 2>&1; then
    echo "FAIL: $what: the check passed"
    failed=$((failed + 1))
  elif ! grep -qF -- "$message" "$work/$what.log"; then
    echo "FAIL: $what: the check failed without '$message'"
    failed=$((failed + 1))
  else
    echo "pass: $what: $(grep -m1 -F -- "$message" "$work/$what.log")"
    passed=$((passed + 1))
  fi
}

# missing database
expect_failure missing_input "input $work/none.odb is missing" CHECK_ODB="$work/none.odb"

# a setting changed
sed -e 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M9/' flow/settings/$level.mk > "$work/settings.mk"
expect_failure changed_setting "FAIL: routing stops at" CHECK_SETTINGS="$work/settings.mk"

# a damaged database
LEVEL=$level CHECK_SOURCE=$build/6_place.odb CHECK_ODB="$work/damaged.odb" \
  $openroad flow/checks/damage.tcl > "$work/damage.log" 2>&1
if [ "$level" = ec_tile ]; then
  message="FAIL: every pin is on its data-flow side"
else
  message="FAIL: every tile is R0"
fi
expect_failure damaged_database "$message" CHECK_ODB="$work/damaged.odb"

echo "negative floorplan check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
