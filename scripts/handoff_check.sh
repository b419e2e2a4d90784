#!/usr/bin/env bash
set -u

check_dir=$HANDOFF_DIR/check
rm -rf "$check_dir"
mkdir -p "$check_dir"
report=$check_dir/handoff_check.rpt
scripts=$PROJECT_DIR/flow/handoff
openroad_cmd="openroad -no_init -no_splash -threads 4 -exit"
export HANDOFF_CHECK_DIR=$check_dir
failures=0

# LEF AGAINST THE DEF
echo "LEF $HANDOFF_DIR/lef/potoroo_dnr.lef against $HANDOFF_DEF" > "$report"
if $openroad_cmd "$scripts/check_lef.tcl" > "$check_dir/lef.log" 2>&1 && [ -f "$check_dir/lef.txt" ]; then
  cat "$check_dir/lef.txt" >> "$report"
  grep -q '^lef: 0 misses$' "$check_dir/lef.txt" || failures=$((failures + 1))
else
  echo "FAIL: the LEF session stopped, see $check_dir/lef.log" >> "$report"
  tail -n 5 "$check_dir/lef.log" >> "$report"
  failures=$((failures + 1))
fi

# LIBERTY AGAINST THE BLOCK
if [ -z "$HANDOFF_CORNERS" ]; then
  echo "FAIL: no corner to check" >> "$report"
  failures=$((failures + 1))
fi
{
  echo
  echo "Liberty models against the routed block, ps (limit: 1% or 1 ps)"
  printf "%-4s %-18s %-15s %9s %9s %7s %5s  %s\n" corner port arc block model diff limit result
} >> "$report"
for corner in $HANDOFF_CORNERS; do
  libs_name=HANDOFF_LIBS_$corner
  if HANDOFF_CORNER=$corner HANDOFF_LIB_FILES="${!libs_name}" \
      $openroad_cmd "$scripts/check_block.tcl" > "$check_dir/block_$corner.log" 2>&1 \
    && HANDOFF_CORNER=$corner sta -no_init -no_splash -threads 4 -exit "$scripts/check_model.tcl" \
      > "$check_dir/model_$corner.log" 2>&1 \
    && [ -f "$check_dir/timing_$corner.txt" ]; then
    cat "$check_dir/timing_$corner.txt" >> "$report"
    grep -q "^${corner^^}: [1-9][0-9]* arcs, 0 misses$" "$check_dir/timing_$corner.txt" || failures=$((failures + 1))
  else
    echo "FAIL: the $corner sessions stopped, see $check_dir/block_$corner.log and model_$corner.log" >> "$report"
    tail -n 5 "$check_dir/block_$corner.log" "$check_dir/model_$corner.log" >> "$report" 2>&1
    failures=$((failures + 1))
  fi
done

echo >> "$report"
if [ "$failures" -eq 0 ]; then
  echo "CHECK PASS" >> "$report"
else
  echo "$failures part(s) failed" >> "$report"
  echo "CHECK FAIL" >> "$report"
fi
cat "$report"
[ "$failures" -eq 0 ]
