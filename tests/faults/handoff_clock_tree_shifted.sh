#!/usr/bin/env bash
set -euo pipefail

# Deliberate test bug: the late ring_clk clock-tree arc (rise) of the
# five-tap block's SS model grows by 12 ps, as if a change had loaded the
# ring_clk tree.
views=${1:-build/handoff}
lib=$views/lib/potoroo_dnr_ss.lib
awk '
  match($0, /pin\("[^"]+"\)/) { pin = substr($0, RSTART + 5, RLENGTH - 7) }
  /timing_type :/ { type = $3 }
  /cell_rise\(|cell_fall\(/ { table = $1 }
  pin == "ring_clk" && type == "max_clock_tree_path;" && table ~ /^cell_rise/ && /^ *values\(/ {
    match($0, /-?[0-9]+\.[0-9]+/)
    $0 = substr($0, 1, RSTART - 1) sprintf("%.5f", substr($0, RSTART, RLENGTH) + 12) substr($0, RSTART + RLENGTH)
  }
  { print }
' "$lib" > "$lib.new"
cmp -s "$lib" "$lib.new" && { echo "no late ring_clk clock-tree arc in $lib"; exit 1; }
mv "$lib.new" "$lib"
