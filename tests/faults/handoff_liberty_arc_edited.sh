#!/usr/bin/env bash
set -euo pipefail

# Deliberate test bug: every value of the setup arc of s_axis_tdata[0] in the
# TT func model grows by 5 ps.
lib=build/handoff/lib/potoroo_dnr_tt.lib
awk '
  match($0, /pin\("[^"]+"\)/) { pin = substr($0, RSTART + 5, RLENGTH - 7) }
  /timing_type :/ { type = $3 }
  pin == "s_axis_tdata[0]" && type == "setup_rising;" && /^ *values\(/ {
    head = substr($0, 1, index($0, "(")); body = substr($0, index($0, "(") + 1)
    out = ""
    while (match(body, /-?[0-9]+\.[0-9]+/)) {
      out = out substr(body, 1, RSTART - 1) sprintf("%.5f", substr(body, RSTART, RLENGTH) + 5)
      body = substr(body, RSTART + RLENGTH)
    }
    $0 = head out body
  }
  { print }
' "$lib" > "$lib.new"
cmp -s "$lib" "$lib.new" && { echo "no setup arc of s_axis_tdata[0] in $lib"; exit 1; }
mv "$lib.new" "$lib"
