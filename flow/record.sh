#!/usr/bin/env bash
# usage: RECORD_FILES=... RECORD_SETTINGS=... flow/record.sh [--changed] RECORD
# Writes RECORD only when its content changes: the settings as given, the
# value of every environment variable that the Tcl scripts among the files
# read (and the scripts they source from flow/scripts), and a checksum of
# each file. A setting NAME=VALUE is also put in the environment, as the
# recipe does for its own session. With --changed, for make -n, it writes
# nothing and prints "changed" when the record would change.
set -euo pipefail

compare=0
if [ "$1" = --changed ]; then
  compare=1
  shift
fi
record=$1
read -r -a files <<< "${RECORD_FILES?}"
read -r -a settings <<< "${RECORD_SETTINGS-}"
for setting in "${settings[@]}"; do
  case $setting in
    [A-Z]*=*) export "${setting?}" ;;
  esac
done

# scripts sourced by name
scripts=()
for file in "${files[@]}"; do
  case $file in *.tcl) scripts+=("$file") ;; esac
done
index=0
while [ $index -lt ${#scripts[@]} ]; do
  script=${scripts[$index]}
  index=$((index + 1))
  [ -f "$script" ] || continue
  for sourced in $(sed -n 's|^ *source \(flow/scripts/[A-Za-z0-9_]*\.tcl\)$|\1|p' "$script"); do
    case " ${scripts[*]} " in
      *" $sourced "*) ;;
      *) scripts+=("$sourced") ;;
    esac
  done
done

# eco.tcl reads its settings through eco_setting NAME, which the first
# pattern does not see
names=()
if [ ${#scripts[@]} -gt 0 ]; then
  mapfile -t names < <(cat "${scripts[@]}" 2>/dev/null \
    | grep -oE 'env\([A-Z][A-Z0-9_]*\)|eco_setting [A-Z][A-Z0-9_]*' \
    | sed -E 's/^env\((.*)\)$/\1/; s/^eco_setting //' | sort -u)
fi

# checksums
# A file's checksum is kept in the folder's checksums file with its size and
# time, and taken from there while both are unchanged, since every stage
# reads the same kit Liberty files. Only a record's own make adds to it.
cache=$(dirname "$record")/checksums
declare -A known=()
if [ -f "$cache" ]; then
  while read -r stamp sum path; do
    known["$stamp $path"]=$sum
  done < "$cache"
fi
mapfile -t inputs < <(printf '%s\n' "${files[@]}" "${scripts[@]}" | sort -u)
present=()
for file in "${inputs[@]}"; do
  [ -f "$file" ] && present+=("$file")
done
declare -A stamps=() sums=()
unknown=()
if [ ${#present[@]} -gt 0 ]; then
  while read -r stamp path; do
    stamps[$path]=$stamp
    if [ -n "${known["$stamp $path"]-}" ]; then
      sums[$path]=${known["$stamp $path"]}
    else
      unknown+=("$path")
    fi
  done < <(stat -c '%s:%.9Y %n' -- "${present[@]}")
fi
if [ ${#unknown[@]} -gt 0 ]; then
  while read -r sum path; do
    sums[$path]=$sum
    if [ $compare = 0 ]; then
      mkdir -p "$(dirname "$cache")"
      echo "${stamps[$path]} $sum $path" >> "$cache"
    fi
  done < <(md5sum -- "${unknown[@]}")
fi

if [ $compare = 1 ]; then
  new=$(mktemp)
  trap 'rm -f "$new"' EXIT
else
  mkdir -p "$(dirname "$record")"
  new=$(mktemp "$record.XXXXXX")
fi
{
  for setting in "${settings[@]}"; do
    echo "setting $setting"
  done
  for name in "${names[@]}"; do
    if [ -n "${!name+set}" ]; then
      echo "env $name=${!name}"
    else
      echo "env $name unset"
    fi
  done
  for file in "${inputs[@]}"; do
    if [ -n "${sums[$file]-}" ]; then
      echo "${sums[$file]}  $file"
    else
      # only under make -n, where an earlier step has not been run
      echo "missing $file"
    fi
  done
} > "$new"

if cmp -s "$new" "$record"; then
  [ $compare = 1 ] || rm "$new"
  exit 0
fi
if [ $compare = 1 ]; then
  echo changed
  exit 0
fi
if [ -f "$record" ]; then
  echo "inputs of ${record##*/} changed:"
  diff --old-line-format='' --new-line-format='  %L' --unchanged-line-format='' "$record" "$new" | head -20 || true
else
  echo "inputs of ${record##*/} recorded"
fi
mv "$new" "$record"
