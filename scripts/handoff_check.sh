#!/usr/bin/env bash
set -u

check_dir=$HANDOFF_DIR/check
rm -rf "$check_dir"
mkdir -p "$check_dir"
report=$check_dir/handoff_check.rpt
scripts=$PROJECT_DIR/flow/handoff
openroad_cmd="openroad -no_init -no_splash -threads 4 -exit"
sta_cmd="sta -no_init -no_splash -threads 4 -exit"
export HANDOFF_CHECK_DIR=$check_dir
failures=0

# PARTS
# Every part runs unless HANDOFF_CHECK_PARTS names some; a planted fault then
# runs only the part that should catch it. The report says what was left out.
all_parts="lef liberty sdc budget reference"
: > "$report"
# A variant on an outline of its own has no released views to match.
if [ "${HANDOFF_REFERENCE:-}" = none ]; then
  all_parts="lef liberty sdc budget"
  echo "NO REFERENCE: the variant has no drop-in reference, so the check has no reference part" >> "$report"
fi
parts=${HANDOFF_CHECK_PARTS:-$all_parts}
for part in $parts; do
  case " $all_parts " in
    *" $part "*) ;;
    *) echo "FAIL: no check part '$part'" >> "$report"; failures=$((failures + 1)) ;;
  esac
done
for part in $all_parts; do
  case " $parts " in
    *" $part "*) ;;
    *) echo "NOT RUN: the $part part (HANDOFF_CHECK_PARTS=$parts)" >> "$report" ;;
  esac
done
part_on() {
  case " $all_parts " in
    *" $1 "*) ;;
    *) return 1 ;;
  esac
  case " $parts " in
    *" $1 "*) return 0 ;;
  esac
  return 1
}

# LEF AGAINST THE DEF
if part_on lef; then
echo "LEF $HANDOFF_DIR/lef/potoroo_dnr.lef against $HANDOFF_DEF" >> "$report"
if $openroad_cmd "$scripts/check_lef.tcl" > "$check_dir/lef.log" 2>&1 && [ -f "$check_dir/lef.txt" ]; then
  cat "$check_dir/lef.txt" >> "$report"
  grep -q '^lef: 0 misses$' "$check_dir/lef.txt" || failures=$((failures + 1))
else
  echo "FAIL: the LEF session stopped, see $check_dir/lef.log" >> "$report"
  tail -n 5 "$check_dir/lef.log" >> "$report"
  failures=$((failures + 1))
fi
fi

if [ -z "$HANDOFF_CORNERS" ] || [ -z "$HANDOFF_MODES" ]; then
  echo "FAIL: no corner or no mode to check" >> "$report"
  failures=$((failures + 1))
fi

# LIBERTY AGAINST THE BLOCK
# func models on the functional and reset ports, shift models on the scan ports.
# Setup and hold are compared with the derated block, clock to output with
# the underated one, as the models carry them.
if part_on liberty; then
{
  echo
  echo "Liberty models against the routed block at ideal port edges, ps (limit: 1% or 1 ps);"
  echo "setup and hold against the derated block, clock to output against the underated block"
  printf "%-4s %-5s %-18s %-15s %9s %9s %7s %5s  %s\n" corner mode port arc block model diff limit result
} >> "$report"
for mode in func shift; do
  for corner in $HANDOFF_CORNERS; do
    libs_name=HANDOFF_LIBS_$corner
    log=$check_dir/${mode}_$corner
    if HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_LIB_FILES="${!libs_name}" \
        $openroad_cmd "$scripts/check_block.tcl" > "$log.block.log" 2>&1 \
      && HANDOFF_MODE=$mode HANDOFF_CORNER=$corner $sta_cmd "$scripts/check_model.tcl" > "$log.model.log" 2>&1 \
      && [ -f "$check_dir/timing_${mode}_$corner.txt" ]; then
      cat "$check_dir/timing_${mode}_$corner.txt" >> "$report"
      grep -q "^${corner^^} $mode: [1-9][0-9]* arcs, 0 misses$" "$check_dir/timing_${mode}_$corner.txt" \
        || failures=$((failures + 1))
    else
      echo "FAIL: the $mode $corner sessions stopped, see $log.block.log and $log.model.log" >> "$report"
      tail -n 5 "$log.block.log" "$log.model.log" >> "$report" 2>&1
      failures=$((failures + 1))
    fi
  done
done
fi

# PLAIN SDC AGAINST THE PROJECT SDC
# Each plain SDC is read in a bare sta session with the hand-off netlist and
# SPEF, and timed against the project SDC on the routed database.
if part_on sdc; then
{
  echo
  echo "Plain SDC in sta against the project SDC on the routed block, ps (limit 1 ps)"
  printf "%-5s %-4s %-24s %10s %10s %7s  %s\n" mode corner item project plain diff result
} >> "$report"
for mode in $HANDOFF_MODES; do
  for corner in $HANDOFF_CORNERS; do
    libs_name=HANDOFF_LIBS_$corner
    log=$check_dir/sdc_${mode}_$corner
    if HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_LIB_FILES="${!libs_name}" \
        $openroad_cmd "$scripts/sdc_block.tcl" > "$log.block.log" 2>&1 \
      && HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_LIB_FILES="${!libs_name}" \
        $sta_cmd "$scripts/sdc_check.tcl" > "$log.plain.log" 2>&1 \
      && [ -f "$log.txt" ]; then
      cat "$log.txt" >> "$report"
      grep -q "^${corner^^} $mode: 0 misses$" "$log.txt" || failures=$((failures + 1))
    else
      echo "FAIL: the $mode $corner SDC sessions stopped, see $log.block.log and $log.plain.log" >> "$report"
      tail -n 5 "$log.block.log" "$log.plain.log" >> "$report" 2>&1
      failures=$((failures + 1))
    fi
  done
done
fi

# PORT BUDGETS AT THE MODELS' PINS
# Each Liberty model is read in a bare sta session as one cell under a top,
# with the plain SDC's budgets counted from the corner's mean clock arrival.
# Every port is judged against the block's own slack on the same budgets,
# which the sdc part writes when it runs first and this part writes if not.
if part_on budget; then
{
  echo
  echo "Port budgets at the Liberty models' pins against the block's own slack, ps"
  echo "(every port: no negative slack, and the model at most 1 ps above the block)"
  printf "%-4s %-5s %-15s %-8s %4s %-5s %9s %-18s %7s %-18s\n" corner mode group clock ports check worst port over port
} >> "$report"
for mode in $HANDOFF_MODES; do
  for corner in $HANDOFF_CORNERS; do
    libs_name=HANDOFF_LIBS_$corner
    log=$check_dir/budget_${mode}_$corner
    block_log=$check_dir/sdc_${mode}_$corner.block.log
    if { [ -f "$check_dir/sdc_block_${mode}_$corner.tsv" ] \
        || HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_LIB_FILES="${!libs_name}" \
          $openroad_cmd "$scripts/sdc_block.tcl" > "$block_log" 2>&1; } \
      && HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_LIB_FILES="${!libs_name}" \
        $sta_cmd "$scripts/budget_check.tcl" > "$log.log" 2>&1 \
      && [ -f "$log.txt" ]; then
      cat "$log.txt" >> "$report"
      grep -q "^${corner^^} $mode: [1-9][0-9]* ports, [1-9][0-9]* slacks, 0 misses$" "$log.txt" || failures=$((failures + 1))
    else
      echo "FAIL: the $mode $corner budget sessions stopped, see $block_log and $log.log" >> "$report"
      grep -hv '^Warning 1212\|STA-1212' "$block_log" "$log.log" 2>/dev/null | tail -n 5 >> "$report"
      failures=$((failures + 1))
    fi
  done
done
# The func table for the integration notes.
if $HANDOFF_PYTHON "$scripts/budget_summary.py" "$check_dir" --mode func --out "$check_dir/budget_slack.rst" \
    2> "$check_dir/budget_summary.log" && [ -s "$check_dir/budget_slack.rst" ]; then
  echo "budget table: $check_dir/budget_slack.rst" >> "$report"
else
  echo "FAIL: the budget table was not written, see $check_dir/budget_summary.log" >> "$report"
  failures=$((failures + 1))
fi
fi

# DROP-IN AGAINST THE RELEASED VIEWS
if part_on reference; then
{
  echo
  echo "Drop-in: die, pins and straps exactly, mean core_clk arrival and clock-tree arcs within 10 ps;"
  echo "scan chains and port arcs reported"
} >> "$report"
if $HANDOFF_PYTHON "$scripts/reference.py" compare "$HANDOFF_REFERENCE" "$HANDOFF_DIR" \
    > "$check_dir/reference.txt" 2> "$check_dir/reference.log" \
  || grep -q '^reference: [0-9]* misses$' "$check_dir/reference.txt"; then
  cat "$check_dir/reference.txt" >> "$report"
  grep -q '^reference: 0 misses$' "$check_dir/reference.txt" || failures=$((failures + 1))
  # The change list for the integration notes.
  if $HANDOFF_PYTHON "$scripts/reference.py" changes "$HANDOFF_REFERENCE" "$HANDOFF_DIR" \
      --out "$check_dir/changes.rst" 2>> "$check_dir/reference.log" && [ -s "$check_dir/changes.rst" ]; then
    echo "change list: $check_dir/changes.rst" >> "$report"
  else
    echo "FAIL: the change list was not written, see $check_dir/reference.log" >> "$report"
    failures=$((failures + 1))
  fi
else
  echo "FAIL: the reference comparison stopped, see $check_dir/reference.log" >> "$report"
  tail -n 5 "$check_dir/reference.log" >> "$report"
  failures=$((failures + 1))
fi
fi

echo >> "$report"
if [ "$failures" -eq 0 ]; then
  echo "CHECK PASS" >> "$report"
else
  echo "$failures part(s) failed" >> "$report"
  echo "CHECK FAIL" >> "$report"
fi
cat "$report"
[ "$failures" -eq 0 ]
