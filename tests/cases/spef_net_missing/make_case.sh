#!/bin/bash
# Hand-off views with one net gone from the slow corner's SPEF
set -euo pipefail

views=$(realpath "$1")
case_dir=$2
net=arr_clk
spef=acr_chip_slow_1p08V_125C.spef

mkdir -p "$case_dir"
echo "Case spef_net_missing: views of $views, $spef without the net $net"

# Link every view but the SPEF that loses the net
for view in "$views"/*; do
  name=$(basename "$view")
  if [ "$name" != "$spef" ]; then
    ln -sf "$view" "$case_dir/$name"
  fi
done

# Drop the net's section, found through the name map
index=$(awk -v net="$net" '$2 == net && $1 ~ /^\*[0-9]+$/ { print $1; exit }' "$views/$spef")
if [ -z "$index" ]; then
  echo "Case spef_net_missing: no net $net in $views/$spef"
  exit 1
fi
awk -v index_name="$index" '
  $1 == "*D_NET" && $2 == index_name { skip = 1 }
  !skip { print }
  skip && $1 == "*END" { skip = 0 }
' "$views/$spef" > "$case_dir/$spef"
removed=$(( $(wc -l < "$views/$spef") - $(wc -l < "$case_dir/$spef") ))
if [ "$removed" -le 0 ]; then
  echo "Case spef_net_missing: nothing removed"
  exit 1
fi
echo "Case spef_net_missing: removed $removed lines of net $net ($index)"
