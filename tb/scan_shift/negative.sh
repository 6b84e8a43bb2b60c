#!/usr/bin/env bash
# The scan shift simulation must fail, with its own message, on a tile
# netlist with one chain cut and on one whose scan_en passes a register.
set -uo pipefail
input=$1
work=${SCAN_SHIFT_BUILD:-build/v3}
passed=0
failed=0

expect_failure() {
  local damage=$1 message=$2 log=$work/negative_$1.log
  if SCAN_SHIFT_BREAK=$damage tb/scan_shift/run.sh ec_tile "$input" > "$log" 2>&1; then
    echo "FAIL: $damage: the simulation passed"
    failed=$((failed + 1))
  elif ! grep -qE -- "$message" "$log"; then
    echo "FAIL: $damage: the simulation failed without '$message'"
    tail -5 "$log"
    failed=$((failed + 1))
  else
    echo "pass: $damage failed as expected"
    grep -E -- "^cut the chain|^FAIL|^scan shift ec_tile:" "$log" | sed 's/^/  /'
    passed=$((passed + 1))
  fi
}

expect_failure chain "^FAIL: chain [0-9]+ \(clk\): no length"
expect_failure scan_en "^FAIL: chain [0-9]+: [0-9]+ mismatches after the capture edge"

echo "negative scan shift: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
