#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

signoff=${SIGNOFF:-signoff}
config=${CONFIG:-signoff/potoroo_dnr.toml}
signoff_out=${SIGNOFF_OUT:-build/signoff/potoroo_dnr}
make="${MAKE:-make} --no-print-directory"
logs=build/signoff_summary
rm -rf "$logs"
mkdir -p "$logs/t9"
rows=()
failed=0

run() {
  local name=$1
  shift
  echo "running $name"
  "$@" > "$logs/$name.log" 2>&1
}

# A row passes only if the command exited 0, its report ends with the pass
# line and the key figure was read from it.
add_row() {
  local name=$1 status=$2 last=$3 pass_line=$4 figure=$5 report=$6
  local verdict=FAIL
  if [ ! -s "$report" ]; then
    figure="no report"
  elif [ -z "$figure" ]; then
    figure="no figure in the report"
  elif [ "$status" -eq 0 ] && [ "$last" = "$pass_line" ]; then
    verdict=PASS
  fi
  [ $verdict = PASS ] || failed=$((failed + 1))
  rows+=("$name|$verdict|$figure|$report")
  echo "$name: $verdict, $figure"
}

signoff_rows() {
local prefix=$1 config=$2 signoff_out=$3 variant=$4
local results=build/flow/results/asap7/potoroo_dnr/$variant
local reports=build/flow/reports/asap7/potoroo_dnr/$variant
local odb=$results/6_final.odb
local flow="$make -f flow/flow.mk FLOW_VARIANT=$variant"
local stages=(3_place 4_cts 5_route_routed 5_route 6_final)
local status last figure report stage
local tag=${prefix%/}
# FOUR-STATE RUN
report=build/fourstate${tag:+_$tag}/run.log
rm -f "$report"
run ${prefix}fourstate env OBJ=build/fourstate${tag:+_$tag} DESIGN_JSON=$design_json $make fourstate
status=$?
last=$(grep -v '^\$finish\|finish called' "$report" 2> /dev/null | tail -n 1)
figure=$(sed -nE 's/^fourstate: ([0-9]+) core and ([0-9]+) ring cycles judged.*/\1 core and \2 ring cycles judged/p' \
  "$report" 2> /dev/null)
add_row ${prefix}fourstate $status "$last" "FOURSTATE PASS" "$figure" "$report"

# SCAN SHIFT
report=build/scan/shift${tag:+_$tag}/run.log
rm -f "$report"
run ${prefix}scan-shift $make scan-shift ODB=$odb OUT=build/scan/shift${tag:+_$tag}
status=$?
figure=$(sed -nE 's/^([0-9]+) passed, ([0-9]+) failed$/\1 passed, \2 failed/p' "$report" 2> /dev/null)
add_row ${prefix}scan-shift $status "$(tail -n 1 "$logs/${prefix}scan-shift.log")" "SCAN SHIFT PASS" "$figure" "$report"

# SLVT SHARE
# The check writes no report, so its console output stands in.
run ${prefix}slvt-share $make slvt-share ODB=$odb
status=$?
report=$logs/${prefix}slvt-share.log
figure=$(sed -nE 's/^SLVT SHARE (PASS|FAIL): ([0-9.]+)% of the cells are SLVT.*/\2% of the cells/p' "$report")
add_row ${prefix}slvt-share $status "$(tail -n 1 "$report" | cut -d: -f1)" "SLVT SHARE PASS" "$figure" "$report"

# CLOCK TREE
run ${prefix}clock_6_final $flow clock_report CLOCK_STAGE=6_final
status=$?
report=$reports/clock_6_final.rpt
figure=$(awk '/^(pass|FAIL) insertion / { insertion = $3 } /^(pass|FAIL) skew / { skew = $3 }
  /^(pass|FAIL) clock pin slew / { slew = $5 }
  END { if (insertion != "" && skew != "" && slew != "")
    printf "insertion %s, skew %s, slew %s ps", insertion, skew, slew }' "$report" 2> /dev/null)
add_row ${prefix}clock_6_final $status "$(tail -n 1 "$report" 2> /dev/null)" "CHECK PASS" "$figure" "$report"

# SLICE REGISTERS
for stage in "${stages[@]}"; do
  run ${prefix}slice_$stage $flow slice_report CHECK_STAGE=$stage
  status=$?
  report=$reports/slice_$stage.rpt
  figure=$(sed -nE 's/^registers ([0-9]+), worst ([0-9.]+) um, over ([0-9.]+) um: ([0-9]+)$/worst \2 um, \4 of \1 over \3 um/p' \
    "$report" 2> /dev/null)
  add_row ${prefix}slice_$stage $status "$(tail -n 1 "$report" 2> /dev/null)" "CHECK PASS" "$figure" "$report"
done

# SPARE CELLS
for stage in "${stages[@]}"; do
  run ${prefix}spares_$stage $flow spare_report CHECK_STAGE=$stage
  status=$?
  report=$reports/spares_$stage.rpt
  figure=$(awk '/^spare cells / { cells = $3; area = $5; sub(/,$/, "", cells) } /^pass worst distance |^FAIL worst distance / { distance = $4 }
    END { if (cells != "" && distance != "") printf "%s cells, %s um2, worst %s um", cells, area, distance }' \
    "$report" 2> /dev/null)
  add_row ${prefix}spares_$stage $status "$(tail -n 1 "$report" 2> /dev/null)" "CHECK PASS" "$figure" "$report"
done

# FLOORPLAN AND SCAN TARGETS
run ${prefix}floorplan_3_place $flow check_floorplan CHECK_STAGE=3_place
status=$?
report=$reports/check_floorplan_3_place.rpt
chained=$(sed -nE 's/^(pass|FAIL) ([0-9]+ of [0-9]+) scan flops on chains$/\2 flops chained/p' "$report" 2> /dev/null)
figure=""
if [ -n "$chained" ]; then
  figure="$(grep -c '^FAIL' "$report") items fail, $chained"
fi
add_row ${prefix}floorplan_3_place $status "$(tail -n 1 "$report" 2> /dev/null)" "CHECK PASS" "$figure" "$report"

# SIGN-OFF COMMAND
# Started by signoff_start, and judged here once it ends.
wait "${signoff_pids[$variant]}" 2> /dev/null
status=$(cat "$logs/${prefix}signoff.status" 2> /dev/null || echo 1)
last=$(tail -n 1 "$logs/${prefix}signoff.log")
figure=$(python3 -c 'import collections, json, sys
checks = json.load(open(sys.argv[1]))["checks"]
count = collections.Counter(check["status"] for check in checks.values())
print(", ".join(f"{count[status]} {status}" for status in ("pass", "n/a", "open", "fail") if count[status]))' \
  "$signoff_out/report.json" 2> /dev/null)
add_row ${prefix}signoff $status "$(cut -d' ' -f1-2 <<< "$last")" "SIGNOFF PASS" \
  "$(cut -d' ' -f1-2 <<< "$last")${figure:+, $figure}" "$signoff_out/report.json"
}

# SIGN-OFF RUNS
# The two configurations run side by side with the own checks, except when
# they record: runs/signoff.csv then takes one configuration at a time.
declare -A signoff_pids
config_t9=${CONFIG_T9:-signoff/potoroo_dnr_t9.toml}
signoff_out_t9=${SIGNOFF_OUT_T9:-build/signoff/potoroo_dnr_t9}

signoff_start() {
  local prefix=$1 config=$2 signoff_out=$3 variant=$4
  # shellcheck disable=SC2086
  { run ${prefix}signoff "$signoff" run "$config" ${SIGNOFF_ARGS:-} --out "$signoff_out"
    echo $? > "$logs/${prefix}signoff.status"; } &
  signoff_pids[$variant]=$!
}

# THE FIVE-TAP BLOCK AND THE NINE-TAP DERIVATIVE
signoff_start "" "$config" "$signoff_out" base
if [[ "${SIGNOFF_ARGS:-}" == *--record* ]]; then
  wait "${signoff_pids[base]}"
fi
signoff_start t9/ "$config_t9" "$signoff_out_t9" t9
design_json=design.json
signoff_rows "" "$config" "$signoff_out" base
design_json=design_t9.json
signoff_rows t9/ "$config_t9" "$signoff_out_t9" t9

# FIVE-TAP NETLIST
# Release 1.4's netlist, with its attributes removed, against the one that
# the flow synthesizes now.
run netlist-check $make netlist-check
status=$?
report=$logs/netlist-check.log
figure=$(grep -o 'five-tap netlist [a-z0-9 .]*' "$report" | tail -n 1)
add_row netlist-check $status "$(tail -n 1 "$report" | cut -d: -f1)" "NETLIST CHECK PASS" "$figure" "$report"

# COMMIT AT A CORE RESET
# The test passes on the RTL, and fails on the RTL with the request
# synchronizer cleared by the core reset again.
run commit-reset-check $make commit-reset-check
status=$?
report=$logs/commit-reset-check.log
figure=$(grep -cE '^(repaired|delivered) +[a-z0-9_]+ +pass ' "$report")
figure="$figure of 6 builds as required"
add_row commit-reset-check $status "$(grep '^COMMIT-RESET CHECK' "$report" | tail -n 1 | cut -d: -f1)" \
  "COMMIT-RESET CHECK PASS" "$figure" "$report"

# BENCH VECTORS
# diff prints nothing when the trees are equal, so only its per-file lines
# count, and never the echoed recipe line 'diff -r tests/cases build/cases'.
run cases-check $make cases-check
status=$?
report=$logs/cases-check.log
files=$(find tests/cases -type f | wc -l)
differ=$(grep -c -e '^diff -r tests/cases/' -e '^Only in ' "$report")
figure=""
if [ "$files" -gt 0 ]; then
  figure="$differ of $files files differ"
fi
add_row cases-check $status "$([ "$differ" -eq 0 ] && echo equal)" equal "$figure" "$report"

# SUMMARY
echo
printf '%-18s %-8s %-46s %s\n' check verdict figure report
for row in "${rows[@]}"; do
  IFS='|' read -r name verdict figure report <<< "$row"
  printf '%-18s %-8s %-46s %s\n' "$name" "$verdict" "$figure" "$report"
done
echo
if [ $failed -gt 0 ]; then
  echo "SIGN-OFF SUMMARY FAIL: $failed of ${#rows[@]} rows failed, console output in $logs"
  exit 1
fi
echo "SIGN-OFF SUMMARY PASS: ${#rows[@]} rows"
