#!/usr/bin/env bash
# usage: RECORD_FILES=... RECORD_SETTINGS=... flow/record.sh RECORD
# Writes RECORD only when its content changes: the settings as given, the
# value of every environment variable that the Tcl scripts among the files
# read (and the scripts they source from flow/scripts), and a checksum of
# each file. A setting NAME=VALUE is also put in the environment, as the
# recipe does for its own session.
set -euo pipefail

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

mkdir -p "$(dirname "$record")"
new=$(mktemp "$record.XXXXXX")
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
  for file in $(printf '%s\n' "${files[@]}" "${scripts[@]}" | sort -u); do
    if [ -f "$file" ]; then
      md5sum -- "$file"
    else
      # only under make -n, where an earlier step has not been run
      echo "missing $file"
    fi
  done
} > "$new"

if cmp -s "$new" "$record"; then
  rm "$new"
  exit 0
fi
if [ -f "$record" ]; then
  echo "inputs of ${record##*/} changed:"
  diff --old-line-format='' --new-line-format='  %L' --unchanged-line-format='' "$record" "$new" | head -20 || true
else
  echo "inputs of ${record##*/} recorded"
fi
mv "$new" "$record"
