#!/usr/bin/env bash
# Missing clock slew limit case

# Write a copy of the functional constraints without any clock-path transition limit. Continued
# lines are joined first, so that a limit written over several lines goes as a whole.
set -euo pipefail
if [ $# -ne 2 ]; then
  echo "usage: make_case.sh FUNC_SDC OUTPUT_SDC" >&2
  exit 2
fi
awk '
  { statement = statement $0 }
  /\\$/ { sub(/\\$/, " ", statement); next }
  !(statement ~ /^[ \t]*set_max_transition[ \t]/ && statement ~ /-clock_path/) { print statement }
  { statement = "" }
' "$1" > "$2"
echo "Missing clock slew limit case written to $2, without clock-path transition limits"
