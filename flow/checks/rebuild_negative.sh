#!/usr/bin/env bash
# usage: flow/checks/rebuild_negative.sh LEVEL TARGET
# The rerun check must fail on a stage rule that depends on its script's
# date, as every stage did before the input records. TARGET must reach
# detailed placement.
set -euo pipefail
level=$1
target=$2
work=build/$level/rebuild_negative
mkdir -p "$work"

printf '%s\n' '$(B)/6_place.odb: flow/scripts/detail_place.tcl' > "$work/dated_stage.mk"
if flow/checks/rebuild.sh "$level" "$target" "$work/dated_stage.mk" > "$work/dated_stage.log" 2>&1; then
  echo "FAIL: dated_stage: the check passed"
  exit 1
fi
if ! grep -q 'openroad .*flow/scripts/detail_place.tcl' "$work/dated_stage.log"; then
  tail -5 "$work/dated_stage.log"
  echo "FAIL: dated_stage: the check failed without naming the placement step"
  exit 1
fi
echo "pass: dated_stage: $(grep -m1 '^FAIL:' "$work/dated_stage.log")"
echo "negative rerun check: 1 passed, 0 failed"
