#!/usr/bin/env bash
# Clock slew limit case

# Write a copy of the functional constraints that ends with a clock-path transition limit of
# 0.1 ns on every clock. The last limit set is the one that the timing tool keeps, so this one
# holds whatever the constraints set before it, and every tree exceeds it at the slow corner.
set -euo pipefail
if [ $# -ne 2 ]; then
  echo "usage: make_case.sh FUNC_SDC OUTPUT_SDC" >&2
  exit 2
fi
cp "$1" "$2"
printf '\n# Clock trees\nset_max_transition 0.1 -clock_path [all_clocks]\n' >> "$2"
echo "Clock slew case written to $2, limit 0.1 ns on every clock tree"
