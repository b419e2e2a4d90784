#!/usr/bin/env bash
set -euo pipefail

# Deliberate test bug: the plain func SDC loses -reference_pin from every
# port delay, so the budgets count from the clock port, not the registers.
sdc=build/handoff/sdc/potoroo_dnr_func.sdc
sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' "$sdc" > "$sdc.new"
cmp -s "$sdc" "$sdc.new" && { echo "no -reference_pin in $sdc"; exit 1; }
mv "$sdc.new" "$sdc"
