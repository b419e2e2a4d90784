#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

quick=0
case "${1:-}" in
  --quick) quick=1 ;;
  "") ;;
  *) echo "usage: tests/units/run_units.sh [--quick]"; exit 2 ;;
esac

out=${OBJ:-build/units}
python=${PYTHON:-python3}
export PYTHONDONTWRITEBYTECODE=1
passed=0
failed=0
started=$EPOCHREALTIME
mkdir -p "$out/logs"

since() { awk -v start="$1" -v now="$EPOCHREALTIME" 'BEGIN { printf "%.1f", now - start }'; }

result() {
  printf '%-4s  %-52s %7s s  %s\n' "$1" "$2" "$3" "$4"
  if [ "$1" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

finish() {
  printf 'total %s s\n' "$(since "$started")"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && exit 0
  exit 1
}

# TOOLS AND FILES

missing=()
for tool in verilator make c++ timeout awk "$python"; do
  command -v "$tool" > /dev/null || missing+=("$tool")
done
"$python" -c 'import numpy' 2> /dev/null || missing+=("numpy for $python")

for file in rtl/{dnr_pipe_reg,dnr_clock_gate,dnr_cordic,dnr_phase,dnr_unwrap,dnr_weight,dnr_weight_sum}.sv \
    rtl/{dnr_accumulate,dnr_reciprocal,dnr_normalize}.sv sim/models/ICGx4_ASAP7_75t_R.v model/dnr_model.py \
    tests/units/{harness.h,vectors.py,normalize_tb.sv} \
    tests/units/{phase,unwrap,weight,weight_sum,accumulate,reciprocal,normalize}.cpp; do
  [ -f "$file" ] || missing+=("$file")
done

if [ ${#missing[@]} -gt 0 ]; then
  result FAIL "tools and files" 0.0 "missing: ${missing[*]}"
  finish
fi

# BUILD

# At most four models are built at once, one compile job each, the largest first.
build() {
  local name=$1 top=$2
  shift 2
  rm -f "$out/$name/V$top"
  verilator --cc --exe --build -O2 -j 1 -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$out/$name" --top-module "$top" -CFLAGS -O2 "$@" \
    rtl/dnr_pipe_reg.sv rtl/dnr_clock_gate.sv sim/models/ICGx4_ASAP7_75t_R.v \
    > "$out/logs/build_$name.log" 2>&1
  echo $? > "$out/logs/build_$name.status"
}

queue() {
  builds+=("$1")
  while [ "$(jobs -r | wc -l)" -ge 4 ]; do wait -n; done
  build "$@" &
}

builds=()
rm -f "$out"/logs/build_*.status
build_start=$EPOCHREALTIME

for taps in 9 5; do
  queue "accumulate$taps" dnr_accumulate -GTAPS=$taps -CFLAGS -DTAPS=$taps rtl/dnr_accumulate.sv \
    tests/units/accumulate.cpp
done
queue normalize normalize_tb rtl/dnr_reciprocal.sv rtl/dnr_normalize.sv tests/units/normalize_tb.sv \
  tests/units/normalize.cpp
queue phase dnr_phase rtl/dnr_cordic.sv rtl/dnr_phase.sv tests/units/phase.cpp
queue unwrap dnr_unwrap rtl/dnr_unwrap.sv tests/units/unwrap.cpp
queue reciprocal dnr_reciprocal rtl/dnr_reciprocal.sv tests/units/reciprocal.cpp
for taps in 9 5; do
  queue "weight$taps" dnr_weight -GTAPS=$taps -CFLAGS -DTAPS=$taps rtl/dnr_weight.sv tests/units/weight.cpp
  queue "weight_sum$taps" dnr_weight_sum -GTAPS=$taps -CFLAGS -DTAPS=$taps rtl/dnr_weight_sum.sv \
    tests/units/weight_sum.cpp
done
wait

for name in "${builds[@]}"; do
  if [ "$(cat "$out/logs/build_$name.status" 2> /dev/null)" != 0 ]; then
    result FAIL "build $name" "$(since "$build_start")" "see $out/logs/build_$name.log"
  fi
done
printf 'built %d models in %s s\n' ${#builds[@]} "$(since "$build_start")"

# CHECKS

vectors="$python tests/units/vectors.py"

log_name() { echo "$out/logs/$(echo "$1" | tr -cs 'a-zA-Z0-9' '_' | sed 's/_$//').log"; }

# A check passes when the pipeline exits 0 and the bench found no error.
check() {
  local name=$1 command=$2 log start
  log=$(log_name "$name")
  start=$EPOCHREALTIME
  timeout 1800 bash -o pipefail -c "$command" > "$log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E '^[a-z_]+: [0-9]+ checked' "$log" | tail -n 1)
  if [ $status -eq 0 ] && echo "$summary" | grep -q ' 0 errors'; then
    result pass "$name" "$(since "$start")" "${summary#*: }"
  else
    result FAIL "$name" "$(since "$start")" "exit $status, see $log"
  fi
}

# A bad input must make the pipeline fail, for the reason that the pattern names.
check_fails() {
  local name=$1 pattern=$2 command=$3 log start
  log=$(log_name "$name")
  start=$EPOCHREALTIME
  timeout 600 bash -o pipefail -c "$command" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -- "$pattern" "$log"; then
    result pass "$name" "$(since "$start")" "failed as it must: $(grep -m 1 -- "$pattern" "$log")"
  else
    result FAIL "$name" "$(since "$start")" "exit $status without \"$pattern\", see $log"
  fi
}

if [ $quick -eq 1 ]; then
  unwrap_options="--grids 4:5 --count 2000 --trials 20"
  weight_trials=20
  sums_count=30000
  reciprocal_count=2000
  normalize_count=300000
  reachable_totals=1-64,500-510,2200-2232
  unreachable_totals=4095
  steady_totals=1-16
else
  unwrap_options=""
  weight_trials=200
  sums_count=300000
  reciprocal_count=20000
  normalize_count=3000000
  reachable_totals=1-2232
  unreachable_totals=2233-4095
  steady_totals=1-300
fi

if [ $quick -eq 0 ]; then
  check "phase, every input on both frequencies" "$vectors phase all | $out/phase/Vdnr_phase"
fi
check "phase, random and corners" "$vectors phase random | $out/phase/Vdnr_phase"
check "unwrap, software and random tables" "$vectors unwrap $unwrap_options | $out/unwrap/Vdnr_unwrap"
for taps in 9 5; do
  check "weight, TAPS = $taps" "$vectors weight $taps --trials $weight_trials | $out/weight$taps/Vdnr_weight"
  check "weight_sum, TAPS = $taps" \
    "$vectors weight_sum $taps --count $sums_count | $out/weight_sum$taps/Vdnr_weight_sum"
  check "accumulate, TAPS = $taps" \
    "$vectors accumulate $taps --count $sums_count | $out/accumulate$taps/Vdnr_accumulate"
done
check "reciprocal, every total" "$vectors reciprocal --count $reciprocal_count | $out/reciprocal/Vdnr_reciprocal"
check "normalize, random sums and totals" \
  "$vectors normalize random --count $normalize_count | $out/normalize/Vnormalize_tb"
check "normalize, ties of totals $reachable_totals" \
  "$vectors normalize ties --totals $reachable_totals | $out/normalize/Vnormalize_tb"
check "normalize, ties of totals $unreachable_totals" \
  "$vectors normalize ties --totals $unreachable_totals | $out/normalize/Vnormalize_tb"
check "normalize, ties of totals $steady_totals, no stalls" \
  "$vectors normalize ties --totals $steady_totals | $out/normalize/Vnormalize_tb 0"

# SEEN TO FAIL

check_fails "phase, one wrong expectation" " 1 errors" \
  "$vectors --corrupt 1000 phase random --count 5000 | $out/phase/Vdnr_phase"
check_fails "unwrap, one wrong expectation" " 1 errors" \
  "$vectors --corrupt 1000 unwrap --grids none --count 200 --trials 4 | $out/unwrap/Vdnr_unwrap"
check_fails "weight, TAPS = 5, one wrong expectation" " 1 errors" \
  "$vectors --corrupt 1000 weight 5 --trials 1 | $out/weight5/Vdnr_weight"
check_fails "weight_sum, TAPS = 9, one wrong expectation" " 1 errors" \
  "$vectors --corrupt 1000 weight_sum 9 --count 5000 | $out/weight_sum9/Vdnr_weight_sum"
check_fails "accumulate, TAPS = 9, one wrong expectation" " 1 errors" \
  "$vectors --corrupt 1000 accumulate 9 --count 5000 | $out/accumulate9/Vdnr_accumulate"
check_fails "reciprocal, one wrong expectation" " 1 errors" \
  "$vectors --corrupt 4000 reciprocal --count 0 | $out/reciprocal/Vdnr_reciprocal"
check_fails "normalize, one wrong expectation" " 1 errors" \
  "$vectors --corrupt 5000 normalize ties --totals 1-3 | $out/normalize/Vnormalize_tb"
check_fails "normalize reference, ties toward zero" "AssertionError: rounded mean of" \
  "$vectors normalize ties --totals 1-3 --break-reference | $out/normalize/Vnormalize_tb"
check_fails "reciprocal, advancing in a stall" "output moved during a stall" \
  "$vectors reciprocal --count 0 | $out/reciprocal/Vdnr_reciprocal +stall_fault"
check_fails "phase, no records" "no records" ": | $out/phase/Vdnr_phase"
check_fails "phase, last record cut short" "inside a record" \
  "$vectors phase random --count 100 | head -c 1000 | $out/phase/Vdnr_phase"

finish
