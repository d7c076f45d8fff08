#!/usr/bin/env bash
# Correlation report case

# Copy sign-off's timing reports without the worst setup line of the main
# mode at the slow corner, which the correlation must refuse to read
set -euo pipefail
if [ $# -ne 2 ]; then
  echo "usage: make_case.sh SIGNOFF_DIR CASE_DIR" >&2
  exit 2
fi
signoff=$(realpath "$1")
report=timing/func/slow_1p08V_125C/sta.tsv

rm -rf "$2"
mkdir -p "$2"
cp -rs "$signoff/timing" "$signoff/parasitics" "$2/"
rm "$2/$report"
grep -v -P '^worst\tmax\t' "$signoff/$report" > "$2/$report"
if cmp -s "$signoff/$report" "$2/$report"; then
  echo "Correlation report case: $report has no worst setup line to take out" >&2
  exit 1
fi
echo "Correlation report case written to $2, without the worst setup line of $report"
