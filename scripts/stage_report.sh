#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/stage_report.sh [--netlist FILE] [THRESHOLD_PS]"
netlist=
threshold=0
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=${2:?$usage}; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *) threshold=$1; shift ;;
  esac
done
[[ $threshold =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || { echo "$usage" >&2; exit 2; }

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
export PROJECT_DIR=$PWD
export STAGE_DIR=${STAGE_DIR:-build/timing/stage_report}
mkdir -p "$STAGE_DIR"
rm -f "$STAGE_DIR/stage_slack.rpt"

# FLOW SETTINGS
# The flow's makefiles are read in the order ORFS reads them, so synthesis
# gets the flow's libraries, ABC settings and synthesis dont-use list.
flow_var() {
  make -s --no-print-directory -f flow/config.mk -f "$PLATFORM_DIR/config.mk" -f flow/flow.mk \
    PLATFORM_DIR="$PLATFORM_DIR" --eval 'print-%: ; @echo $($*)' "print-$1"
}
for name in DESIGN_NAME VERILOG_TOP_PARAMS LIB_FILES SYNTH_ARGS ABC_AREA ABC_CLOCK_PERIOD_IN_PS \
  ABC_DRIVER_CELL ABC_LOAD_IN_FF LATCH_MAP_FILE CLKGATE_MAP_FILE TIEHI_CELL_AND_PORT \
  TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS; do
  export "$name=$(flow_var "$name")"
done
export DONT_USE_CELLS=$(flow_var SYNTH_DONT_USE)
export VERILOG_FILES=${VERILOG_FILES:-$(ls rtl/*.sv | sort | tr '\n' ' ')}
export STAGE_SDC=constraints/potoroo_dnr_flow.sdc

[ -n "$LIB_FILES" ] || { echo "no Liberty files from the flow settings" >&2; exit 1; }
for lib in $LIB_FILES; do
  [ -s "$lib" ] || { echo "missing Liberty file $lib" >&2; exit 1; }
done

# SYNTHESIS
if [ -z "$netlist" ]; then
  netlist=$STAGE_DIR/netlist.v
  rm -f "$netlist"
  yosys -q -l "$STAGE_DIR/synth.log" -c scripts/stage_synth.tcl > /dev/null \
    || { tail -n 20 "$STAGE_DIR/synth.log"; echo "synthesis failed" >&2; exit 1; }
  grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$' "$STAGE_DIR/synth_stat.txt" | awk '{ print "cells", $1 }'
fi
[ -s "$netlist" ] || { echo "no netlist $netlist" >&2; exit 1; }

# TIMING
export STAGE_NETLIST=$netlist
export STAGE_REPORT=$STAGE_DIR/stage_slack.rpt
sta -no_splash -exit scripts/stage_sta.tcl > "$STAGE_DIR/sta.log" 2>&1 \
  || { tail -n 20 "$STAGE_DIR/sta.log"; echo "timing failed" >&2; exit 1; }
if grep -q '^Error' "$STAGE_DIR/sta.log"; then
  grep '^Error' "$STAGE_DIR/sta.log" | head -n 5
  echo "timing failed" >&2
  exit 1
fi

# CHECK
# Every line after the header must carry a numeric slack, and there must be
# lines, so a missing, empty or cut report fails like a violation.
[ -f "$STAGE_REPORT" ] || { echo "no report $STAGE_REPORT" >&2; exit 1; }
cat "$STAGE_REPORT"
awk -v threshold="$threshold" '
  NR == 1 { next }
  $(NF - 2) !~ /^-?[0-9]+\.[0-9]+$/ { print "unparsed line " NR; bad = 1; next }
  { groups++; if ($(NF - 2) + 0 < threshold) { low++ } }
  END {
    if (groups == 0) { print "no groups in the report"; bad = 1 }
    printf "groups %d, below %s ps: %d\n", groups, threshold, low
    exit bad || low > 0
  }' "$STAGE_REPORT"
