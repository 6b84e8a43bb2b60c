#!/usr/bin/env bash
# Each target check must fail, with its own message, on a bad input: a
# damaged copy of the level's database in the work folder, a database
# without the stage that the check needs, or a tightened limit.
# Usage: negative_targets.sh LEVEL WORK CHECK... (cells, layout, clock),
# with CHECK_ODB naming the database and, at the top, CHECK_TILE_CLOCK the
# tile's clock figures. Messages are extended regular expressions.
set -euo pipefail
level=$1
work=$2
shift 2
mkdir -p "$work"
openroad="openroad -no_init -no_splash -threads ${THREADS:-1} -exit"
source_odb=${CHECK_ODB:?CHECK_ODB names the database}
passed=0
failed=0

expect_failure() {
  local what=$1 script=$2 message=$3
  shift 3
  if env LEVEL="$level" CHECK_ODB="$source_odb" "$@" $openroad "flow/checks/$script" > "$work/$what.log" 2>&1; then
    echo "FAIL: $what: the check passed"
    failed=$((failed + 1))
  elif ! grep -qE -- "$message" "$work/$what.log"; then
    echo "FAIL: $what: the check failed without '$message'"
    failed=$((failed + 1))
  else
    echo "pass: $what: $(grep -m1 -E -- "$message" "$work/$what.log")"
    passed=$((passed + 1))
  fi
}

damage() {
  local kind=$1 source=$2 copy=$3
  if ! env LEVEL="$level" DAMAGE="$kind" CHECK_SOURCE="$source" CHECK_ODB="$copy" \
      $openroad flow/checks/damage.tcl > "$work/damage_$kind.log" 2>&1 || [ ! -f "$copy" ]; then
    echo "FAIL: damage $kind: no damaged copy of $source"
    failed=$((failed + 1))
    return 1
  fi
}

for check in "$@"; do
  case $check in
    cells)
      expect_failure cells_missing_input cells.tcl "database: cannot be measured.*: FAIL$" CHECK_ODB="$work/none.odb"
      if damage slvt "$source_odb" "$work/slvt.odb"; then
        expect_failure cells_slvt cells.tcl "slvt_share: .*: FAIL$" CHECK_ODB="$work/slvt.odb"
      fi
      if damage ungated "$source_odb" "$work/ungated.odb"; then
        expect_failure cells_ungated cells.tcl "gated_flops: .*: FAIL$" CHECK_ODB="$work/ungated.odb"
      fi
      ;;
    layout)
      if damage floorplan "$source_odb" "$work/floorplan.odb"; then
        if [ "$level" = ec_tile ]; then
          message="FAIL: every pin is on its data-flow side"
        else
          message="FAIL: every tile is R0"
        fi
        expect_failure layout_damaged floorplan.tcl "$message" CHECK_ODB="$work/floorplan.odb"
      fi
      if [ "$level" = attic_ec ] && damage keepout "$source_odb" "$work/keepout.odb"; then
        expect_failure layout_keepout_wire floorplan.tcl "^FAIL: no wire on M1 to M5 enters the keep-out" CHECK_ODB="$work/keepout.odb"
      fi
      if [ "$level" = ec_tile ] && damage trim "build/$level/4_scan.odb" "$work/trim.odb"; then
        expect_failure layout_starting_utilization floorplan.tcl "^FAIL: starting utilization" CHECK_START_ODB="$work/trim.odb"
      fi
      ;;
    clock)
      # the placed database has no clock tree
      expect_failure clock_no_tree clock.tcl "clock_tree: .*: FAIL$" CHECK_ODB="build/$level/6_place.odb"
      if [ "$level" = attic_ec ]; then
        expect_failure clock_tight_budget clock.tcl "port_register_skew: .*: FAIL$" CHECK_SKEW_PS=1
        expect_failure clock_no_tile_figures clock.tcl "port_register_skew: cannot be measured.*: FAIL$" CHECK_TILE_CLOCK="$work/none.log"
      fi
      ;;
    *)
      echo "FAIL: no negative case named $check"
      failed=$((failed + 1))
      ;;
  esac
done

echo "negative target checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
