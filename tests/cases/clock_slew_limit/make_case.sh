#!/usr/bin/env bash
# Clock slew limit case

# Write a copy of the functional constraints with a clock-path transition
# limit of 0.2 ns, below what the clock trees give at the slow corner
set -euo pipefail
if [ $# -ne 2 ]; then
  echo "usage: make_case.sh FUNC_SDC OUTPUT_SDC" >&2
  exit 2
fi
cp "$1" "$2"
printf '\n# Clock trees\nset_max_transition 0.2 -clock_path [all_clocks]\n' >> "$2"
echo "Clock slew case written to $2, limit 0.2 ns on every clock tree"
