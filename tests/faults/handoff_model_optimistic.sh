#!/usr/bin/env bash
set -euo pipefail

# Deliberate test bug: every value of the setup arc of s_axis_tdata[5] in the
# SS func model drops by 20 ps, so that the model reads the port better than
# the block does.
lib=build/handoff/lib/potoroo_dnr_ss.lib
awk '
  match($0, /pin\("[^"]+"\)/) { pin = substr($0, RSTART + 5, RLENGTH - 7) }
  /timing_type :/ { type = $3 }
  pin == "s_axis_tdata[5]" && type == "setup_rising;" && /^ *values\(/ {
    head = substr($0, 1, index($0, "(")); body = substr($0, index($0, "(") + 1)
    out = ""
    while (match(body, /-?[0-9]+\.[0-9]+/)) {
      out = out substr(body, 1, RSTART - 1) sprintf("%.5f", substr(body, RSTART, RLENGTH) - 20)
      body = substr(body, RSTART + RLENGTH)
    }
    $0 = head out body
  }
  { print }
' "$lib" > "$lib.new"
cmp -s "$lib" "$lib.new" && { echo "no setup arc of s_axis_tdata[5] in $lib"; exit 1; }
mv "$lib.new" "$lib"
