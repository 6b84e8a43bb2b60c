#!/usr/bin/env bash
set -euo pipefail
out=${1:-build/reset_x}/negative
mkdir -p "$out"
passed=0
failed=0

expect_failure() {
  local case=$1 message
  shift
  if tb/reset_x/reset_x.sh --out "$out/$case" --negative "$case" --order together > "$out/$case.log" 2>&1; then
    echo "FAIL: $case: the four-state run passed"
    failed=$((failed + 1))
    return
  fi
  for message in "$@"; do
    if ! grep -qF -- "$message" "$out/$case.log"; then
      echo "FAIL: $case: the run failed without '$message'"
      failed=$((failed + 1))
      return
    fi
  done
  echo "pass: $case:"
  grep "RESET-X FAIL" "$out/$case.log" | sed -e 's/^FATAL: [^ ]* /  /'
  passed=$((passed + 1))
}

expect_failure gate \
  "RESET-X FAIL ec_tile: 18 of 85 signals unknown" \
  "1 of 10 clock gates not open" \
  "not open: ec_tile.bank_gate (enable 0)" \
  "unknown: ec_tile.tail1.numerator_q" \
  "RESET-X FAIL attic_ec (together):" \
  "16 of 283 clock gates not open" \
  "not open: attic_ec.pair_tile[15].u_tile.bank_gate (enable 0)"

expect_failure register \
  "RESET-X FAIL ec_tile: 2 of 85 signals unknown" \
  "unknown: ec_tile.tail0.numerator_q" \
  "RESET-X FAIL attic_ec (together): 32 of 1693 signals unknown" \
  "unknown: attic_ec.pair_tile[15].u_tile.tail1.numerator_q"

echo "negative four-state run: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
