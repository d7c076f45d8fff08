#!/bin/bash
# Abstract with one VDD pin moved onto a signal pad's bond pad
set -euo pipefail

lef=$1
case_lef=$2
signal=arr_clk

mkdir -p "$(dirname "$case_lef")"
echo "Case supply_pin_off_pad: $lef with the first VDD shape moved onto the bond pad of $signal"

# Take the signal pin's shape
rect=$(awk -v pin="$signal" '$1 == "PIN" && $2 == pin { inside = 1 } inside && $1 == "RECT" { print; exit }' "$lef")
if [ -z "$rect" ]; then
  echo "Case supply_pin_off_pad: no shape of $signal in $lef"
  exit 1
fi

# Put it in place of the first VDD shape
awk -v rect="$rect" '
  $1 == "PIN" && $2 == "VDD" { inside = 1 }
  inside && $1 == "RECT" && !done { print rect; done = 1; next }
  $1 == "END" && $2 == "VDD" { inside = 0 }
  { print }
' "$lef" > "$case_lef"
if cmp -s "$lef" "$case_lef"; then
  echo "Case supply_pin_off_pad: no VDD shape changed"
  exit 1
fi
echo "Case supply_pin_off_pad: VDD shape now" $rect
