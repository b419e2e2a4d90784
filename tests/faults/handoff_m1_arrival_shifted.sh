#!/usr/bin/env bash
set -euo pipefail

# Deliberate test bug: metal revision 1's mean core_clk arrival at SS is
# raised by 15 ps.
views=${1:-build/handoff_m1}
table=$views/sdc/arrival_ss.tsv
awk -F '\t' -v OFS='\t' '$1 == "arrival" && $2 == "core_clk" { $4 = sprintf("%.1f", $4 + 15) } { print }' \
  "$table" > "$table.new"
cmp -s "$table" "$table.new" && { echo "no core_clk arrival in $table"; exit 1; }
mv "$table.new" "$table"
