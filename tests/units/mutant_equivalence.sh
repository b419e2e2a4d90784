#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

if [ $# -gt 0 ]; then
  echo "usage: tests/units/mutant_equivalence.sh"
  exit 2
fi

out=${OBJ:-build/mutant_equivalence}
mutants=${MUTANTS:-tests/units/mutants}
python=${PYTHON:-python3}
export PYTHONDONTWRITEBYTECODE=1
failed=0
started=$EPOCHREALTIME
mkdir -p "$out/logs" "$out/vectors"

since() { awk -v start="$1" -v now="$EPOCHREALTIME" 'BEGIN { printf "%.1f", now - start }'; }

fail() {
  echo "FAIL  $*"
  failed=$((failed + 1))
}

finish() {
  printf 'total %s s\n' "$(since "$started")"
  if [ "$failed" -eq 0 ]; then
    echo "every verdict as expected"
    exit 0
  fi
  echo "$failed failures"
  exit 1
}

# TOOLS AND FILES

missing=()
for tool in verilator make c++ timeout awk patch cmp stat "$python"; do
  command -v "$tool" > /dev/null || missing+=("$tool")
done
"$python" -c 'import numpy' 2> /dev/null || missing+=("numpy for $python")
for file in rtl/{dnr_pipe_reg,dnr_clock_gate,dnr_reciprocal,dnr_normalize}.sv sim/models/ICGx4_ASAP7_75t_R.v \
    model/dnr_model.py tests/units/{harness.h,vectors.py,normalize_tb.sv,normalize.cpp,normalize_product.cpp}; do
  [ -f "$file" ] || missing+=("$file")
done

patches=("$mutants"/*.patch)
[ -f "${patches[0]}" ] || missing+=("$mutants/*.patch")

if [ ${#missing[@]} -gt 0 ]; then
  fail "tools and files, missing: ${missing[*]}"
  finish
fi

# MUTATED COPIES

# The unmutated copy runs alongside, so that a difference can be told from a bench fault.
names=(original)
expected=(same)
mkdir -p "$out/original"
cp rtl/dnr_normalize.sv "$out/original/dnr_normalize.sv"

for file in "${patches[@]}"; do
  name=$(basename "$file" .patch)
  case "$name" in
    survivor_*) expect=same ;;
    control_*) expect=different ;;
    *) fail "$name: a patch name must start with survivor_ or control_"; continue ;;
  esac
  mkdir -p "$out/$name"
  rm -f "$out/$name/dnr_normalize.sv"

  # GNU patch will not write through a symbolic link such as build/, so it gets the resolved folder.
  folder=$(cd "$out/$name" && pwd -P)
  if ! patch --silent --force --output="$folder/dnr_normalize.sv" rtl/dnr_normalize.sv < "$file" \
      > "$out/logs/patch_$name.log" 2>&1; then
    fail "$name: patch does not apply to rtl/dnr_normalize.sv, see $out/logs/patch_$name.log"
    continue
  fi
  if cmp -s rtl/dnr_normalize.sv "$out/$name/dnr_normalize.sv"; then
    fail "$name: patch leaves rtl/dnr_normalize.sv unchanged"
    continue
  fi
  names+=("$name")
  expected+=("$expect")
done

# BUILD

common=(rtl/dnr_pipe_reg.sv rtl/dnr_clock_gate.sv sim/models/ICGx4_ASAP7_75t_R.v)

build() {
  local name=$1 model=$2
  shift 2
  rm -f "$out/$name/$model/V"*
  verilator --cc --exe --build -O2 -j 1 -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/$name/$model" -CFLAGS -O2 \
    "$@" "${common[@]}" > "$out/logs/build_${name}_$model.log" 2>&1
  echo $? > "$out/logs/build_${name}_$model.status"
}

queue() {
  while [ "$(jobs -r | wc -l)" -ge 4 ]; do wait -n; done
  build "$@" &
}

# The unit build as in the regression, and the stage 19 product with its internal rows visible.
build_start=$EPOCHREALTIME
for name in "${names[@]}"; do
  queue "$name" unit --top-module normalize_tb rtl/dnr_reciprocal.sv "$out/$name/dnr_normalize.sv" \
    tests/units/normalize_tb.sv tests/units/normalize.cpp
  queue "$name" product --top-module dnr_normalize --public-flat-rw "$out/$name/dnr_normalize.sv" \
    tests/units/normalize_product.cpp
done
wait

built=()
for index in "${!names[@]}"; do
  name=${names[$index]}
  good=1
  for model in unit product; do
    if [ "$(cat "$out/logs/build_${name}_$model.status" 2> /dev/null)" != 0 ]; then
      fail "$name: $model build failed, see $out/logs/build_${name}_$model.log"
      good=0
    fi
  done
  [ $good -eq 1 ] && built+=("$index")
done
printf 'built %d models in %s s\n' $((2 * ${#built[@]})) "$(since "$build_start")"

# PRODUCT CHANGE

# The near set below covers a mutant only if it moves P by at most 2^13. The
# largest move is measured on 256 sums of every total, a sample and not a bound.
reach=13
file="$out/vectors/totals.bin"
declare -A broken product_text
if ! $python tests/units/vectors.py reciprocal --count 0 > "$file" 2> "$out/logs/vectors.log"; then
  fail "vectors for the product, see $out/logs/vectors.log"
  finish
fi

for index in "${built[@]}"; do
  name=${names[$index]}
  log="$out/logs/${name}_product.log"
  timeout 600 "$out/$name/product/Vdnr_normalize" 256 < "$file" > "$log" 2>&1
  status=$?
  summary=$(grep -E '^product: [0-9]+ inputs, I moved [0-9]+ largest [0-9]+, Q moved [0-9]+ largest [0-9]+$' "$log")
  if [ $status -ne 0 ] || [ -z "$summary" ]; then
    fail "$name: product probe, exit $status, see $log"
    broken[$index]=1
    continue
  fi
  largest=$(echo "$summary" | awk -F '[ ,]+' '{ print ($8 + 0 > $13 + 0) ? $8 : $13 }')
  product_text[$index]=${summary#product: }
  if [ "$name" = original ] && [ "$largest" -ne 0 ]; then
    fail "$name: P differs from |sum| * R + 2^(24 - shift): ${product_text[$index]}"
    broken[$index]=1
  elif [ "${expected[$index]}" = same ] && [ "$largest" -gt $((1 << reach)) ]; then
    fail "$name: P moves by $largest, beyond the 2^$reach that the near set covers: ${product_text[$index]}"
    broken[$index]=1
  fi
done
rm -f "$file"

# VECTOR SETS

# Taps reach totals of 0 to 2232 and sums of -2048 * total to 2047 * total. The
# near set also takes the totals up to 4095, as the tie set does.
sets=(
  "random|normalize random --count 3000000"
  "ties|normalize ties --totals 1-4095"
  "near, totals 0-2232|normalize near --totals 0-2232 --reach $reach"
  "near, totals 2233-4095|normalize near --totals 2233-4095 --reach $reach"
  "totals 0 and 1, every 24-bit sum|normalize every --totals 0-1 --any-sum"
)

declare -A records first_difference
for index in "${built[@]}"; do
  records[$index]=0
done

for entry in "${sets[@]}"; do
  set_name=${entry%%|*}
  tag=$(echo "$set_name" | tr -cs 'a-zA-Z0-9' '_' | sed 's/_$//')
  file="$out/vectors/$tag.bin"
  start=$EPOCHREALTIME
  if ! $python tests/units/vectors.py ${entry#*|} > "$file" 2> "$out/logs/vectors.log"; then
    fail "vectors for $set_name, see $out/logs/vectors.log"
    continue
  fi
  size=$(stat -c %s "$file")
  count=$((size / 20))
  if [ "$count" -eq 0 ] || [ $((size % 20)) -ne 0 ]; then
    fail "vectors for $set_name: $size bytes"
    continue
  fi
  generated=$(since "$start")

  start=$EPOCHREALTIME
  declare -A runs=()
  for index in "${built[@]}"; do
    name=${names[$index]}
    timeout 3600 "$out/$name/unit/Vnormalize_tb" < "$file" > "$out/logs/${name}_$tag.log" 2>&1 &
    runs[$index]=$!
  done
  for index in "${built[@]}"; do
    wait "${runs[$index]}"
    echo $? > "$out/logs/${names[$index]}_$tag.status"
  done
  printf '%-34s %9d records, generated in %5s s, run in %5s s\n' "$set_name" "$count" "$generated" \
    "$(since "$start")"

  # A clean run must check every record. A failed one must name the first differing input.
  for index in "${built[@]}"; do
    name=${names[$index]}
    log="$out/logs/${name}_$tag.log"
    status=$(cat "$out/logs/${name}_$tag.status")
    summary=$(grep -E '^normalize: [0-9]+ checked, [0-9]+ errors' "$log" | tail -n 1)
    checked=$(echo "$summary" | awk '{ print $2 }')
    errors=$(echo "$summary" | awk '{ print $4 }')
    difference=$(grep -m 1 -E '^total -?[0-9]+ sums ' "$log")
    if [ -z "$summary" ] || [ "$checked" != "$count" ]; then
      fail "$name on $set_name: exit $status, ${checked:-no} records checked of $count, see $log"
      broken[$index]=1
    elif [ "$status" -eq 0 ] && [ "$errors" = 0 ]; then
      records[$index]=$((records[$index] + count))
    elif [ "$status" -eq 1 ] && [ "$errors" -gt 0 ] && [ -n "$difference" ]; then
      records[$index]=$((records[$index] + count))
      printf '      %-16s %d records differ\n' "$name" "$errors"
      [ -n "${first_difference[$index]:-}" ] || first_difference[$index]="$difference ($set_name)"
    else
      fail "$name on $set_name: exit $status, $errors errors without a differing input, see $log"
      broken[$index]=1
    fi
  done
  rm -f "$file"
done

# VERDICTS

for index in "${built[@]}"; do
  name=${names[$index]}
  [ -z "${broken[$index]:-}" ] || continue
  if [ -n "${first_difference[$index]:-}" ]; then
    verdict=different
    text="first differing input: ${first_difference[$index]}"
  else
    verdict=same
    text="no input reaches a different output (${records[$index]} inputs run)"
  fi
  if [ "$verdict" = "${expected[$index]}" ]; then
    printf '%-4s  %-16s %s\n' pass "$name" "$text"
    printf '      %-16s product: %s\n' "" "${product_text[$index]}"
  else
    fail "$name (expected ${expected[$index]})  $text"
  fi
done

finish
