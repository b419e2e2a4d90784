#!/usr/bin/env bash
set -euo pipefail

# Deliberate test bug: the mean core_clk arrival at SS is raised by 15 ps.
table=build/handoff/sdc/arrival_ss.tsv
awk -F '\t' -v OFS='\t' '$1 == "arrival" && $2 == "core_clk" { $4 = sprintf("%.1f", $4 + 15) } { print }' \
  "$table" > "$table.new"
cmp -s "$table" "$table.new" && { echo "no core_clk arrival in $table"; exit 1; }
mv "$table.new" "$table"
