#!/usr/bin/env bash
# usage: flow/checks/rebuild.sh LEVEL TARGET [MAKEFILE]
# Fails if make would run any step of a built level's target with every
# tracked source taken as newer than the build (make -n -W). MAKEFILE is
# read after the Makefile, for the negative target.
set -euo pipefail
level=$1
target=$2
extra=${3:+-f $3}

# A parent make's flags name its jobserver and its own targets' variables.
unset MAKEFLAGS MFLAGS MAKELEVEL

# every line but the records' recipes and make's own notes is a step
steps() {
  grep -vE '^(flow/record\.sh |make(\[[0-9]+\])?: (Entering|Leaving) directory|make(\[[0-9]+\])?: Nothing to be done|make(\[[0-9]+\])?: .* is up to date)' || true
}

sources=$(git ls-files) || { echo "FAIL: the tracked sources cannot be listed"; exit 1; }
count=$(wc -l <<< "$sources")
[ "$count" -gt 1 ] || { echo "FAIL: no tracked sources"; exit 1; }

# built and up to date
if ! output=$(make -f Makefile $extra -n LEVEL="$level" "$target" 2>&1); then
  echo "$output" | tail -20
  echo "FAIL: make -n LEVEL=$level $target failed"
  exit 1
fi
pending=$(steps <<< "$output")
if [ -n "$pending" ]; then
  echo "$pending" | head -20
  echo "FAIL: $level is not built to $target, or its inputs changed since"
  exit 1
fi

# every source newer
# shellcheck disable=SC2086
if ! output=$(make -f Makefile $extra -n LEVEL="$level" "$target" $(sed 's/^/-W /' <<< "$sources") 2>&1); then
  echo "$output" | tail -20
  echo "FAIL: make -n -W LEVEL=$level $target failed"
  exit 1
fi
pending=$(steps <<< "$output")
if [ -n "$pending" ]; then
  echo "$pending" | head -20
  echo "FAIL: with every tracked source newer, make would run $(wc -l <<< "$pending") lines of $level $target"
  exit 1
fi
echo "pass: with all $count tracked sources newer, no step of $level $target runs"
