#!/usr/bin/env bash
# Unreset interrupt case

# Copy the RTL with the interrupt enable and status registers left out of
# reset, so that irq stays unknown after reset in the four-state check
set -euo pipefail
if [ $# -ne 2 ]; then
  echo "usage: make_case.sh RTL_DIR OUTPUT_DIR" >&2
  exit 2
fi
mkdir -p "$2/rtl"
cp "$1"/*.sv "$2/rtl/"
sed -i -e "s/irq_enable <= '0;/irq_enable <= irq_enable;/" -e "s/irq_status <= '0;/irq_status <= irq_status;/" \
  "$2/rtl/reg_file.sv"
if [ "$(grep -c -e 'irq_enable <= irq_enable;' -e 'irq_status <= irq_status;' "$2/rtl/reg_file.sv")" -ne 2 ]; then
  echo "the interrupt resets were not found in reg_file.sv" >&2
  exit 1
fi
echo "Unreset interrupt case written to $2"
