#!/usr/bin/env bash
set -euo pipefail

# Deliberate test bug: the plain func SDC gives m_axis_tready a maximum input
# delay of the whole core_clk period (1000 ps for its 400 ps budget), which
# leaves the block no time for the path behind the pin.
sdc=build/handoff/sdc/potoroo_dnr_func.sdc
sed -E 's/^(set_input_delay )400\.0000( -clock \[get_clocks \{core_clk\}\] -max .*\[get_ports \{m_axis_tready\}\])$/\11000.0000\2/' \
  "$sdc" > "$sdc.new"
cmp -s "$sdc" "$sdc.new" && { echo "no 400 ps maximum input delay on m_axis_tready in $sdc"; exit 1; }
mv "$sdc.new" "$sdc"
