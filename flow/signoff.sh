#!/bin/bash
# Rebuilds both levels from the RTL to GDS, signs each off whole and runs the
# project's own checks. Every step runs, and the script fails if any failed.
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
jobs=${SIGNOFF_JOBS:-$threads}
failed=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    echo "== $name: passed"
  else
    echo "== $name: FAILED"
    failed+=("$name")
  fi
}

step tile-layout make LEVEL=ec_tile THREADS=$threads final abstract picture
step tile-signoff signoff run signoff/ec_tile.toml -j $jobs
step top-layout make LEVEL=attic_ec THREADS=$threads final picture
step top-signoff signoff run signoff/attic_ec.toml -j $jobs
step tile-targets make LEVEL=ec_tile THREADS=2 check-targets
step top-targets make LEVEL=attic_ec THREADS=2 check-targets
step reset-x make reset-x
step scan-shift make scan-shift
step flat-timing make flat-timing
step power make power

if [ ${#failed[@]} -gt 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
echo "every step passed"
