#!/bin/bash
# Rebuilds both levels from the RTL to GDS, signs each off whole and runs the
# project's own checks. Every step runs, and the script fails if any failed.
#
# Steps that read nothing of each other run side by side, in lanes: the
# tile's sign-off beside the top's layout, which reads only the tile's views,
# and the top's sign-off (then flat timing, which reads that run's netlists
# and parasitics) beside the own checks. The layout steps keep their pinned
# thread count, so that they repeat exactly; a lane's log is
# build/signoff_lanes/LANE.log, and the lane's steps are echoed here when it
# ends.
set -u
cd "$(dirname "$0")/.."
# The layouts of record were built at 8 threads (the top's detailed and
# ECO routes at their own pinned counts), and placement and routing repeat exactly only at
# the same count: make's exported THREADS (6, for CI) is not used here.
threads=${SIGNOFF_THREADS:-8}
jobs=${TOP_SIGNOFF_JOBS:-$threads}
check_threads=${CHECK_THREADS:-6}
# beside the top layout's threads
tile_jobs=${TILE_SIGNOFF_JOBS:-6}
lanes=build/signoff_lanes
rm -rf $lanes
mkdir -p $lanes

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    echo "== $name: passed"
  else
    echo "== $name: FAILED"
    echo "$name" >> $lanes/failed
  fi
}

# lane NAME STEP...: runs the steps (each a quoted command line whose first
# word is the step's name) one after another in the background
lane() {
  local name=$1
  shift
  (
    for line in "$@"; do
      # shellcheck disable=SC2086
      step $line
    done
  ) > $lanes/$name.log 2>&1 &
  echo "== lane $name started (pid $!): ${*%% *}"
}

wait_lanes() {
  wait
  for log in "$@"; do
    cat $lanes/$log.log
  done
}

step tile-layout make LEVEL=ec_tile THREADS=$threads final abstract picture

lane tile-signoff "tile-signoff signoff run signoff/ec_tile.toml -j $tile_jobs"
step top-layout make LEVEL=attic_ec THREADS=$threads final abstract picture
wait_lanes tile-signoff

lane top-signoff \
  "top-signoff signoff run signoff/attic_ec.toml -j $jobs" \
  "flat-timing make THREADS=$check_threads flat-timing"
lane own-checks \
  "tile-targets make LEVEL=ec_tile THREADS=2 check-targets" \
  "top-targets make LEVEL=attic_ec THREADS=2 check-targets" \
  "reset-x make reset-x" \
  "scan-shift make THREADS=$check_threads scan-shift" \
  "power make THREADS=$check_threads POWER_JOBS=$check_threads power" \
  "tile-views make LEVEL=ec_tile THREADS=2 check-views" \
  "top-views make LEVEL=attic_ec THREADS=2 check-views"
wait_lanes top-signoff own-checks

if [ -s $lanes/failed ]; then
  echo "failed: $(tr '\n' ' ' < $lanes/failed)"
  exit 1
fi
echo "every step passed"
