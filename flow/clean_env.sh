#!/bin/bash
# Runs a flow tool with only the variables that the flow's scripts read, a fixed PATH and the C
# locale. OpenROAD's timing repair followed the size of its environment: the same 8_cts.odb and
# settings gave another 9_repair.odb from a checkout at a longer path, whose PWD alone differed,
# and every later stage parted with it (r45 against a clean build on another machine).
set -eu
flow=$(dirname "$0")

names=$(grep -oh 'env([A-Z_0-9]*)' "$flow"/*.tcl | sed 's/^env(//; s/)$//'; \
  grep -oh 'environ\["[A-Z_0-9]*"\]' "$flow"/*.py | sed 's/^environ\["//; s/"\]$//')
if [ -z "$names" ]; then
  echo "clean_env: no variable found in the flow's scripts" >&2
  exit 1
fi

kept=()
for name in $(printf '%s\n' $names | sort -u); do
  if [ -n "${!name+set}" ]; then
    kept+=("$name=${!name}")
  fi
done
exec env -i PATH="${FLOW_PATH:-/usr/local/bin:/usr/bin:/bin}" LC_ALL=C "${kept[@]}" "$@"
