#!/bin/sh
if [ $# -lt 5 ]; then
  echo "usage: tools/sim.sh LOG SECONDS TOP SOURCES.f LIBRARY.f [+plusarg ...]" >&2
  exit 2
fi
log=$1
seconds=$2
top=$3
sources=$4
library=$5
shift 5

for list in "$sources" "$library"; do
  if [ ! -r "$list" ]; then
    echo "tools/sim.sh: no file list $list" >&2
    exit 2
  fi
done
command -v poppy >/dev/null || { echo "tools/sim.sh: poppy is not on PATH" >&2; exit 2; }

# LIBRARY FILES
# Their modules are never tops (cell and macro models).
library_args=$(sed -e '/^[[:space:]]*$/d' -e 's/^/-v /' "$library")

# RUN
mkdir -p "$(dirname "$log")"
# shellcheck disable=SC2086
timeout "$seconds" poppy sim -f "$sources" $library_args -nospecify \
  --timescale 1ns/1ps --top "$top" --seed 1 --threads 2 --build-threads 2 \
  "$@" > "$log" 2>&1
status=$?

# Exit 1 on $error or a failed assertion, 124 on the time-out.
if [ $status -eq 124 ]; then
  echo "tools/sim.sh: time-out after $seconds s, see $log" >&2
fi
exit $status
