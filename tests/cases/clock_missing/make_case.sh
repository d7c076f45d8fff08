#!/usr/bin/env bash
# Missing clock case

# Write a copy of the functional constraints without the ring clock, which
# the clock report must refuse to measure
set -euo pipefail
if [ $# -ne 2 ]; then
  echo "usage: make_case.sh FUNC_SDC OUTPUT_SDC" >&2
  exit 2
fi
grep -v 'ring_clk' "$1" > "$2"
echo "Missing clock case written to $2, without ring_clk"
