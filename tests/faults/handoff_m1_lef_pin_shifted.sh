#!/usr/bin/env bash
set -euo pipefail

# Deliberate test bug: pin scan_out[3] of metal revision 1's LEF view moves
# 0.216 um east along the south edge.
views=${1:-build/handoff_m1}
lef=$views/lef/potoroo_dnr.lef
awk '
  $1 == "PIN" { pin = $2 }
  pin == "scan_out[3]" && $1 == "RECT" && !done { $2 = $2 + 0.216; $4 = $4 + 0.216; done = 1 }
  { print }
' "$lef" > "$lef.new"
cmp -s "$lef" "$lef.new" && { echo "no scan_out[3] in $lef"; exit 1; }
mv "$lef.new" "$lef"
